# Top: synthesis with the tile as a black box, floorplan, placement, early IR study
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_SDC := constraints/$(TOP).sdc
TOP_LOG = $(TOP_BUILD)/logs

# Views of the routed tile (make tile-views-final). Setting TILE_VIEWS to
# $(TOP_BUILD)/standin runs the top on the stand-in instead.
TILE_VIEWS ?= $(TILE_FINAL_VIEWS)
TILE_LEF := $(TILE_VIEWS)/$(TILE).lef

# Pinned, so that the top's runs repeat exactly
TOP_THREADS := 8
OPENROAD_TOP := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Floorplan
TOP_EDGE := 2.16
TOP_SPINE := 35.0
TOP_CHANNEL := 10.0
TOP_SRAM_GAP := 3.5
TOP_MACRO_HALO := 2.0
TOP_TAP_DISTANCE := 25

# Grid: bumps on a 50 um pitch, each a 16 um pad
TOP_BUMP_PITCH := 50.0
TOP_BUMP_PAD := 16.0

# Placement
TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7
TOP_MIN_CLOCK_LAYER := M4
TOP_LAYER_ADJUST := 0.25
TOP_DENSITY := 0.60
TOP_CHAIN_FLOPS := 600

TOP_SETTINGS = NOTCHES=$(NOTCHES) EDGE=$(TOP_EDGE) SPINE=$(TOP_SPINE) CHANNEL=$(TOP_CHANNEL) \
  SRAM_GAP=$(TOP_SRAM_GAP) HALO=$(TOP_MACRO_HALO) TAPS=$(TOP_TAP_DISTANCE) BUMPS=$(TOP_BUMP_PITCH)/$(TOP_BUMP_PAD) \
  LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) ADJUST=$(TOP_LAYER_ADJUST) DENSITY=$(TOP_DENSITY) \
  CHAINS=$(TOP_CHAIN_FLOPS) DONT_USE=$(DONT_USE) THREADS=$(TOP_THREADS)$(if $(TOP_CHANNEL_STRAPS), CHANNEL_STRAPS=$(TOP_CHANNEL_STRAPS))

TOP_ENV = THREADS=$(TOP_THREADS) DESIGN=$(TOP) TILE_MASTER=$(TILE) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TILE_LEF) $(SRAM_LEF)" \
  LIBS="$(SS_LIBS)" MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_ss.lib $(SRAM_LIB)" \
  SDC=$(TOP_SDC) SET_RC=$(SET_RC) MAKE_TRACKS=$(MAKE_TRACKS) DONT_USE="$(DONT_USE)" PLACE_SITE=$(PLACE_SITE) \
  TIE_HI="$(TIE_HI)" TIE_LO="$(TIE_LO)" TAP_CELL=$(TAP_CELL) BUFFER_CELL=$(BUFFER_CELL) \
  TOP_EDGE=$(TOP_EDGE) TOP_SPINE=$(TOP_SPINE) TOP_CHANNEL=$(TOP_CHANNEL) TOP_SRAM_GAP=$(TOP_SRAM_GAP) \
  MACRO_HALO=$(TOP_MACRO_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) \
  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) \
  LAYER_ADJUST=$(TOP_LAYER_ADJUST) PLACE_DENSITY=$(TOP_DENSITY) REPORTS=$(TOP_BUILD)/reports

.PHONY: top top-views top-standin top-synth top-floorplan top-place top-image top-check top-check-bad top-modes \
  top-power-estimate top-ir-study clean-top

top: top-place
top-views: tile-views-final
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

# Stand-in tile of the planned size, for work ahead of the tile views
top-standin:
	$(PYTHON_EXE) flow/top/standin.py --name $(TILE) --lef $(TOP_BUILD)/standin/$(TILE).lef \
	  --lib $(TOP_BUILD)/standin/$(TILE)_ss.lib

