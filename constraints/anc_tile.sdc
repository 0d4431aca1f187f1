# anc_tile constraints (ps, fF), for the flow and, through the mode files, for sign-off
if {![info exists tile_mode]} {
  set tile_mode flow
}

# clk_smp
create_clock -name clk_smp -period [expr {$tile_mode eq "shift" ? 10000 : 1000}] [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# Test controls
# Functional mode holds scan and test off, shift mode holds both on. The flow
# itself leaves them free, so that shift paths get repaired as well.
if {$tile_mode eq "func"} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in the mission mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$tile_mode eq "shift"} {
  # scan_en is high throughout shift
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high throughout scan, which opens every clock gate
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# In the top, clk_smp comes from the tile's clock gate, an ICGx2 or larger
# placed beside this pin, whose own clock input sees a tree leaf slew of at
# most 60 ps at SS. Modelling that gate here gives the tile the clock slew
# that it sees in the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell ICGx2_ASAP7_75t_R -from_pin CLK -pin GCLK \
  -input_transition_rise 60 -input_transition_fall 60 [get_ports clk_smp]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]

# Error broadcast from the spine
set error_inputs [get_ports {err_sign[*] err_valid hold}]
set_input_delay {*}$outside -max 500 $error_inputs
set_input_delay {*}$outside -min 0 $error_inputs

# Register bus and reset from the context controller
set bus_inputs [get_ports {reg_sel reg_wr reg_addr[*] reg_wdata[*] rst_n}]
set_input_delay {*}$outside -max 500 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 500 [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rdata[*]}]

# Estimates to the pair adders
set_output_delay {*}$outside -max 550 [get_ports {est[*]}]
set_output_delay {*}$outside -min 0 [get_ports {est[*]}]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
