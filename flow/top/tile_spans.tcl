# Earliest and latest register arrivals of the routed tile from its clock pin,
# at the clock slew that the top gives that pin
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design $::env(TILE_MASTER)
read_spef $::env(TILE_SPEF)

# Constraints as the tile's views are written
set ::clock_tree_built 1
set tile_mode func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(TILE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
unset_timing_derate

# Slews at the tile clock pins of the top, one line a side and edge
set handle [open $::env(PIN_SLEWS) r]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line side edge slew
  set_input_transition -$side -$edge $slew [get_ports clk_smp]
}
close $handle

set spans {}
set clock [get_clocks clk_smp]
set edge_time [dict create rise 0.0 fall [expr {[lindex [$clock waveform] 1] / [sta::unit_scale time]}]]
foreach pin [all_registers -clock $clock -clock_pins] {
  sta::redirect_string_begin
  report_arrival -digits 5 $pin
  set lines [sta::redirect_string_end]
  foreach line [split $lines \n] {
    if {![regexp {^\(clk_smp (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> edge rise_min rise_max fall_min fall_max]} {
      continue
    }
    set rf [expr {$edge eq "^" ? "rise" : "fall"}]
    set early [expr {($rf eq "rise" ? $rise_min : $fall_min) - [dict get $edge_time $rf]}]
    set late [expr {($rf eq "rise" ? $rise_max : $fall_max) - [dict get $edge_time $rf]}]
    if {![dict exists $spans min $rf] || $early < [dict get $spans min $rf]} {
      dict set spans min $rf $early
    }
    if {![dict exists $spans max $rf] || $late > [dict get $spans max $rf]} {
      dict set spans max $rf $late
    }
  }
}
if {[llength [dict keys [dict get $spans min]]] != 2 || [llength [dict keys [dict get $spans max]]] != 2} {
  puts "Error: no rise and fall arrivals at the tile's registers"
  exit 1
}

set handle [open $::env(TILE_SPANS) w]
foreach side {min max} {
  foreach edge {rise fall} {
    puts $handle "$side $edge [format %.5f [dict get $spans $side $edge]]"
  }
}
close $handle
puts "tile clock-tree paths at the top's pin slews: $spans"
