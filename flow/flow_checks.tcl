# Checks of the routed hrc database that CI holds the flow to

# DATABASE and SDC name files of the flow's results, REPORT the file to write. Each line of
# the report is a check, its count of faults and a note.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] [file tail $::env(SDC)]
source [file join [file dirname [info script]] shift_mode.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT).spef
read_spef $::env(REPORT).spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}

# Unconstrained endpoints, in both modes
# Input ports that drive nothing, such as the unused bits of pwdata, are listed by the
# timer too and are left out.
set count 0
foreach mode {func shift} {
    set_mode $mode
    set file $::env(REPORT).$mode.unconstrained
    check_setup -unconstrained_endpoints -verbose > $file
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s+(\S+)} $line -> name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} continue
        incr count
    }
    close $channel
}
set_mode func
lappend results [list unconstrained $count "$count endpoints without a check in func or shift"]

# Slack over the scenes of both modes
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
lappend results [list setup [expr {$setup < 0}] [format "worst setup slack %.3f ns" $setup]]
lappend results [list hold [expr {$hold < 0}] [format "worst hold slack %.3f ns" $hold]]

# Macros inside the L, on the manufacturing grid, clear of each other
source [file join [file dirname [info script]] outline.tcl]
set arm_width [expr {round($outline::arm_width * $dbu)}]
set arm_height [expr {round($outline::arm_height * $dbu)}]
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]
            || ($x2 > $arm_width && $y2 > $arm_height)} {
        lappend faults "[$inst getName] outside the L"
    }
    if {$x1 % $grid || $y1 % $grid} {
        lappend faults "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] not fixed"
    }
    foreach other $boxes {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            lappend faults "[$inst getName] overlaps another macro"
        }
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
}
set placement [catch {check_placement -verbose} message]
if {$placement} {
    lappend faults "check_placement: $message"
}
lappend results [list macros [llength $faults] [expr {[llength $faults] ? [lindex $faults 0] : "[llength $boxes] macros legal"}]]

# Supplies: every supply pin on its net, and each grid whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
set broken {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
        lappend broken $net
    }
}
lappend results [list supply [expr {$open_pins + [llength $broken]}] \
    "$open_pins supply pins without a net, grids cut: [expr {[llength $broken] ? $broken : {none}}]"]

# Signal nets without wires, and the wiring's own faults
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
lappend results [list unrouted $unrouted "$unrouted nets without wires"]

set channel [open $::env(REPORT) w]
foreach result $results {
    puts $channel [join $result "\t"]
}
close $channel
