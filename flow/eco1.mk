# Functional ECO 1 on the routed picrite_anc: the output clip counter. The
# change is a patch that we apply to a copy of the RTL, and every layout
# stage below works on a copy of the top's routed database. The layout
# stages last ran at commit 1489285, on release 1.0.2's database.
ECO := picrite_anc_eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_LOG := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_model.patch eco/eco1_tb.patch)
ECO_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_START := $(TOP_BUILD)/6_final.odb

# The ECO's rules stand only in the release's own make, since its stages call
# the release's rules in a make of their own with TOP_BUILD set to ECO_BUILD
ifneq ($(TOP_BUILD),$(ECO_BUILD))

.PHONY: eco-src eco-synth

# Patched copy of the released RTL, model and bench
eco-src: $(ECO_SRC)/.stamp

ECO_SOURCES := $(shell find rtl model tb -type f -not -path '*/__pycache__/*' | sort)

$(ECO_BUILD)/.stamp/src: FORCE
	$(call hash_stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/.stamp: $(ECO_BUILD)/.stamp/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/.stamp

# Synthesis of the patched copy, by the release's own rule and settings
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/.stamp $(SS_LIBS)
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) TOP_DESIGN=$(ECO_DESIGN) $@

# Register-by-register comparison with the release's synthesis, and the plan
# of the cones to copy
.PHONY: eco-compare
eco-compare: $(ECO_BUILD)/compare/plan.json

ECO_LIBERTY_READ = $(foreach lib,$(SS_LIBS) $(SRAM_LIB),read_liberty -lib $(lib);)

