# Tile clocks against the top's registers on the routed database
# The tile gates are balanced at both corners after the tree
# (tile_clocks.tcl). This check times them again on the extracted
# parasitics and stops the flow when a tile lies outside the window:
# more than ECO_BLOCK_EARLY ps ahead of or behind the top's registers at FF,
# or more than ECO_BLOCK_LATE ps at SS. It changes nothing.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(CLOCK_REPORT)
set report $::env(REPORTS)/5_4_balance
set early $::env(ECO_BLOCK_EARLY)
set late $::env(ECO_BLOCK_LATE)

foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
report_clock_arrival ${report}_arrival.rpt
set insertion [dict create ss [block_insertion [lindex $::env(SLOW_MACRO_LIBS) 0]] \
  ff [block_insertion [lindex $::env(FAST_MACRO_LIBS) 0]]]

set outside 0
set out [open ${report}.rpt w]
puts $out "window: at most $early ps ahead or behind at FF, $late ps at SS (+ is behind)"
puts $out [format "%-34s %9s %9s" "block pin" "ss (ps)" "ff (ps)"]
foreach pair [block_clock_gates] {
  set term [lindex $pair 0]
  set offsets [block_clock_offsets $term $insertion]
  set ss [dict get $offsets ss]
  set ff [dict get $offsets ff]
  set verdict "in window"
  if {abs($ff) > $early || abs($ss) > $late} {
    set verdict "OUTSIDE window"
    incr outside
  }
  puts $out [format "%-34s %9.1f %9.1f  %s" [$term getName] $ss $ff $verdict]
}
close $out
if {$outside} {
  utl::error FLW 46 "$outside tiles outside the clock window on the routed database, see ${report}.rpt"
}
