# Clock-tree figures of a level's Liberty model against the register arrivals of flat timing
# Run with sta -no_init -exit. Inputs come from the environment.

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL input: $name is not set"
  exit 1
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc stop_on_failures {} {
  if {[llength $::failures]} {
    puts "FAIL clock-tree paths, $::design $::corner: [llength $::failures] findings"
    exit 1
  }
}

set start [clock seconds]
proc progress {step} {
  puts "clock-tree paths: $step, [expr {[clock seconds] - $::start}] s"
}

# Inputs
# A top is timed with its tiles as routed netlists, so TILE_NETLIST is set
# for a top only.
set design [input DESIGN]
set corner [input CORNER]
set reports [input REPORTS]
set model [input MODEL_LIB]
set libs [concat [input LIBS] [input MACRO_LIBS none]]
set libs [lsearch -all -inline -not -exact $libs none]
set netlist [input NETLIST]
set spef [input SPEF]
set sdc [input SDC]
set tolerance [input TOLERANCE_PS]
set clock_slews [input CLOCK_SLEWS none]
set top_level [expr {[info exists ::env(TILE_NETLIST)] && $::env(TILE_NETLIST) ne ""}]
set tile_files {}
if {$top_level} {
  set tile [input TILE]
  set tile_count [input TILES]
  set tile_netlist [input TILE_NETLIST]
  set tile_spef [input TILE_SPEF]
  set tile_files [list $tile_netlist $tile_spef]
}

foreach file [concat $model $libs $netlist $spef $sdc $tile_files] {
  if {![file readable $file]} {
    puts "FAIL input: missing $file"
    exit 1
  }
}
file mkdir $reports
set stem $reports/${design}_$corner

