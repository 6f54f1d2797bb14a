# Timing ECO of hrc on the routed database

# DATABASE names the routed database in the flow's results, ECO_OUT the folder for the
# new database and its reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] 6_final.sdc
source [file join [file dirname [info script]] shift_mode.tcl]

set out $::env(ECO_OUT)
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set scenes {slow fast shift_slow shift_fast}

# Parasitics of each corner
# The kit has one set of extraction rules. The slow scenes of both modes take its
# capacitance 12% higher and the fast ones 12% lower, as sign-off's corners do.
proc extract_corners {out name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$name.spef
    foreach {scale corner_scenes} {1.12 {slow shift_slow} 0.88 {fast shift_fast}} {
        set file $out/$name.$scale.spef
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/$name.spef > $file
        foreach scene $corner_scenes {
            read_spef -corner $scene $file
        }
        file delete $file
    }
}

proc worst_slacks {scenes} {
    set slacks {}
    foreach scene $scenes {
        dict set slacks $scene setup [sta::worst_slack -max -scene $scene]
        dict set slacks $scene hold [sta::worst_slack -min -scene $scene]
    }
    return $slacks
}

proc write_slacks {channel title slacks} {
    puts $channel $title
    dict for {scene figures} $slacks {
        puts $channel [format "  %-11s setup %7.3f ns   hold %7.3f ns" $scene \
            [dict get $figures setup] [dict get $figures hold]]
    }
}

proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

extract_corners $out before
set before [worst_slacks $scenes]
set report [open $out/eco_changes.txt w]
write_slacks $report "before the ECO, extracted at each corner" $before

# A clean layout is left as it was: nothing is written, and the flow takes the routed
# database unchanged. The repairs would otherwise still pad ends that meet hold narrowly.
set clean 1
dict for {scene figures} $before {
    if {[dict get $figures setup] < $setup_margin || [dict get $figures hold] < $hold_margin} { set clean 0 }
}
if {$clean} {
    puts $report "\nclean: setup met and hold at least $hold_margin ns in every scene, the routed database stands"
    close $report
    exit
}

# Repairs
# Setup first, then hold up to the clock tree stage's margin, which may not take setup
# slack below zero. The fillers make room for new cells.
# Buffers are not removed, so that every net that the repairs change meets an added or a
# resized cell.
set old [cell_masters $block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set new [cell_masters $block]

set added {}
set resized {}
dict for {name master} $new {
    if {![dict exists $old $name]} {
        lappend added $name
    } elseif {[dict get $old $name] ne $master} {
        lappend resized $name
    }
}
set removed {}
dict for {name master} $old {
    if {![dict exists $new $name]} { lappend removed $name }
}
puts $report "\n[llength $added] cells added, [llength $resized] resized, [llength $removed] removed"
foreach name $added { puts $report "added $name [dict get $new $name]" }
foreach name $resized { puts $report "resized $name [dict get $old $name] -> [dict get $new $name]" }
foreach name $removed { puts $report "removed $name [dict get $old $name]" }

if {[llength $added] + [llength $resized] + [llength $removed] == 0} {
    puts $report "\nno change: the routed database stands"
    close $report
    exit
}
if {[llength $removed]} {
    utl::error FLW 960 "the repairs removed [llength $removed] cells, whose nets this ECO does not route again"
}

# Placement of the new and resized cells alone
# Every other cell is locked while the legalizer runs, so that only their wiring changes.
set touched [concat $added $resized]
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $touched || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
}
detailed_placement
foreach inst $unlocked { $inst setPlacementStatus PLACED }

# Nets of the touched cells lose their wires and are routed again
set nets {}
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "[dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $out/6_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners $out after
write_slacks $report "\nafter the ECO, extracted at each corner" [worst_slacks $scenes]
close $report
write_db $out/6_1_fill.odb
