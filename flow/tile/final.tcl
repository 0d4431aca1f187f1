set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
set report $::env(REPORTS)/6_final

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_vt_share ${report}_vt.rpt

# Database, DEF and netlist go out ahead of any extraction
set stem [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $stem.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