# Model figures
# Every clock pin of the model must carry both clock-tree paths, each with a
# rise and a fall value. A negative-unate path would mean an inverting tree,
# which this design does not have.
set handle [open $model r]
set text [read $handle]
close $handle
set path_form {timing\(\) \{\s+timing_sense : (\w+);\s+timing_type : (\w+_clock_tree_path);\s+cell_rise\(scalar\) \{\s+values\("([-0-9.eE]+)"\);\s+\}\s+cell_fall\(scalar\) \{\s+values\("([-0-9.eE]+)"\);}
set figures {}
set clock_pins {}
set starts [regexp -all -indices -inline {\n +pin\("[^"]+"\) \{} $text]
lappend starts [list [string length $text] 0]
foreach current [lrange $starts 0 end-1] following [lrange $starts 1 end] {
  set body [string range $text [lindex $current 0] [lindex $following 0]-1]
  regexp {pin\("([^"]+)"\)} $body -> pin
  if {[regexp {\n +clock : true;} $body]} {
    lappend clock_pins $pin
  }
  foreach {group sense type rise fall} [regexp -all -inline $path_form $body] {
    if {$sense ne "positive_unate"} {
      fail "model: $pin has a $sense $type"
      continue
    }
    set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
    dict set figures $pin $side rise $rise
    dict set figures $pin $side fall $fall
  }
  set groups [regexp -all {timing_type : \w+_clock_tree_path;} $body]
  if {$groups != [regexp -all $path_form $body]} {
    fail "model: a clock-tree path of $pin is not in the form timing_sense, timing_type, cell_rise, cell_fall"
  }
}
if {![llength $clock_pins]} {
  fail "model: $model declares no clock pin"
}
foreach pin $clock_pins {
  foreach side {min max} {
    if {![dict exists $figures $pin $side]} {
      fail "model: clock pin $pin has no ${side}_clock_tree_path"
    }
  }
}
stop_on_failures

# Liberty
# The kit's SIMPLE libraries put timing groups on some output pins, which
# OpenSTA reports once a group
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# Netlists
if {$top_level} {
  read_verilog $tile_netlist
}
read_verilog $netlist
link_design -no_black_boxes $design
if {![sta::network_is_linked]} {
  puts "FAIL link: $design does not link, see the warnings above"
  exit 1
}
set tiles {}
if {$top_level} {
  set tiles [lmap cell [get_cells -filter "ref_name == $tile" *] {get_full_name $cell}]
  if {[llength $tiles] != $tile_count} {
    fail "link: [llength $tiles] instances of $tile, expected $tile_count"
  }
  foreach instance $tiles {
    if {[[get_cells $instance] is_leaf]} {
      fail "link: $instance has no netlist"
    }
  }
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  fail "link: $unlinked instances without a Liberty cell"
}
stop_on_failures
progress linked

# Parasitics
# read_spef -path takes the instance name as OpenSTA stores it, without the
# Verilog escape. Every copy of the tile gets the same SPEF.
read_spef -name flat $spef
foreach instance $tiles {
  read_spef -name flat -path $instance $tile_spef
}

# Constraints as the views are written
# The model leaves out the driver of its clock pin and the on-chip variation
# derates, which the level above adds by its own settings, so the flat
# arrivals are taken without them too. A tile's clock pin gets the slew that
# its views assume.
set mode func
set scene ${mode}_$corner
set_mode $mode
define_scene $scene -mode $mode -liberty $libs -spef flat
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]
if {$clock_slews ne "none"} {
  foreach {port slew} $clock_slews {
    set_input_transition $slew [get_ports $port]
  }
}
progress "constraints read"

# Every register's clock net must carry extracted wire capacitance
set probes {}
foreach pin [all_registers -clock_pins] {
  set owner $design
  foreach instance $tiles {
    if {[string first "$instance/" [get_full_name $pin]] == 0} {
      set owner $instance
      break
    }
  }
  if {![dict exists $probes $owner]} {
    dict set probes $owner [$pin net]
  }
}
if {[dict size $probes] != [llength $tiles] + 1} {
  fail "parasitics: registers in only [dict size $probes] of [llength $tiles] tiles and $design"
}
set scene_object [sta::find_scene $scene]
dict for {owner net} $probes {
  if {$net eq "NULL" || [$net wire_capacitance $scene_object max] <= 0.0} {
    fail "parasitics: $scene sees no wire capacitance in $owner"
  }
}
stop_on_failures

# Register arrivals
# report_arrival gives each clock edge's arrivals at a pin as min:max for a
# rising and a falling pin. A register is clocked by the rising pin of the
# rising edge and the falling pin of the falling edge, counted from that
# edge's time at the clock pin.
proc arrivals {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $::scene -digits 3 $pin
  set lines [sta::redirect_string_end]
  set found {}
  foreach line [split $lines \n] {
    if {[regexp "^\\($clock (\\^|v)\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> edge rise_min rise_max fall_min fall_max]} {
      if {$edge eq "^"} {
        dict set found rise [list $rise_min $rise_max]
      } else {
        dict set found fall [list $fall_min $fall_max]
      }
    }
  }
  return $found
}

set summary [format "%-14s %-6s %-8s %-4s %-4s %9s %9s %8s  %s" design corner clock side edge model_ps flat_ps diff_ps register]
foreach pin $clock_pins {
  set clock [get_clocks -quiet $pin]
  if {$clock eq ""} {
    fail "constraints: no clock is defined on the clock pin $pin"
    continue
  }
  set waveform [lmap time [$clock waveform] {expr {$time / [sta::unit_scale time]}}]
  set edge_time [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
  set registers [all_registers -clock $clock -clock_pins]
  if {![llength $registers]} {
    fail "arrivals: clock $pin reaches no register"
    continue
  }
  set flat {}
  foreach register $registers {
    set found [arrivals $register $pin]
    foreach edge {rise fall} {
      if {![dict exists $found $edge]} {
        fail "arrivals: [get_full_name $register] has no $edge arrival from $pin"
        continue
      }
      lassign [dict get $found $edge] early late
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "arrivals: unparsed $edge arrival $early:$late at [get_full_name $register]"
        continue
      }
      set early [expr {$early - [dict get $edge_time $edge]}]
      set late [expr {$late - [dict get $edge_time $edge]}]
      if {![dict exists $flat min $edge] || $early < [lindex [dict get $flat min $edge] 0]} {
        dict set flat min $edge [list $early [get_full_name $register]]
      }
      if {![dict exists $flat max $edge] || $late > [lindex [dict get $flat max $edge] 0]} {
        dict set flat max $edge [list $late [get_full_name $register]]
      }
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $flat $side $edge]} {
        continue
      }
      lassign [dict get $flat $side $edge] arrival register
      set figure [dict get $figures $pin $side $edge]
      set diff [expr {round(($figure - $arrival) * 10.0) / 10.0 + 0.0}]
      append summary \n [format "%-14s %-6s %-8s %-4s %-4s %9.1f %9.1f %8.1f  %s" \
        $design $corner $pin $side $edge $figure $arrival $diff $register]
      if {abs($diff) > $tolerance} {
        fail "$pin $side $edge: model $figure ps, flat [format %.1f $arrival] ps at $register, [format %.1f $diff] ps off"
      }
    }
  }
  puts "$pin: [llength $registers] registers"
}
progress "arrivals found"

set out [open $stem.summary w]
puts $out $summary
close $out
puts $summary

stop_on_failures
puts "PASS clock-tree paths, $design $corner: every figure within $tolerance ps of flat timing"
