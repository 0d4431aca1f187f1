# The tile's Liberty model held against its routed netlist at the tile pins of the top, mode func
MODEL_VS_FLAT ?= $(BUILD)/model_vs_flat
MODEL_VS_FLAT_TOP_VIEWS ?= $(TOP_FINAL_VIEWS)
MODEL_VS_FLAT_TILE_VIEWS ?= $(TILE_FINAL_VIEWS)
MODEL_VS_FLAT_CORNERS ?= ss ff
MODEL_VS_FLAT_SECONDS := 1800
MODEL_VS_FLAT_LIBS_ss = $(SS_LIBS)
MODEL_VS_FLAT_LIBS_tt = $(TT_LIBS)
MODEL_VS_FLAT_LIBS_ff = $(FF_LIBS)
MODEL_VS_FLAT_RUNS := $(foreach corner,$(MODEL_VS_FLAT_CORNERS),model_$(corner) flat_$(corner))

.PHONY: model-vs-flat checks-bad-model-vs-flat

# $(1): model or flat, $(2): corner, $(3): report folder, $(4): further settings
define model_vs_flat
	TOP=$(TOP) TILE=$(TILE) TILES=$(CHECK_TILES) VIEW=$(1) CORNER=$(2) LIBS="$(MODEL_VS_FLAT_LIBS_$(2))" SRAM_LIB=$(SRAM_LIB) \
	TOP_NETLIST=$(MODEL_VS_FLAT_TOP_VIEWS)/$(TOP).v TOP_SPEF=$(MODEL_VS_FLAT_TOP_VIEWS)/$(TOP).spef \
	TILE_LIB=$(MODEL_VS_FLAT_TILE_VIEWS)/$(TILE)_$(2).lib TILE_NETLIST=$(MODEL_VS_FLAT_TILE_VIEWS)/$(TILE).v \
	TILE_SPEF=$(MODEL_VS_FLAT_TILE_VIEWS)/$(TILE).spef REPORTS=$(3) $(4) \
	timeout $(MODEL_VS_FLAT_SECONDS) sta -no_init -threads 1 -exit scripts/model_vs_flat.tcl
endef

# Each run records its exit status, so that every view and corner is reported
# before the target fails
$(MODEL_VS_FLAT)/%.status: FORCE $(foreach corner,$(MODEL_VS_FLAT_CORNERS),$(MODEL_VS_FLAT_LIBS_$(corner)))
	@mkdir -p $(@D)
	@rm -f $(@D)/$*.summary $@
	@$(call model_vs_flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),) > $(@D)/$*.log 2>&1; echo $$? > $@
	@grep -h '^FAIL\|^PASS' $(@D)/$*.log || echo "FAIL $*: no verdict, see $(@D)/$*.log"

# Model and flat side by side, one row per corner and port group
model-vs-flat: $(addprefix $(MODEL_VS_FLAT)/,$(MODEL_VS_FLAT_RUNS:=.status))
	@cd $(MODEL_VS_FLAT) && awk ' \
	  FNR == 1 { next } \
	  NF != 8 { print "FAIL unparsed line in " FILENAME ": " $$0; bad = 1; next } \
	  { key = $$2 " " $$3; setup[$$1, key] = $$5; hold[$$1, key] = $$7; \
	    if (!(key in seen)) { seen[key] = 1; keys[++count] = key } } \
	  END { \
	    format = "%-6s %-24s %12s %11s %11s %10s\n"; \
	    printf format, "corner", "group", "model_setup", "flat_setup", "model_hold", "flat_hold"; \
	    for (i = 1; i <= count; i++) { \
	      split(keys[i], field, " "); \
	      if (!(("model", keys[i]) in setup) || !(("flat", keys[i]) in setup)) { \
	        print "FAIL " keys[i] ": model or flat figures missing"; bad = 1; continue } \
	      printf format, field[1], field[2], setup["model", keys[i]], setup["flat", keys[i]], \
	        hold["model", keys[i]], hold["flat", keys[i]] } \
	    exit bad }' $(MODEL_VS_FLAT_RUNS:=.summary) > table.txt; status=$$?; cat table.txt; exit $$status
	@cd $(MODEL_VS_FLAT) && for run in $(MODEL_VS_FLAT_RUNS); do echo "$$run $$(grep -h '^slew:' $$run.log)"; done
	@failed=$$(cd $(MODEL_VS_FLAT) && grep -Lx 0 $(MODEL_VS_FLAT_RUNS:=.status)); \
	  [ -z "$$failed" ] || { echo "model against flat failed: $$failed"; exit 1; }

# Broken inputs: the tile's Liberty missing, and the est pins taken out of
# timing by a false path, which leaves that group with no paths
MODEL_VS_FLAT_BAD := $(MODEL_VS_FLAT)/bad

checks-bad-model-vs-flat: $(SS_LIBS)
	@mkdir -p $(MODEL_VS_FLAT_BAD)
	printf 'set_false_path -through [get_pins {g_tile*/est*}]\n' > $(MODEL_VS_FLAT_BAD)/no_est.sdc
	$(call expect_failure,$(call model_vs_flat,model,ss,$(MODEL_VS_FLAT_BAD)/missing,TILE_LIB=$(MODEL_VS_FLAT_BAD)/none.lib),$(MODEL_VS_FLAT_BAD)/missing.log,FAIL input: missing)
	$(call expect_failure,$(call model_vs_flat,model,ss,$(MODEL_VS_FLAT_BAD)/no_paths,SDC_OVERRIDE=$(MODEL_VS_FLAT_BAD)/no_est.sdc),$(MODEL_VS_FLAT_BAD)/no_paths.log,FAIL group est: no setup paths)