# Synthesis
$(TOP_BUILD)/.stamp/synth: $(TOP_RTL) flow/synth.tcl FORCE
	$(call hash_stamp,$(TOP_RTL) flow/synth.tcl,$(NOTCHES) $(SYNTH_DONT_USE) $(SS_LIBS)$(if $(SYNTH_KEEP_COPIES), KEEP_COPIES))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/.stamp/synth $(SS_LIBS)
	@mkdir -p $(TOP_LOG)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_KEEP_COPIES=$(SYNTH_KEEP_COPIES) SYNTH_PARAMS="$(if $(NOTCHES),NOTCHES=$(NOTCHES))" SYNTH_BLACKBOXES=$(TILE) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	DFF_LIB=$(DFF_LIB) CLOCK_PERIOD_PS=1000 TIE_HI="$(TIE_HI)" TIE_LO="$(TIE_LO)" \
	BUFFER_CELL=$(BUFFER_CELL) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_OUT=$(TOP_BUILD)/1_synth.v SYNTH_REPORTS=$(TOP_BUILD)/reports \
	$(YOSYS) -l $(TOP_LOG)/1_synth.log -c flow/synth.tcl
	@# Yosys writes the black-boxed tile's parameters, localparams included, on
	@# every instance. OpenSTA cannot read them, and they are the tile's own
	@# values, so they are dropped from the netlist.
	perl -0pi -e 's/$(TILE) #\(.*?\n  \) /$(TILE) /sg' $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.v $(TILE_LEF) flow/top/read.tcl
	$(TOP_ENV) STAGE_IN=$(TOP_BUILD)/1_synth.v STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/1_read.log flow/top/read.tcl
	@cat $(TOP_BUILD)/reports/synth_cells.txt

