# Session setup of the later stages: slow and fast corners, with the views of any macros
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner ff $lib
}

read_db $::env(STAGE_IN)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUST)
file mkdir $::env(REPORTS)
