# Functional ECO of hrc on the routed database

# DATABASE names the routed database in the flow's results, EDITS the cones that
# flow/eco_cones.py wrote, ECO_OUT the folder for the new database and its report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] 6_final.sdc
source $::env(EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set max_fanout 8
set report [open $out/eco_functional.txt w]

# Names as the edits give them; the database escapes the brackets of some
proc plain {name} {
    return [string map {"\\" ""} $name]
}

# New instances take the database's escaped form, as the netlist reader gave the old ones
proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# Nets that carry the same signal: the net and every net behind its buffers and behind
# pairs of inverters, as the repairs build the trees of widely shared nets
proc buffer_tree {net} {
    set found [list $net]
    set pending [list $net 0]
    set seen [dict create $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending member parity]
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_buf_*" $master]} {
                set output [[$inst findITerm X] getNet]
                set next $parity
            } elseif {[string match "sg13g2_inv_*" $master]} {
                set output [[$inst findITerm Y] getNet]
                set next [expr {1 - $parity}]
            } else {
                continue
            }
            if {$output eq "NULL" || [dict exists $seen $output]} continue
            dict set seen $output $next
            lappend pending $output $next
            if {$next == 0} { lappend found $output }
        }
    }
    return $found
}

proc net_anchor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    set points {}
    foreach iterm [$net getITerms] { lappend points [location [$iterm getInst]] }
    if {![llength $points]} { return {0 0} }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc nearest_with_room {nets point {limit ""}} {
    if {$limit eq ""} { set limit $::max_fanout }
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $limit} continue
        lassign [net_anchor $net] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Nets of the patched netlist that the copied cells drive
set new_nets {}
set driver_of {}
foreach entry $eco_cells {
    lassign $entry name master register pins
    foreach pin_ref $pins {
        lassign $pin_ref pin kind value
        if {$kind ne "new"} continue
        set mterm [[$db findMaster $master] findMTerm $pin]
        if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
            dict set driver_of $value $name
        }
    }
}

# The router follows every change from here on, and the fillers make room
remove_fillers
global_route -start_incremental

# New cells
set added {}
foreach entry $eco_cells {
    lassign $entry name master register pins clock
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { utl::error FLW 970 "no master $master for $name" }
    set inst [odb::dbInst_create $block $cell_master [escaped $name]]
    dict set added $name $inst
}
dict for {value name} $driver_of {
    dict set new_nets $value [odb::dbNet_create $block "eco_sat_net_[dict size $new_nets]"]
}