# Floorplan: scan swap, outline and macros, taps, grid, pins
$(TOP_BUILD)/.stamp/floorplan: $(TOP_BUILD)/1_synth.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/1_synth.v $(TILE_LEF) flow/scan_swap.py flow/top/floorplan.py \
	  flow/top/taps.tcl flow/top/grid.tcl flow/top/pins.py,$(TOP_SETTINGS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/.stamp/floorplan
	$(OPENROAD_PY) flow/scan_swap.py swap $(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/2_1_scan.odb \
	  > $(TOP_LOG)/2_1_scan.log
	$(TOP_ENV) $(OPENROAD_PY) flow/top/floorplan.py $(TOP_BUILD)/2_1_scan.odb $(TOP_BUILD)/2_2_macros.odb \
	  > $(TOP_LOG)/2_2_macros.log
	$(TOP_ENV) STAGE_IN=$(TOP_BUILD)/2_2_macros.odb STAGE_OUT=$(TOP_BUILD)/2_3_taps.odb \
	$(OPENROAD_TOP) -log $(TOP_LOG)/2_3_taps.log flow/top/taps.tcl
	$(TOP_ENV) STAGE_IN=$(TOP_BUILD)/2_3_taps.odb STAGE_OUT=$(TOP_BUILD)/2_4_grid.odb \
	$(OPENROAD_TOP) -log $(TOP_LOG)/2_4_grid.log flow/top/grid.tcl
	TILE_MASTER=$(TILE) $(OPENROAD_PY) flow/top/pins.py $(TOP_BUILD)/2_4_grid.odb $@ > $(TOP_LOG)/2_5_pins.log

# Placement: global, scan stitch, port buffers and repair, detailed
$(TOP_BUILD)/.stamp/place: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/2_floorplan.odb $(TILE_VIEWS)/$(TILE)_ss.lib flow/top/setup.tcl flow/top/place_global.tcl \
	  flow/top/stitch.py flow/top/place.tcl flow/block_clocks.tcl $(TOP_SDC),$(TOP_SETTINGS))

$(TOP_BUILD)/3_2_scan.odb: $(TOP_BUILD)/.stamp/place
	$(TOP_ENV) STAGE_IN=$(TOP_BUILD)/2_floorplan.odb STAGE_OUT=$(TOP_BUILD)/3_1_global.odb \
	$(OPENROAD_TOP) -log $(TOP_LOG)/3_1_global.log flow/top/place_global.tcl
	$(OPENROAD_PY) flow/top/stitch.py $(TOP_BUILD)/3_1_global.odb $@ $(TOP_CHAIN_FLOPS) \
	  > $(TOP_LOG)/3_2_stitch.log

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_2_scan.odb
	$(TOP_ENV) STAGE_IN=$< STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/3_3_place.log flow/top/place.tcl

# Picture of the placed top, and the floorplan targets held against it
top-image: $(TOP_BUILD)/place.png
$(TOP_BUILD)/place.png: $(TOP_BUILD)/3_place.odb flow/top/image.tcl
	$(TOP_ENV) STAGE_IN=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -log $(TOP_LOG)/image.log flow/top/image.tcl

top-check: $(TOP_BUILD)/3_place.odb
	$(OPENROAD_PY) scripts/check_top_floorplan.py $<

# The check must fail on a floorplan that breaks the targets: tile 1 unmirrored, SRAM pushed off its column
top-check-bad: $(TOP_BUILD)/3_place.odb
	TILE_MASTER=$(TILE) $(OPENROAD_PY) flow/top/break_floorplan.py $< $(TOP_BUILD)/check_bad.odb
	! $(OPENROAD_PY) scripts/check_top_floorplan.py $(TOP_BUILD)/check_bad.odb

# Setup and hold of the sign-off modes at SS on the placed top
top-modes: $(TOP_BUILD)/3_place.odb
	$(TOP_ENV) STAGE_IN=$< $(OPENROAD_TOP) -log $(TOP_LOG)/3_modes.log flow/top/report_modes.tcl

# Early IR study of the top grid on the planned die, tiles, spine and channels as uniform loads
# Loads are in mW at TT. The stand-in outline can be set to the measured tile.
# IR_CHANNEL_LOADS moves part of IR_SPINE_MW into the west channels, one
# row:length:mW a load, for the channel below tile row 0 to 2 and its first
# length um from the west edge.
IR_STUDY ?= $(BUILD)/ir_study
IR_TILE_SIZE ?= 50.112 100.17
IR_TILE_MW ?= 9.9
IR_SPINE_MW ?= 7.4
IR_SRAM_MW ?= 3.0
IR_CHANNEL_LOADS ?=
IR_ENV = $(TOP_ENV) SDC= MACRO_LEFS="$(IR_STUDY)/$(TILE).lef $(SRAM_LEF)" MACRO_LIBS=$(SRAM_LIB)

# Vectorless power of both synthesized levels, which sets the loads above
top-power-estimate: $(TT_LIBS)
	@mkdir -p $(IR_STUDY)/logs
	for level in $(TILE) $(TOP); do \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(TT_LIBS) $(SRAM_LIB)" ACTIVITY=0.25 \
	  STAGE_IN=$(BUILD)/$$level/1_synth.odb REPORT=$(IR_STUDY)/power_$$level.rpt \
	  $(OPENROAD_TOP) -log $(IR_STUDY)/logs/power_$$level.log flow/top/power_estimate.tcl || exit 1; \
	done

top-ir-study: $(TT_LIBS)
	@mkdir -p $(IR_STUDY)/logs
	$(PYTHON_EXE) flow/top/standin.py --name $(TILE) --lef $(IR_STUDY)/$(TILE).lef \
	  --width $(word 1,$(IR_TILE_SIZE)) --height $(word 2,$(IR_TILE_SIZE))
	DESIGN=$(TOP) TILE_MASTER=$(TILE) $(PYTHON_EXE) flow/top/ir_netlist.py > $(IR_STUDY)/study.v
	$(IR_ENV) STAGE_IN=$(IR_STUDY)/study.v STAGE_OUT=$(IR_STUDY)/1_read.odb \
	$(OPENROAD_TOP) -log $(IR_STUDY)/logs/1_read.log flow/top/read.tcl
	$(IR_ENV) $(OPENROAD_PY) flow/top/floorplan.py $(IR_STUDY)/1_read.odb $(IR_STUDY)/2_macros.odb \
	  > $(IR_STUDY)/logs/2_macros.log
	$(IR_ENV) STAGE_IN=$(IR_STUDY)/2_macros.odb STAGE_OUT=$(IR_STUDY)/3_taps.odb \
	$(OPENROAD_TOP) -log $(IR_STUDY)/logs/3_taps.log flow/top/taps.tcl
	$(IR_ENV) STAGE_IN=$(IR_STUDY)/3_taps.odb STAGE_OUT=$(IR_STUDY)/4_grid.odb \
	$(OPENROAD_TOP) -log $(IR_STUDY)/logs/4_grid.log flow/top/grid.tcl
	TILE_MASTER=$(TILE) $(OPENROAD_PY) flow/top/bumps.py $(IR_STUDY)/4_grid.odb --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) \
	  --vsrc $(IR_STUDY) 2> $(IR_STUDY)/logs/5_bumps.log
	$(IR_ENV) LIBS="$(TT_LIBS)" STAGE_IN=$(IR_STUDY)/4_grid.odb OUT=$(IR_STUDY) \
	TILE_MW=$(IR_TILE_MW) SPINE_MW=$(IR_SPINE_MW) SRAM_MW=$(IR_SRAM_MW) CHANNEL_LOADS="$(IR_CHANNEL_LOADS)" \
	$(OPENROAD_TOP) -log $(IR_STUDY)/logs/6_ir.log flow/top/ir_study.tcl
	@grep -h "bumps:" $(IR_STUDY)/logs/5_bumps.log
	@grep -h "FLW-002\|Net  \|Supply voltage\|Worstcase voltage\|Average IR drop\|Worstcase IR drop\|Percentage drop" \
	  $(IR_STUDY)/logs/6_ir.log

