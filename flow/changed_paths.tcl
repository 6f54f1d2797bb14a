# Slacks of the paths that release 1.3 changes, on sign-off's own parasitics

# The paths start or end at the eight adapt registers: from each register's Q to the gates
# that read adapt (the read data and the channel's select logic) and to the next scan data
# pin, and from the write data to its D. The same paths are timed on the 1.2 layout, where
# an inverter stands after Q and before D, and on the 1.3 layout, where they are gone.
#
# FINAL_DEF is the final layout, SDC the project's constraints of one mode, CORNERS the one
# corner, SPEF the parasitics that sign-off extracted for that corner, LAYOUT and MODE the
# names written into each row, and OUT the table. Fewer than eight registers stop the
# session with an error; flow/changed_paths_table.py fails a table that lacks a group.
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

set registers {}
foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^u_registers\.g_channel\[(\d+)\]\.g_served\.adapt_q} $name -> channel]} {
        dict lappend registers $channel $cell
    }
}
if {[dict size $registers] != 8} {
    error "adapt registers found in [dict size $registers] channels, 8 expected"
}

proc row {out side group channel path} {
    puts $out [join [list $::env(LAYOUT) $::env(MODE) $::env(CORNERS) $side $group $channel \
        [format %.6f [sta::time_sta_ui [$path slack]]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}

set out [open $::env(OUT) w]
foreach channel [lsort -integer [dict keys $registers]] {
    set cell [dict get $registers $channel]
    if {[llength $cell] != 1} { error "channel $channel has [llength $cell] adapt registers" }
    foreach side {max min} {
        # Worst path to each endpoint out of the register, split by the endpoint's pin
        set worst [dict create]
        foreach path [find_timing_paths -from $cell -path_delay $side -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_full_name [get_property $path endpoint]]
            set group [expr {[string match */SCD $pin] ? "scan_data" : "read_and_select"}]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack $path]
            }
        }
        dict for {group entry} $worst { row $out $side $group $channel [lindex $entry 1] }
        foreach path [find_timing_paths -to [get_pins -of_objects $cell -filter "name == D"] \
                          -path_delay $side -group_path_count 1] {
            row $out $side write_data $channel $path
        }
    }
}
close $out
