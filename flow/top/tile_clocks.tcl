# Tile clocks balanced at both corners once the tree is built
#
# The tree's own balance delays each tile gate at SS alone, on one clock
# wire capacitance for every net. Routed, the tiles then ran up to 38 ps
# ahead of the top's registers at FF, and the outer rows, fed by long trunks
# in the spine whose extracted capacitance is well below the estimate, ran
# about 30 ps further ahead than the inner ones. Here the tree's delay
# buffers come off the tile gates and each gate gets a new chain, added one
# buffer at a time while its tile is ahead at FF, then trimmed by flavour.
# The tile side is timed with the trunks' capacitance and the register side
# with that of the leaf nets. Hold is repaired afterwards as after the tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(CLOCK_REPORT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS)/4_1_tile_clocks
set early $::env(TILE_CLOCK_EARLY)
set late $::env(TILE_CLOCK_LATE)
set buffer $::env(TILE_CLOCK_BUFFER)
set max_buffers $::env(TILE_CLOCK_MAX_BUFFERS)
set insertion [dict create ss [block_insertion [lindex $::env(SLOW_MACRO_LIBS) 0]] \
  ff [block_insertion [lindex $::env(FAST_MACRO_LIBS) 0]]]

# Clock wires with M5's resistance, as the flow estimates them, and the
# given capacitance per micron (fF/um). The resistance is read from the
# platform's RC file, since set_layer_rc with a capacitance alone clears it.
set rc_file [open $::env(SET_RC)]
if {![regexp {set_layer_rc -layer M5 -resistance ([-0-9.eE]+)} [read $rc_file] -> ::clock_wire_r]} {
  utl::error FLW 54 "no M5 resistance in $::env(SET_RC)"
}
close $rc_file
proc clock_wire_c {c} {
  set_wire_rc -clock -resistance $::clock_wire_r -capacitance $c
  estimate_parasitics -placement
}

# The root buffer of clk_smp, where the tile and register sides part
proc clock_root_pin {} {
  set net [[ord::get_db_block] findNet clk_smp]
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      # follow single-fanout buffers from the port to the first branching
      set pin $sink
      while {1} {
        set out [[$pin getInst] findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          break
        }
        set loads {}
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          break
        }
        set pin [lindex $loads 0]
      }
      return [$pin getName]
    }
  }
  utl::error FLW 50 "clk_smp drives no buffer"
}

# The top's registers from the root, on leaf wires (ps at each corner)
proc register_side {root} {
  clock_wire_c $::env(TILE_CLOCK_LEAF_C)
  set root_leaf [pin_arrival $root]
  set registers {}
  foreach corner {ss ff} {
    dict set registers $corner [expr {[mean_clock_arrival clk_smp $corner] - [dict get $root_leaf $corner]}]
  }
  return $registers
}

# Offsets of every tile (its registers against the mean of the top's
# registers, in ps at each corner): the tile side from the root on trunk
# wires, against the register side
proc tile_offsets {root insertion registers} {
  clock_wire_c $::env(TILE_CLOCK_TRUNK_C)
  set root_trunk [pin_arrival $root]
  set offsets {}
  foreach pair [block_clock_gates] {
    lassign $pair term gate
    set pin [pin_arrival [$term getName]]
    foreach corner {ss ff} {
      dict set offsets [$term getName] $corner [expr {[dict get $pin $corner] - [dict get $root_trunk $corner] \
        + [dict get $insertion $corner] - [dict get $registers $corner]}]
    }
  }
  return $offsets
}

# Distance of a tile's offsets from the window, in window widths: 0 inside
proc window_cost {offsets early late} {
  set ff [dict get $offsets ff]
  set ss [dict get $offsets ss]
  return [tcl::mathfunc::max [expr {abs($ff) / double($early)}] [expr {abs($ss) / double($late)}]]
}