clean-top:
	rm -rf $(TOP_BUILD) $(IR_STUDY)

# Clock tree, routing and the final layout
TOP_TILE_LIBS := $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(corner).lib)

TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE := 16
TOP_CTS_CLUSTER_DIAMETER := 12
TOP_SETUP_MARGIN := 5
TOP_HOLD_MARGIN := 8
TOP_ROUTE_SETUP_LIMIT := 10
TOP_ROUTE_HOLD_LIMIT := 2
TOP_REPAIR_DONT_USE :=
# Tile clock gates: the slew budget at the tile's clock pin at SS (the tile's
# own SDC gives it about 49 ps from an ICGx2), how far a tile's registers may
# run ahead of the top's, and the buffer that delays them
TOP_TILE_CLOCK_SLEW := 45
TOP_TILE_CLOCK_TOLERANCE := 10
TOP_TILE_CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

TOP_LATE_SETTINGS = $(TOP_SETTINGS) CTS=$(TOP_CTS_BUFFERS)/$(TOP_CTS_ROOT_BUFFER)/$(TOP_CTS_CLUSTER_SIZE)/$(TOP_CTS_CLUSTER_DIAMETER) \
  MARGINS=$(TOP_SETUP_MARGIN)/$(TOP_HOLD_MARGIN) TILE_CLOCKS=$(TOP_TILE_CLOCK_SLEW)/$(TOP_TILE_CLOCK_TOLERANCE)/$(TOP_TILE_CLOCK_DELAY_BUFFER) FILL=$(TOP_FILL_CELLS)

TOP_LATE_ENV = $(TOP_ENV) SLOW_LIBS="$(SS_LIBS)" FAST_LIBS="$(FF_LIBS)" \
  CLOCK_REPORT=flow/top/clock_report.tcl REPAIR_DONT_USE="$(TOP_REPAIR_DONT_USE)" \
  BLOCK_CLOCK_SLEW=$(TOP_TILE_CLOCK_SLEW) BLOCK_CLOCK_TOLERANCE=$(TOP_TILE_CLOCK_TOLERANCE) \
  BLOCK_CLOCK_DELAY_BUFFER=$(TOP_TILE_CLOCK_DELAY_BUFFER) \
  SLOW_MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_ss.lib $(SRAM_LIB)" FAST_MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_ff.lib $(SRAM_LIB)" \
  CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
  CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) FILL_CELLS="$(TOP_FILL_CELLS)"

.PHONY: top-cts top-global-route top-route top-eco top-final top-late-modes

# Clock trees for clk_smp and hclk, then repair at both corners
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/.stamp/cts: $(TOP_BUILD)/3_place.odb $(TOP_TILE_LIBS) FORCE
	$(call hash_stamp,$(TOP_BUILD)/3_place.odb $(TOP_TILE_LIBS) flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/stage_report.tcl \
	  flow/top/clock_report.tcl flow/cts.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(SS_LIBS) $(FF_LIBS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/.stamp/cts
	$(TOP_LATE_ENV) STAGE_IN=$(TOP_BUILD)/3_place.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/4_cts.log flow/cts.tcl
	@head -4 $(TOP_BUILD)/reports/4_cts.rpt
	@cat $(TOP_BUILD)/reports/4_cts_arrival.rpt

# Tile clocks balanced again at both corners, for a design that sets the
# clock-wire capacitance of the spine's trunks: the tree's delay buffers off
# the tile gates, new ones by the window, then hold repair. The global route
# starts from this stage's database.
TOP_CTS_OUT := $(if $(TOP_TILE_CLOCK_TRUNK_C),4_1_tile_clocks,4_cts)
TOP_TILE_CLOCK_ENV = TILE_CLOCK_TRUNK_C=$(TOP_TILE_CLOCK_TRUNK_C) TILE_CLOCK_LEAF_C=$(TOP_TILE_CLOCK_LEAF_C) \
  TILE_CLOCK_EARLY=$(TOP_TILE_CLOCK_EARLY) TILE_CLOCK_LATE=$(TOP_TILE_CLOCK_LATE) \
  TILE_CLOCK_BUFFER=$(TOP_TILE_CLOCK_BUFFER) TILE_CLOCK_MAX_BUFFERS=$(TOP_TILE_CLOCK_MAX_BUFFERS) \
  TILE_CLOCK_GATE_VT=$(TOP_TILE_CLOCK_GATE_VT)

.PHONY: top-tile-clocks
top-tile-clocks: $(TOP_BUILD)/4_1_tile_clocks.odb

$(TOP_BUILD)/.stamp/tile_clocks: $(TOP_BUILD)/4_cts.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_TILE_LIBS) flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/stage_report.tcl \
	  flow/top/clock_report.tcl flow/top/tile_clocks.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) $(TOP_TILE_CLOCK_ENV))

