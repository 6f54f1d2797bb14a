# Timing of a placed or routed hrc database by path group, at the slow corner

# DATABASE and SDC name files of the flow's results, REPORT the file to write
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] [file tail $::env(SDC)]

if {[info exists ::env(GLOBAL_ROUTED)] && $::env(GLOBAL_ROUTED)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Groups by what the paths start and end on
set macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
if {[llength $macros]} {
    group_path -name macro_reads -from $macros
    group_path -name macro_inputs -to $macros
}
if {[llength $gates]} {
    group_path -name gate_enables -to [get_pins -of_objects $gates -filter "name == GATE"]
}

set report [open $::env(REPORT) w]
puts $report "design: $::env(DATABASE)"
puts $report "worst setup slack (ns): [format %.3f [sta::worst_slack -max]]"
puts $report "total negative setup slack (ns): [format %.3f [sta::total_negative_slack -max]]"
puts $report "worst hold slack (ns): [format %.3f [sta::worst_slack -min]]"
close $report

report_checks -path_delay max -group_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_wns >> $::env(REPORT)
