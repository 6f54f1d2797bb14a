# Spare clusters, placed with the design after detailed placement

# The planner chooses the clusters on the free sites of the detailed placement, and they
# go in locked, so that the clock tree, the repairs and the router work
# around them.
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set root [file normalize [file join [file dirname $::env(HRC_OUTLINE)] ..]]

write_def $results/3_5_spare_start.def
exec python3 $root/flow/spare_plan.py $results/3_5_spare_start.def --tcl $results/spares.tcl \
    --report $results/spares.txt >@ stdout 2>@ stderr
source $results/spares.tcl

# Cells
set added {}
foreach entry $spare_cells {
    lassign $entry name master_name x y orientation
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 990 "no master $master_name for $name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend added $inst
}

# Ties: each tie cell drives the inputs that the plan gave it
set tie_nets {}
foreach entry $spare_ties {
    set pins [lassign $entry name master_name]
    set tie [$block findInst $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    foreach pin_ref $pins {
        lassign $pin_ref load pin
        [[$block findInst $load] findITerm $pin] connect $net
    }
    lappend tie_nets $net
}
global_connect

# No repair may take a spare gate or a tie. Flops and clock gates stay free, because the
# tree builder stops on a dont_touch register.
foreach inst $added {
    if {![string match {sg13g2_s[dl]*} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }

set open_inputs 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { incr open_inputs }
    }
}
if {$open_inputs} { utl::error FLW 991 "$open_inputs spare inputs are not tied" }
check_placement -verbose
utl::info FLW 992 "[llength $added] spare cells placed, [llength $tie_nets] tie nets"