$(TOP_BUILD)/4_1_tile_clocks.odb: $(TOP_BUILD)/.stamp/tile_clocks
	$(TOP_LATE_ENV) $(TOP_TILE_CLOCK_ENV) STAGE_IN=$(TOP_BUILD)/4_cts.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/4_1_tile_clocks.log flow/top/tile_clocks.tcl
	@cat $(TOP_BUILD)/reports/4_1_tile_clocks_balance.rpt
	@cat $(TOP_BUILD)/reports/4_1_tile_clocks_arrival.rpt

# Setup and hold of every sign-off mode at each corner, one corner a session
TOP_MODE_STAGE ?= 4_cts
TOP_MODE_PARASITICS ?= placement
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

top-late-modes: $(TOP_BUILD)/$(TOP_MODE_STAGE).odb
	for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(SS_LIBS)";; tt) libs="$(TT_LIBS)";; ff) libs="$(FF_LIBS)";; esac; \
	  $(TOP_ENV) STAGE_IN=$< STAGE=$(TOP_MODE_STAGE) CORNER=$$corner LIBS="$$libs" \
	  MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_$$corner.lib $(SRAM_LIB)" \
	  PARASITICS=$(TOP_MODE_PARASITICS) RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD_TOP) -log $(TOP_LOG)/$(TOP_MODE_STAGE)_modes_$$corner.log flow/top/mode_timing.tcl | grep -E "^(func|shift|tiles_off) " || exit 1; \
	done

# Global route, judged before detailed routing starts
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/.stamp/global_route: $(TOP_BUILD)/$(TOP_CTS_OUT).odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/$(TOP_CTS_OUT).odb $(TOP_TILE_LIBS) flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/stage_report.tcl flow/top/clock_report.tcl \
	  flow/global_route.tcl $(TOP_SDC),$(TOP_LATE_SETTINGS) LIMITS=$(TOP_ROUTE_SETUP_LIMIT)/$(TOP_ROUTE_HOLD_LIMIT))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/.stamp/global_route
	$(TOP_LATE_ENV) ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT) ROUTE_HOLD_LIMIT=$(TOP_ROUTE_HOLD_LIMIT) \
	STAGE_IN=$(TOP_BUILD)/$(TOP_CTS_OUT).odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_1_global_route.log flow/global_route.tcl
	@grep -A12 GRT-0096 $(TOP_BUILD)/reports/5_1_global_route_overflow.rpt
	@head -4 $(TOP_BUILD)/reports/5_1_global_route.rpt