$(ECO_BUILD)/compare/%.json: $(BUILD)/%/1_synth.v $(SS_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -p "$(ECO_LIBERTY_READ) read_verilog $<; hierarchy -top $(TOP); write_json $@.new" > $(@D)/$*.log 2>&1
	mv $@.new $@

$(ECO_BUILD)/.stamp/compare: $(ECO_BUILD)/compare/$(TOP).json $(ECO_BUILD)/compare/$(ECO).json FORCE
	$(call hash_stamp,$(ECO_BUILD)/compare/$(TOP).json $(ECO_BUILD)/compare/$(ECO).json flow/eco/compare.py,$(SS_LIBS))

$(ECO_BUILD)/compare/plan.json: $(ECO_BUILD)/.stamp/compare
	rm -rf $(ECO_BUILD)/compare/work
	$(PYTHON_EXE) flow/eco/compare.py $(ECO_BUILD)/compare/$(TOP).json $(ECO_BUILD)/compare/$(ECO).json \
	  --libs $(SS_LIBS) --plan $@ --report $(ECO_BUILD)/compare/compare.rpt --work $(ECO_BUILD)/compare/work

# Netlist edit on a copy of the release's routed database: cones, sweep,
# new flops and their leaf buffers
# The loop path that the ECO must leave alone: sum_q and the input register to err_q
ECO_LOOP_FROM := ^(est_sum|u_err_stage\.smp_in_q)\W
ECO_LOOP_TO := ^(u_err_stage\.err_q|err_sign)\W
ECO_LEAF_SINKS := $(TOP_CTS_CLUSTER_SIZE)

.PHONY: eco-edit
eco-edit: $(ECO_BUILD)/7_1_edit.odb

$(ECO_BUILD)/.stamp/edit: $(ECO_BUILD)/compare/plan.json $(ECO_START) FORCE
	$(call hash_stamp,$(ECO_BUILD)/compare/plan.json $(ECO_START) flow/eco/edit.py,$(ECO_LOOP_FROM) $(ECO_LOOP_TO) $(ECO_LEAF_SINKS))

$(ECO_BUILD)/7_1_edit.odb: $(ECO_BUILD)/.stamp/edit
	@mkdir -p $(ECO_LOG) $(ECO_REPORTS)
	ECO_LOOP_FROM='$(ECO_LOOP_FROM)' ECO_LOOP_TO='$(ECO_LOOP_TO)' ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	$(OPENROAD_PY) flow/eco/edit.py $(ECO_START) $@ $(ECO_BUILD)/compare/plan.json $(ECO_REPORTS) > $(ECO_LOG)/7_1_edit.log 2>&1 \
	  || { tail -5 $(ECO_LOG)/7_1_edit.log; exit 1; }
	@cat $(ECO_REPORTS)/7_1_edit.rpt

# Legal sites for the new cells with every start cell locked, then the new
# flops on the nearest clk_smp chain
ECO_CHAINS := 32 33 34
ECO_PADDING_SITES := 1

.PHONY: eco-place
eco-place: $(ECO_BUILD)/7_2_place.odb

$(ECO_BUILD)/.stamp/place: $(ECO_BUILD)/7_1_edit.odb FORCE
	$(call hash_stamp,$(ECO_BUILD)/7_1_edit.odb flow/eco/place.py,$(ECO_CHAINS) $(TOP_CHAIN_FLOPS) $(ECO_PADDING_SITES))

$(ECO_BUILD)/7_2_place.odb: $(ECO_BUILD)/.stamp/place
	ECO_CHAINS="$(ECO_CHAINS)" ECO_CHAIN_FLOPS=$(TOP_CHAIN_FLOPS) ECO_PADDING_SITES=$(ECO_PADDING_SITES) \
	$(OPENROAD_PY) flow/eco/place.py $(ECO_BUILD)/7_1_edit.odb $@ $(ECO_BUILD)/7_1_cells.txt $(ECO_BUILD)/7_1_nets.txt \
	  $(ECO_REPORTS) > $(ECO_LOG)/7_2_place.log 2>&1 || { tail -5 $(ECO_LOG)/7_2_place.log; exit 1; }
	@cat $(ECO_REPORTS)/7_2_place.rpt

# Incremental global and detailed route of the touched nets
.PHONY: eco-route
eco-route: $(ECO_BUILD)/7_3_route.odb
ECO_ROUTE_ROUNDS := 3
ECO_ROUTE_ITERATIONS := 10

ECO_ENV = $(TOP_LATE_ENV) REPORTS=$(ECO_REPORTS)

$(ECO_BUILD)/.stamp/route: $(ECO_BUILD)/7_2_place.odb FORCE
	$(call hash_stamp,$(ECO_BUILD)/7_2_place.odb flow/corners.tcl flow/eco/route.tcl flow/eco/route_rounds.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(ECO_ROUTE_ROUNDS)/$(ECO_ROUTE_ITERATIONS))

$(ECO_BUILD)/7_3_route.odb: $(ECO_BUILD)/.stamp/route
	$(ECO_ENV) ECO_NETS=$(ECO_BUILD)/7_2_nets.txt ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) STAGE_IN=$(ECO_BUILD)/7_2_place.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(ECO_LOG)/7_3_route.log flow/eco/route.tcl
	@cat $(ECO_REPORTS)/7_3_route.rpt

# Repair of setup, hold, slew and capacitance on the touched nets alone, on
# the extracted layout at both corners, and a route of whatever it adds
.PHONY: eco-repair
eco-repair: $(ECO_BUILD)/7_4_repair.odb

$(ECO_BUILD)/.stamp/repair: $(ECO_BUILD)/7_3_route.odb FORCE
	$(call hash_stamp,$(ECO_BUILD)/7_3_route.odb flow/corners.tcl flow/top/spef.tcl flow/top/hold_swaps.tcl \
	  flow/eco/route_rounds.tcl flow/eco/repair.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(ECO_ROUTE_ROUNDS)/$(ECO_ROUTE_ITERATIONS) \
	  ECO=$(TOP_ECO_SETUP_MARGIN)/$(TOP_ECO_HOLD_MARGIN)/$(TOP_ECO_INPUT_HOLD_MARGIN) $(RCX_RULES))

$(ECO_BUILD)/7_4_repair.odb: $(ECO_BUILD)/.stamp/repair
	STAGE_IN=$(ECO_BUILD)/7_3_route.odb SPEF=$(ECO_BUILD)/7_3_route.spef RCX_RULES=$(RCX_RULES) \
	$(OPENROAD_TOP) -log $(ECO_LOG)/7_4_spef.log flow/top/spef.tcl
	$(ECO_ENV) SPEF=$(ECO_BUILD)/7_3_route.spef ECO_NETS=$(ECO_REPORTS)/7_3_route_nets.txt ECO_CELLS=$(ECO_BUILD)/7_1_cells.txt \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) \
	ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	STAGE_IN=$(ECO_BUILD)/7_3_route.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(ECO_LOG)/7_4_repair.log flow/eco/repair.tcl
	@cat $(ECO_REPORTS)/7_4_repair.rpt