# Places from the old cells each new cell reads or feeds
# References to widely shared nets (clock, reset, scan enable, ties) are left out.
set anchors {}
foreach entry $eco_cells {
    lassign $entry name master register pins
    foreach pin_ref $pins {
        lassign $pin_ref pin kind value
        if {$kind eq "old" && [llength $value] <= 4} {
            foreach witness $value {
                dict lappend anchors $name [location [$block findInst [lindex $witness 0]]]
            }
        }
    }
}
foreach entry $eco_rewired {
    lassign $entry name pin ref
    lassign $ref kind value
    if {$kind eq "new" && [dict exists $driver_of $value]} {
        dict lappend anchors [dict get $driver_of $value] [location [$block findInst $name]]
    }
}
set neighbours {}
foreach entry $eco_cells {
    lassign $entry name master register pins
    foreach pin_ref $pins {
        lassign $pin_ref pin kind value
        if {$kind eq "new" && [dict exists $driver_of $value] && [dict get $driver_of $value] ne $name} {
            set other [dict get $driver_of $value]
            dict lappend neighbours $name $other
            dict lappend neighbours $other $name
        }
    }
}
set places {}
for {set pass 0} {$pass < 30} {incr pass} {
    set next {}
    dict for {name inst} $added {
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        if {[dict exists $neighbours $name]} {
            foreach other [dict get $neighbours $name] {
                if {[dict exists $places $other]} { lappend points [dict get $places $other] }
            }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
    set places $next
}
dict for {name inst} $added {
    if {![dict exists $places $name]} { utl::error FLW 971 "no place found for $name" }
}

# Connections
# A new load goes on the nearest net of its signal that has room under the fanout limit.
# Where every such net is full, it goes on the nearest, and the repair below buffers it.
set overloaded {}
set port_buffers {}
set touched {}
set ties 0
proc connect_ref {inst pin ref} {
    global block db new_nets touched ties places port_buffers
    lassign $ref kind value
    set point [dict get $places [plain [$inst getName]]]
    switch $kind {
        new {
            set net [dict get $new_nets $value]
        }
        port {
            # Logic reads a port only behind its input buffer; a port that 1.0 left unread
            # gets one at its pin
            set root [[$block findBTerm $value] getNet]
            set tree [lrange [buffer_tree $root] 1 end]
            if {![llength $tree]} {
                set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_sat_input_[llength [dict keys $::port_buffers]]"]
                set net [odb::dbNet_create $block "eco_sat_input_net_[llength [dict keys $::port_buffers]]"]
                [$buffer findITerm A] connect $root
                [$buffer findITerm X] connect $net
                dict set ::port_buffers [$buffer getName] $value
                set box [[lindex [[$block findBTerm $value] getBPins] 0] getBBox]
                dict set places [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict set touched [$root getName] $root
                set tree [list $net]
            }
            set net [nearest_with_room $tree $point]
            if {$net eq ""} {
                set net [nearest_with_room $tree $point 1000000]
                lappend ::overloaded [$net getName]
            }
        }
        old {
            set found {}
            foreach witness $value {
                lassign $witness name witness_pin
                set net [[[$block findInst $name] findITerm $witness_pin] getNet]
                if {$net eq "NULL"} { utl::error FLW 973 "$name/$witness_pin is open" }
                dict set found $net 1
            }
            set nets [dict keys $found]
            set net [nearest_with_room $nets $point]
            if {$net eq ""} {
                set wider {}
                foreach root $nets {
                    foreach member [buffer_tree $root] {
                        if {$member ni $wider} { lappend wider $member }
                    }
                }
                set net [nearest_with_room $wider $point]
            }
            if {$net eq ""} {
                set net [nearest_with_room $nets $point 1000000]
                lappend ::overloaded [$net getName]
            }
        }
        tie {
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_sat_tie_$ties"]
            incr ties
            set net [odb::dbNet_create $block "eco_sat_tie_net_$ties"]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            dict set places [$tie getName] $point
        }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
}

foreach entry $eco_cells {
    lassign $entry name master register pins
    set inst [dict get $added $name]
    foreach pin_ref $pins {
        lassign $pin_ref pin kind value
        if {$kind eq "new" && [dict exists $driver_of $value] && [dict get $driver_of $value] eq $name} {
            [$inst findITerm $pin] connect [dict get $new_nets $value]
        } else {
            connect_ref $inst $pin [lrange $pin_ref 1 end]
        }
    }
}

# Changed registers take their new next state; what then drives nothing is removed
set orphans {}
foreach entry $eco_rewired {
    lassign $entry name pin ref
    set inst [$block findInst $name]
    dict set places $name [location $inst]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend orphans $old_net
    dict set touched [$old_net getName] $old_net
    connect_ref $inst $pin $ref
}
set removed {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[load_count $net] > 0 || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    dict unset touched [$net getName]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK" || [string match "*lgcp*" [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} { lappend inputs $input }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend orphans $input
    }
}

# Scan chains
# New clk flops join the shortest chains at their scan-out end, the chain whose last flop is
# nearest first, so that the chains stay within one flop of each other. The ends lie past
# chain 0's lockup latch and on no synchronizer's first stage. New pclk flops go to the head
# of chain 0, ahead of its lockup latch, and as many clk flops leave the tail of chain 0 for
# the ends of the other chains.
# The end of a chain: the last net on the way to scan_out that carries the last flop's
# value and feeds nothing else of the path, with its load toward the port. A buffer whose
# output also has functional loads stops the walk, so that those loads keep their signal.
proc chain_end {chain} {
    global block
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set follower $bterm
    set kind port
    set net [$bterm getNet]
    set end ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {$end eq "" && ([load_count $net] > 1 || [[$inst getMaster] isSequential])} {
            set end [list $net $follower $kind]
        }
        if {[[$inst getMaster] isSequential]} { return [concat [lrange $end 0 1] [list $inst] [lindex $end 2]] }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} break
        if {$end eq ""} {
            set follower [lindex $inputs 0]
            set kind pin
        }
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 975 "no flop found ahead of scan_out\[$chain\]"
}

proc chain_head {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] ne "SCD"} { utl::error FLW 976 "scan_in\[$chain\] reaches [$inst getName] off its SCD" }
                return $iterm
            }
            set outputs [lmap pin [$inst getITerms] {
                if {![$pin isOutputSignal]} continue
                set pin
            }]
            if {[llength $outputs] == 1} { set next [[lindex $outputs 0] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    utl::error FLW 977 "no flop found behind scan_in\[$chain\]"
}

# The scan-out port buffers are dont_touch, which holds against a disconnect as well
proc move_follower {follower kind net} {
    set guarded ""
    if {$kind eq "pin" && [[$follower getInst] isDoNotTouch]} {
        set guarded [$follower getInst]
        $guarded setDoNotTouch 0
    }
    $follower disconnect
    $follower connect $net
    if {$guarded ne ""} { $guarded setDoNotTouch 1 }
}

proc scan_output {inst} {
    global block stitched
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_sat_scan_net_[llength $stitched]"]
        [$inst findITerm Q] connect $output
    }
    return $output
}

