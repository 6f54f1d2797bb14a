# Port slacks of an hrc timing model, held as a cell in a wrapper, under the hand-off budgets

# CELL_LIB is the kit's cells at the model's corner, for the driving cell; MODEL_LIB the
# model, WRAPPER its netlist, SDC the constraints and OUT the table
read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design hrc_wrapper
read_sdc $::env(SDC)

# Port groups
group_path -name samples -from [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}]
group_path -name ready -from [get_ports out_ready]
group_path -name stream -to [get_ports {out_valid out_chan[*] out_i[*] out_q[*]}]
group_path -name apb_inputs -from [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
group_path -name apb_outputs -to [get_ports {prdata[*] pready pslverr}]

set out [open $::env(OUT) w]
foreach side {max min} {
    foreach group {samples ready stream apb_inputs apb_outputs} {
        foreach end [find_timing_paths -path_delay $side -path_group $group -group_path_count 1] {
            puts $out [join [list $side $group [format %.6f [sta::time_sta_ui [$end slack]]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        }
    }
}
close $out