# Fill: the release's fillers back where they still fit, the rest filled anew,
# then the netlist, DEF and GDS
.PHONY: eco-final
eco-final: $(ECO_BUILD)/7_5_final.gds

$(ECO_BUILD)/.stamp/final: $(ECO_BUILD)/7_4_repair.odb FORCE
	$(call hash_stamp,$(ECO_BUILD)/7_4_repair.odb $(ECO_BUILD)/7_2_fillers.txt flow/eco/refill.py flow/corners.tcl \
	  flow/vt_share.tcl flow/top/final.tcl,$(TOP_LATE_SETTINGS))

$(ECO_BUILD)/7_5_final.odb: $(ECO_BUILD)/.stamp/final
	$(OPENROAD_PY) flow/eco/refill.py $(ECO_BUILD)/7_4_repair.odb $(ECO_BUILD)/7_5_refill.odb $(ECO_BUILD)/7_2_fillers.txt \
	  > $(ECO_LOG)/7_5_refill.log 2>&1 || { tail -5 $(ECO_LOG)/7_5_refill.log; exit 1; }
	@grep "fillers restored" $(ECO_LOG)/7_5_refill.log
	$(ECO_ENV) STAGE_IN=$(ECO_BUILD)/7_5_refill.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(ECO_LOG)/7_5_final.log flow/top/final.tcl

$(ECO_BUILD)/klayout/$(TOP).lyt: $(KLAYOUT_LYT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/7_5_final.gds: $(ECO_BUILD)/7_5_final.odb $(ECO_BUILD)/klayout/$(TOP).lyt $(TILE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/7_5_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$(ECO_BUILD)/7_5_final.partial.gds -rd tech_file=$(ECO_BUILD)/klayout/$(TOP).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOG)/7_5_stream.log 2>&1 \
	  || { grep ERROR $(ECO_LOG)/7_5_stream.log; exit 1; }
	mv $(ECO_BUILD)/7_5_final.partial.gds $@

# Hand-off views of the ECO's top, by the release's own rule
ECO_VIEWS := $(ECO_BUILD)/views/final
ECO_VIEW_FILES := $(foreach suffix,.spef .v .lef _ss.lib _tt.lib _ff.lib,$(ECO_VIEWS)/$(TOP)$(suffix))
.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_FILES) &: $(ECO_BUILD)/7_5_final.odb $(TILE_VIEWS)/$(TILE)_ss.lib
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) TOP_VIEWS_DB=$(ECO_BUILD)/7_5_final.odb top-views-final

# Pictures of the routed top with the ECO's cells in white, the whole die and
# the spine around the new cells
ECO_IMAGE_AREA := 50 160 90 210

.PHONY: eco-image
eco-image: $(ECO_BUILD)/eco.png

$(ECO_BUILD)/eco.png: $(ECO_BUILD)/7_5_final.gds flow/eco/cell_boxes.py flow/eco/image.py
	cat $(ECO_BUILD)/7_1_cells.txt $(ECO_REPORTS)/7_4_repair_cells.txt > $(ECO_BUILD)/eco_cells.txt
	$(OPENROAD_PY) flow/eco/cell_boxes.py $(ECO_BUILD)/7_5_final.odb $(ECO_BUILD)/eco_cells.txt $(ECO_BUILD)/eco_boxes.txt \
	  > $(ECO_LOG)/eco_image.log 2>&1 || { cat $(ECO_LOG)/eco_image.log; exit 1; }
	$(PYTHON_EXE) flow/eco/image.py $< $(ECO_BUILD)/eco_boxes.txt $@ "$(ECO_IMAGE_AREA)"

