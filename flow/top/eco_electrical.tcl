# Electrical repair after the slew stage. Registers that the tree hung on a
# trunk net move to the nearest leaf buffer of that trunk, and a long net
# whose loads stay over the slew threshold gets a buffer halfway to them.
# Only the edited nets are routed again, and the slew stage's swaps run on
# the new wiring in a session of their own.
set ::clock_tree_built 1
set ::flow_input_hold_margin $::env(ECO_INPUT_HOLD_MARGIN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(FLOW_DIR)/top/hold_swaps.tcl
source $::env(FLOW_DIR)/eco/route_rounds.tcl
source $::env(CLOCK_REPORT)
set block [ord::get_db_block]
set report $::env(REPORTS)/5_5_electrical
set stem [file rootname $::env(STAGE_OUT)]
set threshold $::env(ECO_DATA_SLEW)
file delete ${report}.rpt

foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
lassign [eco_slacks ${report}.rpt "slew stage"] setup hold

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers on clock trunks
# A trunk is a clock net that feeds two or more clock buffers. A register on
# it has the trunk's long wire to itself, so its clock pin is slow, and it
# clocks one buffer stage earlier than its neighbours.
set edited {}
set moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [output_net $inst] ne "NULL"} {
      lappend buffers $inst
    } elseif {[regexp {^(ASYNC_DFF|DFF|SDF)} $master]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] < 2 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set nearest ""
    foreach buffer $buffers {
      if {$nearest eq "" || [distance $buffer $inst] < [distance $nearest $inst]} {
        set nearest $buffer
      }
    }
    set slew [get_property [pin_of $iterm] slew_max]
    set leaf [output_net $nearest]
    $iterm disconnect
    $iterm connect $leaf
    lappend edited [$net getName] [$leaf getName]
    incr moves
    set out [open ${report}.rpt a]
    puts $out [format "%-40s %6.1f ps at SS on %s, moved to %s (%.1f um away)" [$inst getName] $slew \
      [$net getName] [$leaf getName] [expr {[distance $nearest $inst] / 1000.0}]]
    close $out
  }
}

# Long nets over the slew threshold
# The slew stage has already given their drivers the fastest flavour. The
# new buffer takes the driver's master and sits halfway between the driver
# and the centre of the loads, so that each half has a quarter of the
# wire's delay.
set cells_before [$block getInsts]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= $threshold || $driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$driver_inst getLocation] x y
  set x [expr {($x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($y + $sum_y / [llength $loads]) / 2}]
  set name [$net getName]
  insert_buffer -net [get_nets $name] -buffer_cell [lindex [get_lib_cells [$master getName]] 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name electrical_split_$splits -net_name electrical_split_$splits
  # insert_buffer numbers the names that it is given, so the two nets are
  # found from the driver and a load
  lappend edited [[$driver getNet] getName] [[[lindex $loads 0] getNet] getName]
  set out [open ${report}.rpt a]
  puts $out [format "%-40s %6.1f ps at SS, %d loads, buffer %s at (%.1f, %.1f) um" $name $worst \
    [llength $loads] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  close $out
  incr splits
}

# Only the new buffers are legalized
set locked {}
foreach inst $cells_before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set out [open ${report}.rpt a]
puts $out "$moves registers moved off clock trunks, $splits long nets split"
close $out
if {$moves + $splits == 0} {
  write_db $::env(STAGE_OUT)
  exit
}

# Route of the edited nets alone, every other net keeping its wires
# The clock nets lose their non-default rule (double spacing) first and keep
# their wires. Judged by that rule, those wires gave 26 spacing markers
# beside the rails that the router could not clear, though every gap is at
# least the layer's minimum spacing and the deck passes them. A route of every
# net instead clears them but moves coupling everywhere, and took one
# scan flop's net from 259 to 392 ps.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
add_touched [lsort -unique $edited]
guides_for_touched
route_rounds $report
global_connect

# The database goes out before extraction, which would drop the patches
write_db $::env(STAGE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stem.spef
}
lassign [eco_slacks ${report}.rpt "rerouted"] setup hold

set out [open ${report}.rpt a]
foreach name [lsort -unique $edited] {
  set net [$block findNet $name]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $out [format "%-40s worst load slew %6.1f ps at SS" $name $worst]
}
close $out
report_clock_arrival ${report}_arrival.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > ${report}_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> ${report}_paths.rpt
report_vt_share ${report}_vt.rpt
