source $::env(FLOW_DIR)/tile/setup.tcl
source $::env(FLOW_DIR)/vt_share.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUST)
file mkdir $::env(REPORTS)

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
estimate_parasitics -placement

# SLVT back to a fifth of the cells, then repair what that costs
recover_slvt 0.20
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
global_connect
estimate_parasitics -placement

# Reports
report_tns > $::env(REPORTS)/3_place_tns.rpt
report_worst_slack -max >> $::env(REPORTS)/3_place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS)/3_place_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/3_place_electrical.rpt

report_vt_share $::env(REPORTS)/3_place_vt.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
