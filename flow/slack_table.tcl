# Endpoint slacks of a routed layout on given parasitics, for comparing two extractions

# FINAL_DEF is the layout, SPEF the parasitics of the one corner in CORNERS, SDC the
# constraints of one mode, COUNT the number of worst endpoints on each side, and OUT the
# table (side, slack in ns, endpoint).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF)
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $::env(COUNT) -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $paths] == 0} { error "no $side path" }
    foreach path $paths {
        puts $out [join [list $side [format %.6f [sta::time_sta_ui [$path slack]]] \
            [get_full_name [get_property $path endpoint]]] \t]
    }
}
close $out
