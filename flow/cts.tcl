set ::clock_tree_built 0
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
source $::env(CLOCK_REPORT)
set block [ord::get_db_block]
set report $::env(REPORTS)/4_cts

# A clock gate that drives only other gates, about 10 um away, gives over
# 70 ps of slew at their clock pins at SS as an ICGx1. Every gate that
# drives another gate is upsized, keeping its threshold voltage.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    continue
  }
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$sink getInst] getMaster] getName]] && [$sink getInst] ne $inst} {
      replace_cell [$inst getName] ICGx2_ASAP7_75t_$vt
      break
    }
  }
}

# The tree builder would put an SRAM on one macro tree with the blocks and
# clock it about 150 ps before the registers. Its clock pin is taken off
# the net here and joined to the register tree once that is built.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    lappend srams $term
    $term disconnect
  }
}

# Clock trees. The builder's latency balancing reads the insertion delay in
# a block's view and delays the register tree to match.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# SRAM clock as one more leaf of the register tree: a copy of the nearest
# leaf buffer, fed from that buffer's input net
foreach term $srams {
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [$driver getInst]
    if {![[$buffer getMaster] isCore] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 21 "no leaf buffer of the register tree found for [$term getName]"
  }
  set feed ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  set name [[$term getInst] getName]_clock
  set leaf [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $feed
  [$leaf findITerm Y] connect $leaf_net
  $term connect $leaf_net
  $leaf setLocation {*}[$best getLocation]
  $leaf setPlacementStatus PLACED
  utl::info FLW 22 "[$term getName] hung on [$feed getName] beside [$best getName], [expr {$best_distance / 1000.0}] um away"
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Block clock gates: sized for the slew budget at the block's clock pin,
# then delayed where the block's registers would run ahead of ours
if {[llength [block_clock_gates]]} {
  size_block_clock_gates $::env(BLOCK_CLOCK_SLEW)
  set insertion [dict create ss [block_insertion [lindex $::env(SLOW_MACRO_LIBS) 0]] \
    ff [block_insertion [lindex $::env(FAST_MACRO_LIBS) 0]]]
  balance_block_clocks $insertion $::env(BLOCK_CLOCK_TOLERANCE) $::env(BLOCK_CLOCK_DELAY_BUFFER) 6 \
    ${report}_block_clocks.rpt
  detailed_placement
  estimate_parasitics -placement
}

report_tns > ${report}_before_repair.rpt
report_worst_slack -max >> ${report}_before_repair.rpt
report_worst_slack -min >> ${report}_before_repair.rpt
report_clock_arrival ${report}_arrival_before_repair.rpt

# Repair at both corners. Hold buffers land mostly in front of the SRAM
# inputs, whose hold time is about 50 ps at every corner. A level whose
# SLVT share is already near its cap after placement bars SLVT here.
if {$::env(REPAIR_DONT_USE) ne ""} {
  set_dont_use $::env(REPAIR_DONT_USE)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage $report [expr {[llength [$block getInsts]] - $cells_before}]

write_db $::env(STAGE_OUT)
