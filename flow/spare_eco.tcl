# Spare cells of release 1.2 on the routed database of release 1.1

# DATABASE names the routed database in the flow's results, SPARES the plan that
# flow/spare_plan.py wrote, ECO_OUT the folder for the new database and its report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] 6_final.sdc
source $::env(SPARES)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set report [open $out/eco_spare.txt w]

# Fillers by row and 10 um bin, to find those under each spare
set bin 10000
set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    for {set slot [expr {[$box xMin] / $bin}]} {$slot <= ([$box xMax] - 1) / $bin} {incr slot} {
        dict lappend fillers "[$box yMin] $slot" [$inst getName]
    }
}

# Every start cell but the fillers is locked while the spares go in
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

global_route -start_incremental

# Fillers out from under the spares, and the spares in
set removed 0
set added {}
foreach entry $spare_cells {
    lassign $entry name master_name x y orientation
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 980 "no master $master_name for $name" }
    set right [expr {$x + [$master getWidth]}]
    for {set slot [expr {$x / $bin}]} {$slot <= ($right - 1) / $bin} {incr slot} {
        if {![dict exists $fillers "$y $slot"]} continue
        foreach filler_name [dict get $fillers "$y $slot"] {
            set filler [$block findInst $filler_name]
            if {$filler eq "NULL"} continue
            set box [$filler getBBox]
            if {[$box xMax] > $x && [$box xMin] < $right} {
                odb::dbInst_destroy $filler
                incr removed
            }
        }
    }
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

# No repair may take a spare or its tie from here on
foreach inst $added { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# Every spare input must be on a tie net and no other cell may overlap a spare
set open_inputs 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { incr open_inputs }
    }
}
if {$open_inputs} { utl::error FLW 981 "$open_inputs spare inputs are not tied" }
check_placement -verbose

# Only the tie nets are new, and the router takes them incrementally
global_route -end_incremental
detailed_route -output_drc $out/6_spare_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route -output_drc $out/6_spare_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $out/6_spare_antennas.log

foreach inst $locked { $inst setPlacementStatus PLACED }

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report
set kinds {}
foreach inst $added { dict incr kinds [[$inst getMaster] getName] }
puts $report "[llength $added] cells added, [llength $tie_nets] tie nets, $removed fillers removed"
dict for {master count} [lsort -stride 2 $kinds] { puts $report "kind $master $count" }
foreach inst $added { puts $report "added [$inst getName] [[$inst getMaster] getName]" }
close $report
write_db $out/6_spare.odb
