# hrc scan shift mode

# Clocks
# The tester drives clk and pclk from one 25 MHz source with the same phase, so the two
# clocks are timed against each other here and the chain may pass between them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_mode and scan_en at 1 for the whole pattern load and unload.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports, a fifth of the period outside
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester at the functional budgets
set sample_inputs [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set_input_delay {*}$outside -max 3.1 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_input_delay {*}$outside -max 2.5 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
set_output_delay {*}$outside -max 2.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Resets
# scan_mode bypasses the reset synchronizers, so the tester drives rst_n and presetn as
# ordinary inputs on the shift clock.
set_input_delay {*}$outside -max 8.0 [get_ports {rst_n presetn}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n presetn}]

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
