# Worst slack of every path group of the final layout under one set of constraints

# FINAL_DEF is the final layout, SDC the constraints, CORNERS the one corner, SPEF its
# parasitics and OUT the table. PROJECT_SDC=1 reads the project's own constraints as
# sign-off does; a self-contained file is read with neither the helper nor the flow's
# globals.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF)

unset -nocomplain ::env(SCAN_FREE)
if {$::env(PROJECT_SDC)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Path groups
# Every port is a group of its own, so that a changed delay on any one port shows.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    switch [get_property $port direction] {
        input { group_path -name "from $name" -from $port }
        output { group_path -name "to $name" -to $port }
    }
}
set macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
group_path -name macro_reads -from $macros
group_path -name macro_inputs -to $macros
group_path -name gate_enables -to [get_pins -of_objects $gates -filter "name == GATE"]

# Worst path of each group, setup and hold
set out [open $::env(OUT) w]
foreach side {max min} {
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
            puts $out [join [list $side $group [format %.6f [sta::time_sta_ui [$end slack]]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        }
    }
}
close $out
