source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
file mkdir $::env(REPORTS)

# Each tile's clock gate beside the tile's clock pin
place_block_clock_gates $::env(MACRO_HALO)

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Setup repair
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD_NB VDD_AON VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# Reports
report_tns > $::env(REPORTS)/3_place_tns.rpt
report_worst_slack -max >> $::env(REPORTS)/3_place_tns.rpt
report_worst_slack -min >> $::env(REPORTS)/3_place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS)/3_place_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/3_place_electrical.rpt
report_design_area > $::env(REPORTS)/3_place_area.rpt
write_db $::env(STAGE_OUT)

# Congestion as global routing sees it; the routes themselves are not kept
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/3_place_congestion.rpt -verbose