# Committed views of the ECO's top, held against fresh ones by sign-off's
# rebuilt check
.PHONY: eco-views-commit
eco-views-commit: $(ECO_VIEW_FILES)
	@for view in $(filter %.lef %.lib,$(ECO_VIEW_FILES)); do \
	  head -1 $$view | grep -q '^\(# \|/\* \)Generated by make ' || { echo "FAIL $$view has no generator line"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMMITTED)/$(ECO)
	cp $(filter %.lef %.lib,$(ECO_VIEW_FILES)) $(VIEWS_COMMITTED)/$(ECO)/

# Arrivals and slews at the sinks of every clock net that the ECO touched,
# and the loop path's worst slack at SS, before and after
ECO_CLOCK_SHIFT_PS := 2

.PHONY: eco-report
eco-report: $(ECO_REPORTS)/7_6_clocks.rpt

$(ECO_REPORTS)/7_6_clocks.rpt: $(ECO_BUILD)/7_5_final.odb $(ECO_VIEWS)/$(TOP).spef flow/eco/clock_arrivals.tcl flow/eco/clock_compare.py
	for side in before after; do \
	  if [ $$side = before ]; then db=$(ECO_START); spef=$(TOP_FINAL_VIEWS)/$(TOP).spef; \
	  else db=$(ECO_BUILD)/7_5_final.odb; spef=$(ECO_VIEWS)/$(TOP).spef; fi; \
	  STAGE_IN=$$db SPEF=$$spef LIBS="$(SS_LIBS)" MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_ss.lib $(SRAM_LIB)" \
	  SDC=constraints/$(TOP)_func.sdc THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_NETS=$(ECO_BUILD)/7_1_clock_nets.txt ECO_LOOP_FROM='$(ECO_LOOP_FROM)' ECO_LOOP_TO='$(ECO_LOOP_TO)' \
	  OUT=$(ECO_REPORTS)/7_6_clocks_$$side.txt \
	  $(OPENROAD_TOP) -log $(ECO_LOG)/7_6_clocks_$$side.log flow/eco/clock_arrivals.tcl || exit 1; \
	done
	$(PYTHON_EXE) flow/eco/clock_compare.py $(ECO_REPORTS)/7_6_clocks_before.txt $(ECO_REPORTS)/7_6_clocks_after.txt \
	  --shift $(ECO_CLOCK_SHIFT_PS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# Every own check of the top, on the ECO's database, netlist and views, with
# the patched RTL and bench, and the floorplan and scan check on its layout
ECO_CHECK_SETTINGS = TOP_BUILD=$(ECO_BUILD) TOP_DESIGN=$(ECO_DESIGN) TOP_VIEWS_DB=$(ECO_BUILD)/7_5_final.odb \
  CHECKS=$(ECO_BUILD)/checks CHECK_TILE_DB=$(TILE_BUILD)/6_final.odb CHECK_TOP_DB=$(ECO_BUILD)/7_5_final.odb \
  POWER_TOP_NETLIST=$(ECO_BUILD)/7_5_final.v UPF_SUPPLY_DB=$(ECO_BUILD)/7_5_final.odb XCHECK_DESIGN=netlist \
  CHECK_TB=$(ECO_SRC)/tb CHECK_TILE_ONLY_RTL=$(ECO_SRC)/rtl/$(TILE).sv IR_SUM_TOP_RUN=$(BUILD)/signoff_$(ECO)

.PHONY: eco-checks eco-check-floorplan eco-check-ir-sum
eco-checks: $(ECO_BUILD)/7_5_final.odb $(ECO_VIEW_FILES) eco-check-floorplan
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) checks $(ECO_CHECK_SETTINGS)

eco-check-floorplan: $(ECO_BUILD)/7_5_final.odb
	$(OPENROAD_PY) scripts/check_top_floorplan.py $<

eco-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum $(ECO_CHECK_SETTINGS)