# Clock-tree paths of both levels' Liberty models against the register
# arrivals of flat timing, mode func, at SS and FF. The tile is timed alone
# with the clock slew that its views assume, the top with every tile as its
# routed netlist.
CLOCK_TREE_PATHS ?= $(BUILD)/clock_tree_paths
CLOCK_TREE_PATHS_TOLERANCE := 5
CLOCK_TREE_PATHS_CORNERS := ss ff
CLOCK_TREE_PATHS_RUNS := $(foreach corner,$(CLOCK_TREE_PATHS_CORNERS),tile_$(corner) top_$(corner))
CLOCK_TREE_PATHS_SUMMARIES := $(foreach corner,$(CLOCK_TREE_PATHS_CORNERS),$(TILE)_$(corner).summary $(TOP)_$(corner).summary)
clock_slew = $(patsubst $(1):%,%,$(filter $(1):%,$(TILE_VIEW_CLOCK_SLEW)))

.PHONY: check-clock-tree-paths checks-bad-clock-tree-paths

# $(1): tile or top, $(2): corner, $(3): report folder, $(4): further settings
define clock_tree_paths
	$(if $(filter tile,$(1)),DESIGN=$(TILE) MODEL_LIB=$(TILE_FINAL_VIEWS)/$(TILE)_$(2).lib \
	  NETLIST=$(TILE_FINAL_VIEWS)/$(TILE).v SPEF=$(TILE_FINAL_VIEWS)/$(TILE).spef \
	  SDC=constraints/$(TILE)_func.sdc CLOCK_SLEWS="clk_smp $(call clock_slew,$(2))",\
	DESIGN=$(TOP) MODEL_LIB=$(TOP_FINAL_VIEWS)/$(TOP)_$(2).lib MACRO_LIBS=$(SRAM_LIB) \
	  NETLIST=$(TOP_FINAL_VIEWS)/$(TOP).v SPEF=$(TOP_FINAL_VIEWS)/$(TOP).spef SDC=constraints/$(TOP)_func.sdc \
	  TILE=$(TILE) TILES=$(CHECK_TILES) TILE_NETLIST=$(TILE_FINAL_VIEWS)/$(TILE).v TILE_SPEF=$(TILE_FINAL_VIEWS)/$(TILE).spef) \
	CORNER=$(2) LIBS="$(MODEL_VS_FLAT_LIBS_$(2))" TOLERANCE_PS=$(CLOCK_TREE_PATHS_TOLERANCE) REPORTS=$(3) $(4) \
	timeout $(MODEL_VS_FLAT_SECONDS) sta -no_init -threads 1 -exit scripts/clock_tree_paths.tcl
endef

$(CLOCK_TREE_PATHS)/%.status: FORCE $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(@D)
	@rm -f $(@D)/$*.summary $@
	@$(call clock_tree_paths,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),) > $(@D)/$*.log 2>&1; echo $$? > $@
	@grep -h '^FAIL\|^PASS' $(@D)/$*.log || echo "FAIL $*: no verdict, see $(@D)/$*.log"

check-clock-tree-paths: $(addprefix $(CLOCK_TREE_PATHS)/,$(CLOCK_TREE_PATHS_RUNS:=.status))
	@cd $(CLOCK_TREE_PATHS) && { head -qn1 $(CLOCK_TREE_PATHS_SUMMARIES) 2>/dev/null | head -1; \
	  for summary in $(CLOCK_TREE_PATHS_SUMMARIES); do tail -n +2 $$summary 2>/dev/null || echo "no $$summary, see the run's log"; done; \
	} > table.txt
	@cat $(CLOCK_TREE_PATHS)/table.txt
	@failed=$$(cd $(CLOCK_TREE_PATHS) && grep -Lx 0 $(CLOCK_TREE_PATHS_RUNS:=.status)); \
	  [ -z "$$failed" ] || { echo "clock-tree paths failed: $$failed"; exit 1; }

# Broken inputs: the model missing, and the top's model as write_timing_model
# gives it, before its clock-tree paths are written again
CLOCK_TREE_PATHS_BAD := $(CLOCK_TREE_PATHS)/bad

checks-bad-clock-tree-paths: $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(CLOCK_TREE_PATHS_BAD)
	$(call expect_failure,$(call clock_tree_paths,top,ss,$(CLOCK_TREE_PATHS_BAD)/missing,MODEL_LIB=$(CLOCK_TREE_PATHS_BAD)/none.lib),$(CLOCK_TREE_PATHS_BAD)/missing.log,FAIL input: missing)
	$(call expect_failure,$(call clock_tree_paths,top,ff,$(CLOCK_TREE_PATHS_BAD)/writer,MODEL_LIB=$(TOP_FINAL_VIEWS)/writer/$(TOP)_ff.lib),$(CLOCK_TREE_PATHS_BAD)/writer.log,FAIL clk_smp min rise: model)