# Takes a buffer out of a clock path, its loads moved to its input net
proc remove_delay_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach load [$out_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Buffers in front of a gate's clock input, nearest the gate first
proc gate_delay_buffers {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads 0
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || ![string match *_delay* [$inst getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

set root [clock_root_pin]
utl::info FLW 51 "clk_smp parts at $root"
set before [tile_offsets $root $insertion [register_side $root]]
report_clock_arrival ${report}_arrival_before.rpt

# The tree's delay buffers off every gate
set removed 0
foreach pair [block_clock_gates] {
  lassign $pair term gate
  foreach inst [gate_delay_buffers $gate] {
    remove_delay_buffer $inst
    incr removed
  }
}
utl::info FLW 52 "$removed delay buffers of the tree taken off the tile gates"

# Gates in the chains' flavour. An RVT gate loses half its delay from SS to
# FF and puts its tile about 7 ps further ahead at FF than at SS.
foreach pair [block_clock_gates] {
  set gate [lindex $pair 1]
  if {[regexp {^(ICGx\d+_ASAP7_75t_)[A-Z]+$} [[$gate getMaster] getName] -> base]} {
    replace_cell [$gate getName] $base$::env(TILE_CLOCK_GATE_VT)
  }
}
set registers [register_side $root]

# Buffers one at a time in front of each gate while the tile is ahead at
# FF; the count with the smallest offsets against the window is kept
set out [open ${report}_balance.rpt w]
puts $out "Tile clocks against the top's registers (ps; + is behind), trunk C $::env(TILE_CLOCK_TRUNK_C) fF/um, leaf C $::env(TILE_CLOCK_LEAF_C) fF/um"
puts $out "window: at most $early ahead or behind at FF, $late at SS; buffer $buffer, gates in $::env(TILE_CLOCK_GATE_VT)"
puts $out [format "%-34s %9s %9s %7s %9s %9s" "block pin" "tree ss" "tree ff" buffers "ss" "ff"]
set chains {}
foreach pair [block_clock_gates] {
  lassign $pair term gate
  set name [$term getName]
  set input [$gate findITerm CLK]
  set offsets [dict get [tile_offsets $root $insertion $registers] $name]
  set tried [list [list 0 $offsets]]
  set added {}
  while {[dict get $offsets ff] < 0 && [llength $added] < $max_buffers} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$input getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay_net
    lappend added [[[$input getNet] getFirstOutput] getInst]
    set offsets [dict get [tile_offsets $root $insertion $registers] $name]
    lappend tried [list [llength $added] $offsets]
  }
  set best [lindex [lsort -real -index 1 [lmap entry $tried {list [lindex $entry 0] [window_cost [lindex $entry 1] $early $late]}]] 0 0]
  # the buffers past the best count come off again, the last added first
  while {[llength $added] > $best} {
    remove_delay_buffer [lindex $added end]
    set added [lrange $added 0 end-1]
  }
  dict set chains $name $added
  set kept [lindex $tried $best 1]
  puts $out [format "%-34s %9.1f %9.1f %7d %9.1f %9.1f" $name [dict get $before $name ss] [dict get $before $name ff] \
    $best [dict get $kept ss] [dict get $kept ff]]
}

# Trim. One buffer step moves a tile about 17 ps at SS and 9 ps at FF, which
# can step over the window, so buffers of a chain go one at a time to the
# next slower or faster flavour while that brings the tile nearer the
# window. Two rounds, since the gates on one trunk load each other.
proc flavour {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $direction $vt]
  return [expr {$next eq "" ? "" : "$base$next"}]
}

puts $out [format "\n%-34s %7s %9s %9s" "trim" swaps "ss" "ff"]
for {set round 1} {$round <= 2} {incr round} {
  set registers [register_side $root]
  foreach pair [block_clock_gates] {
    set name [[lindex $pair 0] getName]
    set offsets [dict get [tile_offsets $root $insertion $registers] $name]
    set cost [window_cost $offsets $early $late]
    set swaps {}
    while {$cost > 0.5} {
      set improved 0
      foreach direction {slower faster} {
        foreach inst [dict get $chains $name] {
          set next [flavour $inst $direction]
          if {$next ne ""} {
            break
          }
        }
        if {$next eq ""} {
          continue
        }
        set previous [[$inst getMaster] getName]
        replace_cell [$inst getName] $next
        set trial [dict get [tile_offsets $root $insertion $registers] $name]
        set trial_cost [window_cost $trial $early $late]
        if {$trial_cost < $cost} {
          set offsets $trial
          set cost $trial_cost
          lappend swaps "$previous>$next"
          set improved 1
          break
        }
        replace_cell [$inst getName] $previous
      }
      if {!$improved} {
        break
      }
    }
    puts $out [format "%-34s %7d %9.1f %9.1f  round %d %s" $name [llength $swaps] [dict get $offsets ss] [dict get $offsets ff] \
      $round [join $swaps " "]]
  }
}

set after [tile_offsets $root $insertion [register_side $root]]
set outside 0
puts $out "\nafter the balance"
foreach pair [block_clock_gates] {
  set name [[lindex $pair 0] getName]
  set offsets [dict get $after $name]
  set cost [window_cost $offsets $early $late]
  puts $out [format "%-34s %9.1f %9.1f %s" $name [dict get $offsets ss] [dict get $offsets ff] \
    [expr {$cost <= 1.0 ? "in window" : "OUTSIDE window"}]]
  if {$cost > 1.0} {
    incr outside
  }
}
close $out
if {$outside} {
  utl::warn FLW 53 "$outside tiles outside the clock window, see ${report}_balance.rpt"
}

# Back to the flow's clock wire for legalization and repair
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_arrival ${report}_arrival_tree_wires.rpt

if {$::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage $report [expr {[llength [$block getInsts]] - $cells_before}]
write_db $::env(STAGE_OUT)