# Detailed route
$(TOP_BUILD)/.stamp/route: $(TOP_BUILD)/5_1_global_route.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/5_1_global_route.odb flow/corners.tcl flow/vt_share.tcl flow/route.tcl,$(TOP_LATE_SETTINGS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/.stamp/route
	$(TOP_LATE_ENV) STAGE_IN=$(TOP_BUILD)/5_1_global_route.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_2_route.log flow/route.tcl
	@cat $(TOP_BUILD)/reports/5_route_violations.rpt

# ECO on the routed database: timing on extracted parasitics at both corners,
# and repair of what is left beyond the margins, with the placed cells held
top-eco: $(TOP_BUILD)/5_3_eco.odb
TOP_ECO_SETUP_MARGIN := 2
TOP_ECO_HOLD_MARGIN ?= 2
TOP_ECO_INPUT_HOLD_MARGIN := 20
# Below the SS Liberty limit of 320 ps on every clock-tree output
TOP_ECO_CLOCK_SLEW := 290

# A design that sets TOP_ECO_TILE_EARLY times the tiles at FF with a copy of
# their model whose clock-to-output arcs start at the earliest clock branch
TOP_ECO_TILE_FF_LIB := $(if $(TOP_ECO_TILE_EARLY),$(TOP_BUILD)/eco/$(TILE)_ff_early.lib,$(TILE_VIEWS)/$(TILE)_ff.lib)

$(TOP_BUILD)/.stamp/eco: $(TOP_BUILD)/5_route.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/5_route.odb flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/top/clock_report.tcl \
	  flow/top/spef.tcl flow/top/eco.tcl flow/top/hold_swaps.tcl flow/top/eco_swaps.tcl $(TOP_SDC)$(if $(TOP_ECO_TILE_EARLY), flow/top/tile_early_lib.py),\
	  $(TOP_LATE_SETTINGS) ECO=$(TOP_ECO_SETUP_MARGIN)/$(TOP_ECO_HOLD_MARGIN)/$(TOP_ECO_INPUT_HOLD_MARGIN)/$(TOP_ECO_CLOCK_SLEW) $(RCX_RULES)$(if $(TOP_ECO_TILE_EARLY), TILE_EARLY))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/.stamp/eco
	rm -f $(TOP_BUILD)/5_3_eco.spef
	$(if $(TOP_ECO_TILE_EARLY),mkdir -p $(TOP_BUILD)/eco && $(PYTHON_EXE) flow/top/tile_early_lib.py $(TILE_VIEWS)/$(TILE)_ff.lib $(TOP_ECO_TILE_FF_LIB))
	STAGE_IN=$(TOP_BUILD)/5_route.odb SPEF=$(TOP_BUILD)/5_route.spef RCX_RULES=$(RCX_RULES) \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_3_spef.log flow/top/spef.tcl
	$(TOP_LATE_ENV) FAST_MACRO_LIBS="$(TOP_ECO_TILE_FF_LIB) $(SRAM_LIB)" \
	SPEF=$(TOP_BUILD)/5_route.spef RCX_RULES=$(RCX_RULES) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	STAGE_IN=$(TOP_BUILD)/5_route.odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_3_eco.log flow/top/eco.tcl
	@# Hold buffers mean a new route and its own SPEF: threshold swaps on it
	if [ -f $(TOP_BUILD)/5_3_eco.spef ]; then \
	  $(TOP_LATE_ENV) FAST_MACRO_LIBS="$(TOP_ECO_TILE_FF_LIB) $(SRAM_LIB)" \
	  SPEF=$(TOP_BUILD)/5_3_eco.spef ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) STAGE_IN=$@ STAGE_OUT=$@ \
	  $(OPENROAD_TOP) -log $(TOP_LOG)/5_3_eco_swaps.log flow/top/eco_swaps.tcl; fi
	@cat $(TOP_BUILD)/reports/5_3_eco.rpt

# Late stage on the ECO's database, for a design that sets its thresholds:
# a check of the tile clocks on the routed parasitics, which stops the flow
# when a tile lies outside the window, then slew and hold by threshold
# swaps. The ECO's reroute can leave a long net a few ps over the slew limit.
TOP_ECO_OUT := $(if $(TOP_ECO_ELECTRICAL),5_5_electrical,$(if $(TOP_ECO_DATA_SLEW),5_4_slew,5_3_eco))

$(TOP_BUILD)/.stamp/slew: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/5_3_eco.odb flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/top/clock_report.tcl \
	  flow/top/eco_balance.tcl flow/top/eco_slew.tcl flow/top/hold_swaps.tcl $(TOP_SDC),\
	  $(TOP_LATE_SETTINGS) LATE=$(TOP_ECO_BLOCK_EARLY)/$(TOP_ECO_BLOCK_LATE)/$(TOP_ECO_DATA_SLEW)/$(TOP_ECO_SETUP_MARGIN)/$(TOP_ECO_HOLD_MARGIN)/$(TOP_ECO_INPUT_HOLD_MARGIN) $(RCX_RULES))

