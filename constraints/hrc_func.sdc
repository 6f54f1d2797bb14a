# hrc functional mode

# Clocks
create_clock -name clk -period 6.221 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional operation holds scan_mode and scan_en at 0. The flow sets SCAN_FREE=1 to
# leave scan_en live, so that it gets its own buffer tree and the shift paths get hold
# repair. Every sign-off run of this mode holds both.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_FREE)] || !$::env(SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Sample input
set outside [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
set_input_delay {*}$outside -max 3.1 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Output stream
set_input_delay {*}$outside -max 2.5 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
set_output_delay {*}$outside -max 2.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Scan ports, a fifth of the period outside
set scan_budget [expr {0.2 * 6.221}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through a two-flop synchronizer
# in their own domain. We bound the wire to the synchronizer at one period of that domain
# and drop the hold check, which has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 6.221
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 20.0
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# clk and pclk are asynchronous. Every path between them ends on a synchronizer first stage
# or on a register that a synchronized handshake qualifies. We keep each path within one
# core period so that data settles long before the handshake lets it be sampled, and drop
# hold, which only the synchronizers can resolve.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 6.221
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 6.221
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