set stitched {}
set appended {}
set heads {}
foreach entry [lsort -index 0 $eco_cells] {
    lassign $entry name master register pins clock
    if {!$register} continue
    set inst [dict get $added $name]
    connect_ref $inst SCE {port scan_en}
    if {$clock eq "pclk"} {
        lappend heads $inst
    } elseif {$clock eq "clk"} {
        lappend appended $inst
    } else {
        utl::error FLW 978 "new flop $name is clocked from '$clock'"
    }
}

foreach inst $heads {
    set head [chain_head 0]
    set scan_net [$head getNet]
    set output [scan_output $inst]
    $head disconnect
    $head connect $output
    [$inst findITerm SCD] connect $scan_net
    dict set touched [$scan_net getName] $scan_net
    dict set touched [$output getName] $output
    lappend stitched "[plain [$inst getName]] at the head of chain 0"
}

foreach inst $heads {
    lassign [chain_end 0] last_net follower last kind
    if {[regexp {first_stage|second_stage} [$last getName]]} {
        utl::error FLW 979 "chain 0 ends on the synchronizer stage [$last getName]"
    }
    set scan_in [$last findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    move_follower $follower $kind $previous
    dict set touched [$previous getName] $previous
    dict set touched [$last_net getName] $last_net
    dict set places [plain [$last getName]] [location $last]
    lappend appended $last
    lappend stitched "[plain [$last getName]] leaves the tail of chain 0"
}

foreach inst $appended {
    set name [plain [$inst getName]]
    set point [dict get $places $name]
    set shortest [lindex [lsort -integer [dict values $eco_chains]] 0]
    set best ""
    set best_distance 0
    dict for {chain length} $eco_chains {
        if {$length != $shortest} continue
        lassign [location [lindex [chain_end $chain] 2]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $chain
            set best_distance $distance
        }
    }
    # The flop goes in just ahead of the chain's last flop, which keeps its place at scan_out
    # and with it the clock arrival that the port budgets count from. Behind a synchronizer's
    # second stage it goes at the end instead.
    lassign [chain_end $best] scan_net follower last kind
    set output [scan_output $inst]
    if {[string match "*second_stage*" [$last getName]]} {
        move_follower $follower $kind $output
        [$inst findITerm SCD] connect $scan_net
        lappend stitched "$name appended to chain $best after [plain [$last getName]]"
    } else {
        set scan_in [$last findITerm SCD]
        set scan_net [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect $output
        [$inst findITerm SCD] connect $scan_net
        lappend stitched "$name goes into chain $best ahead of its last flop [plain [$last getName]]"
    }
    dict set touched [$scan_net getName] $scan_net
    dict set touched [$output getName] $output
    dict incr eco_chains $best
}

# Placement of the new cells alone
dict for {name point} $places {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "NONE"} continue
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# Fanout, slew and capacitance of the ECO's nets
set masters {}
foreach inst [$block getInsts] { dict set masters [plain [$inst getName]] [[$inst getMaster] getName] }
set repaired {}
set resized {}
set undone {}
# The repair also acts on nets that the estimate alone finds wanting, which the routed 1.0
# layout met, so whatever it does away from the ECO's nets is taken back.
set related {}
foreach net [dict values $touched] { dict set related [$net getName] 1 }
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set related [$net getName] 1 }
    }
}
estimate_parasitics -placement
repair_design -verbose
set buffers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $masters $name]} {
        lappend buffers $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        set near 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $related [$net getName]]} { set near 1 }
        }
        if {$near} {
            lappend resized "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
            dict set places $name [location $inst]
        } else {
            $inst swapMaster [$db findMaster [dict get $masters $name]]
            lappend undone "resize of $name"
        }
    }
}
set growing 1
set kept {}
while {$growing} {
    set growing 0
    foreach inst $buffers {
        if {$inst in $kept} continue
        if {[dict exists $related [[[$inst findITerm A] getNet] getName]]} {
            lappend kept $inst
            dict set related [[[$inst findITerm X] getNet] getName] 1
            set growing 1
        }
    }
}
foreach inst $buffers {
    if {$inst in $kept} {
        lappend repaired "[plain [$inst getName]] [[$inst getMaster] getName]"
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    lappend undone "buffer [plain [$inst getName]]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Every cell of the start database but the resized ones keeps its place
set locked {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $masters $name] || [dict exists $added $name] || [string match "eco_sat_*" $name]} continue
    if {[lsearch -glob $resized "$name *"] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Touched nets lose their wires and are routed again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set changed [concat [dict keys $added] [lmap line $repaired {lindex $line 0}] [lmap line $resized {lindex $line 0}]]
for {set tie 0} {$tie < $ties} {incr tie} { lappend changed "eco_sat_tie_$tie" }
lappend changed {*}[dict keys $port_buffers]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
global_route -end_incremental
detailed_route -output_drc $out/6_functional_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route -output_drc $out/6_functional_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $out/6_functional_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report
set registers [llength [lsearch -all -index 2 $eco_cells 1]]
puts $report "[expr {[dict size $added] + $ties + [dict size $port_buffers]}] cells added: $registers registers,\
    [expr {[dict size $added] - $registers}] gates, $ties ties, [dict size $port_buffers] input buffers"
puts $report "[llength $eco_rewired] registers take a new next state"
puts $report "[llength $removed] cells removed"
puts $report "[llength $repaired] buffers added and [llength $resized] cells resized by the repair of the ECO's nets,\
    [llength $undone] changes elsewhere taken back"
puts $report "[dict size $touched] nets routed again"
foreach line $stitched { puts $report "scan $line" }
foreach net [lsort -unique $overloaded] { puts $report "full net $net" }
dict for {name inst} $added { puts $report "added $name [[$inst getMaster] getName]" }
dict for {name port} $port_buffers { puts $report "added $name sg13g2_buf_2 input buffer of $port" }
foreach line $removed { puts $report "removed $line" }
foreach line $repaired { puts $report "added $line" }
foreach line $resized { puts $report "resized $line" }
foreach line $undone { puts $report "taken back $line" }
close $report
write_db $out/6_functional.odb
