# Timing of an hrc database by mode, corner and path group

# DATABASE and SDC name files of the flow's results, REPORT the file to write
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] [file tail $::env(SDC)]
set stage [string index [file tail $::env(DATABASE)] 0]

# Modes and parasitics
# Behind the clock tree the shift mode is timed too, and a routed layout is extracted.
if {$stage >= 4} {
    source [file join [file dirname [info script]] shift_mode.tcl]
    set scenes {slow fast shift_slow shift_fast}
} else {
    set scenes {slow fast}
}
if {[regexp {^(5_[23]|5_route|6_)} [file tail $::env(DATABASE)]]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
} elseif {$stage >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Path groups by what the paths start and end on
set macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macro_reads -from $macros
group_path -name macro_inputs -to $macros
group_path -name gate_enables -to [get_pins -of_objects $gates -filter "name == GATE"]

# Summary over all scenes, then the worst endpoint of each group by scene
set report [open $::env(REPORT) w]
puts $report "design: $::env(DATABASE)"
puts $report "worst setup slack (ns): [format %.3f [sta::worst_slack -max]]"
puts $report "total negative setup slack (ns): [format %.3f [sta::total_negative_slack -max]]"
puts $report "worst hold slack (ns): [format %.3f [sta::worst_slack -min]]"
puts $report "total negative hold slack (ns): [format %.3f [sta::total_negative_slack -min]]"
close $report
foreach scene $scenes {
    foreach delay {max min} {
        set channel [open $::env(REPORT) a]
        puts $channel "\n== $scene $delay"
        close $channel
        report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 >> $::env(REPORT)
    }
}

# The worst setup path of each group in full, at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