# Hand-off of the ECO's top in a folder of its own beside the release's, with its manifest
ECO_HANDOFF_FILES = \
  $(call handoff_view,$(TOP).gds,$(ECO_BUILD)/7_5_final.gds,$(ECO_BUILD)/7_5_final.odb,eco-final,klayout -zz -rd in_def=$(ECO_BUILD)/7_5_final.def -r $$FLOW_HOME/util/def2stream.py) \
  $(foreach file,$(TOP).lef $(TOP).v $(TOP).spef,\
    $(call handoff_view,$(file),$(ECO_VIEWS)/$(file),$(ECO_BUILD)/7_5_final.odb,eco-views,STAGE_IN=$(ECO_BUILD)/7_5_final.odb CORNER=ss openroad flow/top/views.tcl)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_view,$(TOP)_$(corner).lib,$(ECO_VIEWS)/$(TOP)_$(corner).lib,$(ECO_BUILD)/7_5_final.odb,eco-views,STAGE_IN=$(ECO_BUILD)/7_5_final.odb CORNER=$(corner) openroad flow/top/views.tcl))

.PHONY: eco-handoff
eco-handoff: $(ECO_VIEW_FILES) $(ECO_BUILD)/7_5_final.gds
	@$(PYTHON_EXE) scripts/handoff_manifest.py $(BUILD)/handoff_$(ECO) $(ECO_HANDOFF_FILES) \
	  $(foreach file,$(HANDOFF_SDCS) $(HANDOFF_UPFS),--source $(file)) --rules $(RCX_RULES)

# The ECO's sign-off: the command beside the own checks and the clock
# report, then the summed IR. Neither make signoff nor make handoff runs it,
# since the ECO's route stage has not closed (runs/eco1.rst).
.PHONY: eco-signoff
eco-signoff: $(ECO_VIEW_FILES) $(ECO_BUILD)/7_5_final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run signoff/$(ECO).toml --out $(BUILD)/signoff_$(ECO) > $(SIGNOFF_LOGS)/signoff_$(ECO).log 2>&1 & \
	eco_signoff=$$!; \
	$(MAKE) -k eco-checks eco-report > $(SIGNOFF_LOGS)/eco_checks.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|failed\|FLOORPLAN' $(SIGNOFF_LOGS)/eco_checks.log; \
	wait $$eco_signoff || status=1; \
	tail -1 $(SIGNOFF_LOGS)/signoff_$(ECO).log; \
	$(MAKE) eco-check-ir-sum > $(SIGNOFF_LOGS)/eco_ir_sum.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL' $(SIGNOFF_LOGS)/eco_ir_sum.log; \
	exit $$status

# Broken inputs of the ECO's own checks: a copied gate that reads sum_q must
# stop the edit, and an existing clock sink 3 ps late must fail the clock
# report
ECO_BAD := $(ECO_BUILD)/bad

.PHONY: checks-bad-eco
checks-bad-eco: $(ECO_BUILD)/compare/plan.json $(ECO_REPORTS)/7_6_clocks.rpt
	@mkdir -p $(ECO_BAD)
	$(PYTHON_EXE) -c 'import json,sys; p=json.load(open(sys.argv[1])); cell=p["cells"][0]; \
	  pin=[n for n in cell["pins"] if n not in ("Y", "QN", "CON", "SN")][0]; \
	  cell["pins"][pin]={"reg": "est_sum[10]$$_SDFF_PN0_"}; json.dump(p,open(sys.argv[2],"w"))' \
	  $(ECO_BUILD)/compare/plan.json $(ECO_BAD)/plan.json
	$(call expect_failure,ECO_LOOP_FROM='$(ECO_LOOP_FROM)' ECO_LOOP_TO='$(ECO_LOOP_TO)' ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	  $(OPENROAD_PY) flow/eco/edit.py $(ECO_START) $(ECO_BAD)/7_1_edit.odb $(ECO_BAD)/plan.json $(ECO_BAD),$(ECO_BAD)/edit.log,the ECO changes the loads of [0-9]* nets on the loop path)
	awk 'BEGIN {done = 0} $$1 == "register" && !done {$$4 = $$4 + 3; done = 1} {print}' \
	  $(ECO_REPORTS)/7_6_clocks_after.txt > $(ECO_BAD)/clocks_after.txt
	$(call expect_failure,$(PYTHON_EXE) flow/eco/clock_compare.py $(ECO_REPORTS)/7_6_clocks_before.txt $(ECO_BAD)/clocks_after.txt \
	  --shift $(ECO_CLOCK_SHIFT_PS),$(ECO_BAD)/clocks.log,FAIL .* moves +3)

endif
