# Clock gates in front of hardened blocks: placement, size and arrival.
# Each gate drives the clock pin of one block. A level without blocks has
# no such gates, and every proc here then does nothing.

# {block pin, gate} for every block clock pin driven by a clock gate
proc block_clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set driver [[$term getNet] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
        lappend found [list $term [$driver getInst]]
      }
    }
  }
  return $found
}

# Mean of the early and late insertion delay in a block's Liberty model (ps)
proc block_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set times {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 20 "no ${side}_clock_tree_path in $lib"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Each gate moves into the spine beside its block's clock pin, outside the
# halo, so that it drives a short wire only. Detailed placement legalizes it.
proc place_block_clock_gates {halo} {
  set block [ord::get_db_block]
  set gap [expr {round(($halo + 0.2) * [$block getDbUnitsPerMicron])}]
  foreach pair [block_clock_gates] {
    lassign $pair term gate
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set outline [[$term getInst] getBBox]
    set master [$gate getMaster]
    if {abs($pin_x - [$outline xMax]) < abs($pin_x - [$outline xMin])} {
      set x [expr {[$outline xMax] + $gap}]
    } else {
      set x [expr {[$outline xMin] - $gap - [$master getWidth]}]
    }
    set y [expr {$pin_y - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 40 [format "%s placed at (%.2f, %.2f) beside %s" [$gate getName] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [$term getName]]
  }
}

# Upsizes each gate, keeping its threshold voltage, until the slew at its
# block pin is within the budget at the slow corner
proc size_block_clock_gates {budget} {
  foreach pair [block_clock_gates] {
    lassign $pair term gate
    set pin [get_pins [$term getName]]
    while {1} {
      estimate_parasitics -placement
      set slew [get_property $pin slew_max]
      set master [[$gate getMaster] getName]
      if {$slew <= $budget} {
        break
      }
      if {![regexp {^ICGx(\d)_ASAP7_75t_([A-Z]+)$} $master -> size vt] || $size >= 5} {
        utl::warn FLW 41 [format "%s: %.1f ps at %s, over the %s ps budget with %s" [$gate getName] $slew \
          [$term getName] $budget $master]
        break
      }
      replace_cell [$gate getName] ICGx[expr {$size + 1}]_ASAP7_75t_$vt
    }
    utl::info FLW 42 [format "%s is %s, %.1f ps at %s" [$gate getName] [[$gate getMaster] getName] $slew [$term getName]]
  }
}

# Clock arrival at a pin at each corner, midway between early and late (ps)
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] {
    dict for {corner time} $corners {
      dict set arrivals $corner [expr {$time * 1e12}]
    }
  }
  return $arrivals
}

# A block's registers (pin arrival plus the model's insertion) against the
# mean of this level's registers, in ps at each corner
proc block_clock_offsets {term insertion} {
  set offsets {}
  set arrivals [pin_arrival [$term getName]]
  if {[dict size $arrivals] == 0} {
    utl::error FLW 44 "no clock arrival at [$term getName]"
  }
  dict for {corner time} $arrivals {
    dict set offsets $corner [expr {$time + [dict get $insertion $corner] - [mean_clock_arrival clk_smp $corner]}]
  }
  return $offsets
}

# Delays each gate's clock input by buffers until its block's registers are
# no more than the tolerance ahead of this level's registers at the slow
# corner. A block that is late is reported only.
proc balance_block_clocks {insertion tolerance buffer max_buffers report} {
  set out [open $report w]
  puts $out "block pin                          delay buffers  offset ss  offset ff (ps)"
  foreach pair [block_clock_gates] {
    lassign $pair term gate
    set input [$gate findITerm CLK]
    set added 0
    while {1} {
      estimate_parasitics -placement
      set offsets [block_clock_offsets $term $insertion]
      if {[dict get $offsets ss] >= -$tolerance || $added >= $max_buffers} {
        break
      }
      lassign [$gate getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [$input getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay
      incr added
    }
    if {[dict get $offsets ss] < -$tolerance} {
      utl::warn FLW 43 [format "%s still %.1f ps early after %d delay buffers" [$term getName] [dict get $offsets ss] $added]
    }
    puts $out [format "%-34s %13d %10.1f %10.1f" [$term getName] $added [dict get $offsets ss] [dict get $offsets ff]]
  }
  close $out
}
