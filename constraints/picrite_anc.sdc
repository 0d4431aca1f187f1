# picrite_anc constraints (ps, fF), for the flow and, through the mode files, for sign-off
if {![info exists top_mode]} {
  set top_mode flow
}
set shift [expr {$top_mode eq "shift"}]

# Clocks
create_clock -name clk_smp -period [expr {$shift ? 10000 : 1000}] [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

create_clock -name hclk -period [expr {$shift ? 10000 : 2500}] [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Functional modes hold scan and test off, shift mode holds both on. The flow
# itself leaves them free, so that shift paths get repaired as well.
if {$top_mode in {func tiles_off}} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in the mission modes, so the clamps follow iso_en
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
  # scan_en is high throughout shift
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high throughout scan, which opens every clamp and clock gate
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Both are static in every mode and sign-off holds them by case analysis,
  # so the flow does not buffer their fanout to a 1 GHz budget
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Tiles powered down
if {$top_mode eq "tiles_off"} {
  # With VDD_NB off, iso_en is high and every clamp holds its output low, so
  # nothing from an unpowered tile reaches a top register
  set_case_analysis 0 [get_pins {g_tile*.g_clamp*.u_clamp.u_and/B}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set ahb [at_mean_arrival hclk]

set smp_inputs [get_ports {smp_in_valid smp_in_data[*]}]
set smp_outputs [get_ports {smp_out_valid smp_out_data[*]}]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# Chains 0 to 34 shift on clk_smp, chain 35 on hclk
set smp_scan_inputs [get_ports {scan_en test_mode}]
set smp_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend smp_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend smp_scan_outputs [get_ports "scan_out\[$chain\]"]
}

if {$shift} {
  set_input_delay {*}$smp -max 2500 [concat $smp_inputs $smp_scan_inputs]
  set_input_delay {*}$smp -min 0 [concat $smp_inputs $smp_scan_inputs]
  set_output_delay {*}$smp -max 2500 [concat $smp_outputs $smp_scan_outputs [get_ports pwr_nb_on]]
  set_output_delay {*}$smp -min 0 [concat $smp_outputs $smp_scan_outputs [get_ports pwr_nb_on]]
  set_input_delay {*}$ahb -max 2500 [concat $ahb_inputs [get_ports {scan_in[35]}]]
  set_input_delay {*}$ahb -min 0 [concat $ahb_inputs [get_ports {scan_in[35]}]]
  set_output_delay {*}$ahb -max 2500 [concat $ahb_outputs [get_ports {scan_out[35]}]]
  set_output_delay {*}$ahb -min 0 [concat $ahb_outputs [get_ports {scan_out[35]}]]
} else {
  # ADC samples in, cleaned samples out
  set_input_delay {*}$smp -max 450 $smp_inputs
  set_input_delay {*}$smp -min 0 $smp_inputs
  set_output_delay {*}$smp -max 400 $smp_outputs
  set_output_delay {*}$smp -min 0 $smp_outputs

  # AHB-Lite on the fabric clock
  set_input_delay {*}$ahb -max 1100 $ahb_inputs
  set_input_delay {*}$ahb -min 0 $ahb_inputs
  set_output_delay {*}$ahb -max 1200 $ahb_outputs
  set_output_delay {*}$ahb -min 0 $ahb_outputs

  # Regulator request, and the scan ports at half a cycle
  set_output_delay {*}$smp -max 500 [get_ports pwr_nb_on]
  set_output_delay {*}$smp -min 0 [get_ports pwr_nb_on]
  set_input_delay {*}$smp -max 500 $smp_scan_inputs
  set_input_delay {*}$smp -min 0 $smp_scan_inputs
  set_output_delay {*}$smp -max 500 $smp_scan_outputs
  set_output_delay {*}$smp -min 0 $smp_scan_outputs
  set_input_delay {*}$ahb -max 1000 [get_ports {scan_in[35]}]
  set_input_delay {*}$ahb -min 0 [get_ports {scan_in[35]}]
  set_output_delay {*}$ahb -max 1000 [get_ports {scan_out[35]}]
  set_output_delay {*}$ahb -min 0 [get_ports {scan_out[35]}]
}

# Input hold margin of the flow's own mode
# Timed flat, the budgets count from a register near the mean arrival of
# every register, the tiles' included, and that lands about 30 ps before the
# top's own mean. Placement and the tree repair input hold against the
# earlier reference, so that the same layout holds both ways. The ECO on the
# routed layout lowers the margin, so that it mends sign-off misses only.
if {![info exists flow_input_hold_margin]} {
  set flow_input_hold_margin 30
}
if {$top_mode eq "flow"} {
  set_input_delay {*}$smp -min -$flow_input_hold_margin [concat $smp_inputs $smp_scan_inputs]
  set_input_delay {*}$ahb -min -$flow_input_hold_margin [concat $ahb_inputs [get_ports {scan_in[35]}]]
}

# Scan data outside shift
if {$top_mode in {func tiles_off}} {
  # Scan data is only captured while scan_en is high, which no other mode
  # allows. The tile chains' ports pass through the top to tile models that
  # hide the scan mux, so case analysis cannot cut these paths.
  set_false_path -from [get_ports {scan_in[*]}]
  # Scan outputs carry nothing outside shift
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {!$shift} {
  # The flow's own mode repairs hold from the scan inputs, which shift mode
  # times with no input delay, and leaves their setup to shift mode's 10 ns
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# Asynchronous inputs
# rst_smp_n asserts asynchronously into its synchronizer and pwr_nb_good goes
# through a two-flop synchronizer, so each is only bounded to one clk_smp
# period and has no hold check. hresetn is released on an hclk edge, as
# AHB-Lite requires, and is timed with the other AHB inputs.
set async_inputs [get_ports {rst_smp_n pwr_nb_good}]
set_input_delay {*}$smp 0 $async_inputs
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Crossing from hclk into clk_smp
# The request and the hclk reset state enter two-flop synchronizers, bounded
# to one clk_smp period
set smp_sync [get_cells {u_bridge_smp.u_request_sync.stage* u_bridge_smp.u_reset_sync.stage*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $smp_sync
set_false_path -hold -from [get_clocks hclk] -to $smp_sync

# Address, write flag and data change only when a new transfer is taken, and
# an hclk reset clears them 5 ns after it has dropped the request, so they
# hold for as long as the clk_smp side may still start from them. They are
# captured only after the synchronized request rises.
set request_data [get_cells {bridge_address* bridge_write* bridge_wdata*}]
set access_data [get_cells {access_address* access_write* access_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $request_data -to $access_data
set_false_path -hold -from $request_data -to $access_data

# Crossing from clk_smp into hclk
# The acknowledge, the clk_smp reset state and the interrupt level enter
# two-flop synchronizers, bounded to one clk_smp period
set ahb_sync [get_cells {u_bridge_hclk.u_acknowledge_sync.stage* u_bridge_hclk.u_reset_sync.stage* u_irq_sync.stage*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to $ahb_sync
set_false_path -hold -from [get_clocks clk_smp] -to $ahb_sync

# Read data and error change only when an access ends, and a clk_smp reset
# clears them only once the request is seen low, so they hold for as long as
# the hclk side may still complete from them. They are captured only after
# the synchronized acknowledge rises.
set acknowledge_data [get_cells {acknowledge_data* acknowledge_error*}]
set response [get_cells {ahb_hrdata* ahb_hresp* ahb_hreadyout*}]
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_data -to $response
set_false_path -hold -from $acknowledge_data -to $response
