set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(CLOCK_REPORT)
set block [ord::get_db_block]
set report $::env(REPORTS)/5_1_global_route

# Global route; congestion stops the stage here
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file ${report}_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set out [open ${report}_overflow.rpt w]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Layer|-+|M\d|Total)\s} $line] || [regexp {GRT-0096|overflow} $line]} {
    puts $out $line
  }
}
close $out

estimate_parasitics -global_routing
report_tns > ${report}_before_repair.rpt
report_worst_slack -max >> ${report}_before_repair.rpt
report_worst_slack -min >> ${report}_before_repair.rpt

# Repair with global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
if {$::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays in the flow to catch a rule set that gains them.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file ${report}_antennas.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_stage $report $hold_buffers

# Detailed routing only starts on timing that is nearly met
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < -$::env(ROUTE_HOLD_LIMIT)} {
  utl::error FLW 23 [format "setup %.1f ps, hold %.1f ps at global route: too far from closure to route" $setup $hold]
}

write_db $::env(STAGE_OUT)
