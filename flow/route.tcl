set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
set report $::env(REPORTS)/5_route

# Detailed route
utl::teeStringBegin
detailed_route -output_drc ${report}_drc.rpt -drc_report_iter_step 5 -verbose 1
set route_log [utl::teeStringEnd]
check_antennas -report_file ${report}_antennas.rpt

# The router ends with markers left rather than with an error, so its last
# count decides
set markers ""
foreach line [split $route_log "\n"] {
  regexp {Number of violations = (\d+)} $line -> markers
}
if {$markers eq ""} {
  utl::error FLW 24 "no violation count found in the router's output"
}
set out [open ${report}_violations.rpt w]
puts $out "router violations $markers"
close $out
if {$markers} {
  utl::error FLW 25 "$markers router violations, see ${report}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 26 "unrouted nets left"
}

report_design_area
report_vt_share ${report}_vt.rpt
write_db $::env(STAGE_OUT)
