# Worst setup path between two groups of pins of a flow database, in the functional mode

# DATABASE and SDC name the database and its constraints in the flow's results, FROM,
# THROUGH and TO the pin patterns, and REPORT the file for the path.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) $::env(SDC)
if {[string match "3_*" $::env(DATABASE)]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set selection {}
foreach {name option} {FROM -from THROUGH -through TO -to} {
    if {![info exists ::env($name)]} continue
    set pins [get_pins $::env($name)]
    if {[llength $pins] == 0} { error "$name matches no pin" }
    lappend selection $option $pins
}
set paths [find_timing_paths {*}$selection -path_delay max]
if {[llength $paths] == 0} { error "no path" }
report_checks {*}$selection -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $::env(REPORT)