$(TOP_BUILD)/5_4_slew.odb: $(TOP_BUILD)/.stamp/slew
	spef=$$(ls $(TOP_BUILD)/5_3_eco.spef 2>/dev/null || echo $(TOP_BUILD)/5_route.spef); \
	$(TOP_LATE_ENV) SPEF=$$spef ECO_BLOCK_EARLY=$(TOP_ECO_BLOCK_EARLY) ECO_BLOCK_LATE=$(TOP_ECO_BLOCK_LATE) \
	STAGE_IN=$(TOP_BUILD)/5_3_eco.odb $(OPENROAD_TOP) -log $(TOP_LOG)/5_4_balance.log flow/top/eco_balance.tcl \
	  || { cat $(TOP_BUILD)/reports/5_4_balance.rpt; exit 1; }; \
	cat $(TOP_BUILD)/reports/5_4_balance.rpt; \
	$(TOP_LATE_ENV) SPEF=$$spef \
	ECO_DATA_SLEW=$(TOP_ECO_DATA_SLEW) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) STAGE_IN=$(TOP_BUILD)/5_3_eco.odb STAGE_OUT=$@ SLEW_REPORT=5_4_slew \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_4_slew.log flow/top/eco_slew.tcl
	@cat $(TOP_BUILD)/reports/5_4_slew.rpt

# Electrical repair on the slew stage's database, for a design that sets
# TOP_ECO_ELECTRICAL: registers off clock trunks and long nets split, with
# the touched nets routed again (flow/top/eco_electrical.tcl), then the slew
# stage's swaps on the new wiring and its own parasitics
TOP_ECO_ROUTE_ROUNDS := 2
TOP_ECO_ROUTE_ITERATIONS := 10

$(TOP_BUILD)/.stamp/electrical: $(TOP_BUILD)/5_4_slew.odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/5_4_slew.odb flow/corners.tcl flow/vt_share.tcl flow/block_clocks.tcl flow/top/clock_report.tcl \
	  flow/top/hold_swaps.tcl flow/top/eco_electrical.tcl flow/eco/route_rounds.tcl flow/top/eco_slew.tcl $(TOP_SDC),\
	  $(TOP_LATE_SETTINGS) ELECTRICAL=$(TOP_ECO_DATA_SLEW)/$(TOP_ECO_SETUP_MARGIN)/$(TOP_ECO_HOLD_MARGIN)/$(TOP_ECO_INPUT_HOLD_MARGIN)/$(TOP_ECO_ROUTE_ROUNDS)/$(TOP_ECO_ROUTE_ITERATIONS) $(RCX_RULES))

$(TOP_BUILD)/5_5_electrical.odb: $(TOP_BUILD)/.stamp/electrical
	spef=$$(ls $(TOP_BUILD)/5_3_eco.spef 2>/dev/null || echo $(TOP_BUILD)/5_route.spef); \
	$(TOP_LATE_ENV) SPEF=$$spef RCX_RULES=$(RCX_RULES) ECO_DATA_SLEW=$(TOP_ECO_DATA_SLEW) \
	ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) STAGE_IN=$(TOP_BUILD)/5_4_slew.odb STAGE_OUT=$@ \
	ECO_ROUTE_ROUNDS=$(TOP_ECO_ROUTE_ROUNDS) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_5_electrical.log flow/top/eco_electrical.tcl
	@cat $(TOP_BUILD)/reports/5_5_electrical.rpt
	$(TOP_LATE_ENV) SPEF=$(TOP_BUILD)/5_5_electrical.spef \
	ECO_DATA_SLEW=$(TOP_ECO_DATA_SLEW) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) STAGE_IN=$@ STAGE_OUT=$@ SLEW_REPORT=5_5_slew \
	$(OPENROAD_TOP) -log $(TOP_LOG)/5_5_slew.log flow/top/eco_slew.tcl
	@cat $(TOP_BUILD)/reports/5_5_slew.rpt

