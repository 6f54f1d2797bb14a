# Clock skew and timing repair behind the built clock tree

# Port budgets count from the mean arrival of the tree, so the constraints are read again
# now that the tree exists. The macros then get their early taps and pclk its delay, and
# only then are setup and hold repaired, in the functional and the shift mode together.
set ::clock_tree_built 1
read_sdc $::env(HRC_SDC)
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] ready_bound.tcl]
estimate_parasitics -placement

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -from $ready_registers
detailed_placement
check_placement -verbose
