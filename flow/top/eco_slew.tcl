# Slew and hold repair by threshold swaps on the routed database
# A driver whose net reaches a load pin above the slew threshold goes to the
# next faster flavour of the same footprint (R to L, L to SL), so the wiring
# stays as routed. A swap that takes hold below the margin is undone.
set ::clock_tree_built 1
set ::flow_input_hold_margin $::env(ECO_INPUT_HOLD_MARGIN)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(FLOW_DIR)/top/hold_swaps.tcl
source $::env(CLOCK_REPORT)
set block [ord::get_db_block]
set stem $::env(REPORTS)/$::env(SLEW_REPORT)
set report $stem.rpt
set threshold $::env(ECO_DATA_SLEW)
set hold_margin $::env(ECO_HOLD_MARGIN)

foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Drivers of signal nets over the threshold
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set slew [net_slew $net]
  if {$slew <= $threshold} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend over [list [$iterm getInst] $net $slew]
    }
  }
}

set out [open $report w]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $out [format "before: setup %.1f ps, hold %.1f ps, %d drivers over %.0f ps" $setup $hold [llength $over] $threshold]
set swaps 0
foreach entry $over {
  lassign $entry inst net slew
  set master [$inst getMaster]
  set faster [faster_master $master]
  if {$faster eq ""} {
    puts $out [format "%-40s %-28s %6.1f ps, no faster flavour" [$inst getName] [$master getName] $slew]
    continue
  }
  $inst swapMaster $faster
  set after [net_slew $net]
  set new_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$new_hold < $hold_margin && $new_hold < $hold} {
    $inst swapMaster $master
    puts $out [format "%-40s %-28s %6.1f ps, undone: hold %.1f ps" [$inst getName] [$faster getName] $slew $new_hold]
    continue
  }
  set hold $new_hold
  incr swaps
  puts $out [format "%-40s %-28s %6.1f to %6.1f ps" [$inst getName] [$faster getName] $slew $after]
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $out [format "after: setup %.1f ps, hold %.1f ps, %d swaps" $setup $hold $swaps]
close $out

# Hold after the tile clock balance
lassign [hold_swap_rounds $report $setup $hold $::env(ECO_SETUP_MARGIN) $hold_margin "hold swap round"] swaps setup hold
report_clock_arrival ${stem}_arrival.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > ${stem}_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> ${stem}_paths.rpt
report_vt_share ${stem}_vt.rpt
write_db $::env(STAGE_OUT)