# Final layout: fill, netlist, GDS
top-final: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/.stamp/final: $(TOP_BUILD)/$(TOP_ECO_OUT).odb FORCE
	$(call hash_stamp,$(TOP_BUILD)/$(TOP_ECO_OUT).odb flow/corners.tcl flow/vt_share.tcl flow/top/final.tcl,$(TOP_LATE_SETTINGS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/.stamp/final
	$(TOP_LATE_ENV) STAGE_IN=$(TOP_BUILD)/$(TOP_ECO_OUT).odb STAGE_OUT=$@ \
	$(OPENROAD_TOP) -log $(TOP_LOG)/6_final.log flow/top/final.tcl

# KLayout finds the LEFs of its technology file relative to the DEF's folder,
# so the run-time copy names them from there
$(TOP_BUILD)/klayout/$(TOP).lyt: $(KLAYOUT_LYT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF) --reference-dir $(TOP_BUILD)

# The kit has no layout for the SRAM, so its cell is let through empty.
# KLayout takes the format from the name, so the partial file ends in .gds.
TOP_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout/$(TOP).lyt $(TILE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.partial.gds -rd tech_file=$(TOP_BUILD)/klayout/$(TOP).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOG)/6_stream.log 2>&1 \
	  || { grep ERROR $(TOP_LOG)/6_stream.log; exit 1; }
	mv $(TOP_BUILD)/6_final.partial.gds $@

# Picture of the latest stage
TOP_LATEST ?= 6_final
$(TOP_BUILD)/latest.png: $(TOP_BUILD)/$(TOP_LATEST).odb flow/top/image.tcl
	$(TOP_ENV) STAGE_IN=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -log $(TOP_LOG)/latest_image.log flow/top/image.tcl

# Hand-off views of the routed top, one corner per session, the slow one first
# since it extracts the parasitics that the others read
TOP_FINAL_VIEWS := $(TOP_BUILD)/views/final
TOP_VIEWS_DB ?= $(TOP_BUILD)/6_final.odb
TOP_VIEW_FILES := $(foreach suffix,.spef .v .lef _ss.lib _tt.lib _ff.lib,$(TOP_FINAL_VIEWS)/$(TOP)$(suffix))

.PHONY: top-views-final
top-views-final: $(TOP_VIEW_FILES)

$(TOP_FINAL_VIEWS)/.stamp: $(TOP_VIEWS_DB) FORCE
	$(call hash_stamp,$(TOP_VIEWS_DB) flow/top/views.tcl flow/top/tile_spans.tcl flow/view_header.tcl \
	  constraints/$(TOP)_func.sdc $(TOP_SDC) $(TILE_SDC),$(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(RCX_RULES))

# Each corner in two passes around a session that times the routed tile at
# the clock slews of the first pass (see flow/top/views.tcl)
TOP_TILE_SPANS := $(TOP_FINAL_VIEWS)/tile_spans

$(TOP_VIEW_FILES) &: $(TOP_FINAL_VIEWS)/.stamp $(TILE_VIEWS)/$(TILE)_ss.lib
	@mkdir -p $(TOP_FINAL_VIEWS)/logs $(TOP_TILE_SPANS)
	for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(SS_LIBS)";; tt) libs="$(TT_LIBS)";; ff) libs="$(FF_LIBS)";; esac; \
	  for pass in 1 2; do \
	    spans=$$([ $$pass = 2 ] && echo $(TOP_TILE_SPANS)/spans_$$corner.txt); \
	    $(TOP_ENV) STAGE_IN=$(TOP_VIEWS_DB) VIEWS=$(TOP_FINAL_VIEWS) RCX_RULES=$(RCX_RULES) CORNER=$$corner LIBS="$$libs" \
	    MACRO_LIBS="$(TILE_VIEWS)/$(TILE)_$$corner.lib $(SRAM_LIB)" TILE_LIB=$(TILE_VIEWS)/$(TILE)_$$corner.lib \
	    PIN_SLEWS=$(TOP_TILE_SPANS)/pin_slews_$$corner.txt TILE_SPANS=$$spans \
	    $(OPENROAD_TOP) -log $(TOP_FINAL_VIEWS)/logs/views_$${corner}_$$pass.log flow/top/views.tcl || exit 1; \
	    [ $$pass = 2 ] || LIBS="$$libs" TILE_MASTER=$(TILE) TILE_NETLIST=$(TILE_VIEWS)/$(TILE).v \
	      TILE_SPEF=$(TILE_VIEWS)/$(TILE).spef TILE_SDC=$(TILE_SDC) PIN_SLEWS=$(TOP_TILE_SPANS)/pin_slews_$$corner.txt \
	      TILE_SPANS=$(TOP_TILE_SPANS)/spans_$$corner.txt \
	      sta -no_init -exit flow/top/tile_spans.tcl > $(TOP_FINAL_VIEWS)/logs/tile_spans_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
