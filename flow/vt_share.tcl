# Threshold-voltage mix over standard cells, with fill, decap and taps left out
proc report_vt_share {report} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set out [open $report w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $out
  if {[dict get $counts SL] > 0.25 * $total} {
    utl::error FLW 3 "SLVT cells are [dict get $counts SL] of $total, over a quarter"
  }
  utl::info FLW 4 [format "SLVT %d of %d cells, %.1f%%" [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]
}

# SLVT recovery
# Synthesis maps every critical cone to SLVT, which leaves the share near the
# cap. SLVT cells with the most slack go back to LVT, same footprint, until
# the share is down to the target.
proc recover_slvt {target} {
  set block [ord::get_db_block]
  set total 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
      continue
    }
    incr total
    if {$vt ne "SL"} {
      continue
    }
    set low [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    if {$low eq "NULL" || [llength $outputs] == 0} {
      continue
    }
    lappend candidates [list [get_property [lindex $outputs 0] slack_max] $inst $low]
  }
  set excess [expr {[llength $candidates] - int($target * $total)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    [lindex $candidate 1] swapMaster [lindex $candidate 2]
    incr swapped
  }
  utl::info FLW 5 "$swapped SLVT cells swapped to LVT"
}
