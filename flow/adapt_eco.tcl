# Release 1.3: adapt resets to 0, by metal and via edits on the routed database of release 1.2

# DATABASE names the routed 1.2 database in the flow's results, ECO_OUT the folder for the
# new database and its report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] 6_final.sdc
source [file join [file dirname [info script]] shift_mode.tcl]

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set tie_limit 8
set report [open $out/eco_adapt.txt w]

proc plain {name} {
    return [string map {"\\" ""} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_kind {inst pattern} {
    return [string match $pattern [[$inst getMaster] getName]]
}

# A buffer or hold cell whose output reaches only scan data pins, through more of them
proc scan_only {inst} {
    if {![is_kind $inst "sg13g2_buf_*"] && ![is_kind $inst "sg13g2_dlygate*"]} { return 0 }
    set loads [input_loads [[$inst findITerm X] getNet]]
    if {![llength $loads]} { return 0 }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "SCD" && ![scan_only [$iterm getInst]]} { return 0 }
    }
    return 1
}

# Parasitics and slacks
# Both corners come from the kit's one set of extraction rules, with the capacitance 12%
# up for the slow scenes and 12% down for the fast ones, as the timing ECO and sign-off
# take them.
proc read_parasitics {out name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$name.spef
    foreach corner {slow fast} scale {1.12 0.88} {
        set scaled $out/$name.$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/$name.spef > $scaled
        read_spef -corner $corner $scaled
        read_spef -corner shift_$corner $scaled
        file delete $scaled
    }
}

set scenes {slow fast shift_slow shift_fast}

proc path_slack {scene kind pins} {
    set paths [find_timing_paths -through [lmap pin $pins {sta::find_pin $pin}] -path_delay $kind \
        -scenes $scene -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set worst {}
proc slack_table {title} {
    global report scenes watched worst
    puts $report $title
    foreach scene $scenes {
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts $report [format "  %-40s %-11s setup %7.3f   hold %7.3f" "worst path" $scene $setup $hold]
        dict set worst $title $scene [list $setup $hold]
    }
    foreach {name pins} $watched {
        foreach scene $scenes {
            set line [format "  %-40s %-11s" $name $scene]
            foreach kind {max min} label {setup hold} {
                set slack [path_slack $scene $kind $pins]
                append line [expr {$slack eq "" ? "   $label    none" : [format "   %s %7.3f" $label $slack]}]
            }
            puts $report $line
        }
    }
}

# The eight adapt registers
set flops {}
foreach inst [$block getInsts] {
    if {[string match "u_registers.g_channel?*.g_served.adapt_q*" [plain [$inst getName]]]} { lappend flops $inst }
}
set flops [lsort -command {apply {{a b} {string compare [plain [$a getName]] [plain [$b getName]]}}} $flops]
if {[llength $flops] != 8} { utl::error FLW 990 "[llength $flops] adapt registers found, 8 expected" }

# Each holds the inverted bit: Q feeds one inverter, whose output is adapt, and otherwise
# only scan data, directly or through hold cells.
set output_inverters {}
foreach flop $flops {
    set q_net [[$flop findITerm Q] getNet]
    set inverters {}
    foreach iterm [input_loads $q_net] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_kind $load "sg13g2_inv_*"]} {
            lappend inverters $load
            continue
        }
        set scan_path [expr {$pin eq "SCD" || [scan_only $load]}]
        if {!$scan_path} { utl::error FLW 991 "[plain [$flop getName]] Q also reaches [plain [$load getName]]/$pin" }
    }
    if {[llength $inverters] != 1} { utl::error FLW 992 "[plain [$flop getName]] Q feeds [llength $inverters] inverters" }
    lappend output_inverters [list $flop $q_net [lindex $inverters 0]]
}

# D comes from one inverter of the write data, directly or through buffers that feed
# only adapt registers
set input_inverter ""
foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [is_kind $driver "sg13g2_buf_*"]} {
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$driver eq "" || ![is_kind $driver "sg13g2_inv_*"]} {
        utl::error FLW 993 "no inverter ahead of [plain [$flop getName]] D"
    }
    if {$input_inverter ne "" && $driver ne $input_inverter} {
        utl::error FLW 994 "the adapt registers take D from more than one inverter"
    }
    set input_inverter $driver
}
set write_net [[$input_inverter findITerm A] getNet]
set inverted_net [[$input_inverter findITerm Y] getNet]
set pending [list $inverted_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[is_kind $load "sg13g2_buf_*"]} {
            lappend pending [[$load findITerm X] getNet]
        } elseif {$load ni $flops || [[$iterm getMTerm] getName] ne "D"} {
            utl::error FLW 995 "the inverted write data also reaches [plain [$load getName]]"
        }
    }
}

# Paths through the pins that change hands, watched before and after
set watched {}
foreach entry $output_inverters {
    lassign $entry flop q_net inverter
    set channel [regsub {.*g_channel\\?\[(\d+)\\?\].*} [$flop getName] {\1}]
    set moved [lmap iterm [input_loads [[$inverter findITerm Y] getNet]] {$iterm getName}]
    set scan [lmap iterm [input_loads $q_net] {
        if {[$iterm getInst] eq $inverter} continue
        $iterm getName
    }]
    dict set watched "adapt $channel to the read and select gates" $moved
    dict set watched "adapt $channel to scan data" $scan
}
dict set watched "write data to the adapt registers" [lmap flop $flops {[$flop findITerm D] getName}]

read_parasitics $out before
slack_table "before, release 1.2"

# Edits
# From here the router follows every change. No cell is created, destroyed or placed.
global_route -start_incremental
set touched {}
set orphans {}

foreach entry $output_inverters {
    lassign $entry flop q_net inverter
    set adapt_net [[$inverter findITerm Y] getNet]
    foreach iterm [input_loads $adapt_net] {
        $iterm disconnect
        $iterm connect $q_net
        puts $report "moved [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from [plain [$adapt_net getName]] to [plain [$q_net getName]]"
    }
    [$inverter findITerm A] disconnect
    lappend orphans $inverter
    dict set touched [$q_net getName] $q_net
    puts $report "removed net [plain [$adapt_net getName]]"
    odb::dbNet_destroy $adapt_net
}

foreach iterm [input_loads $inverted_net] {
    $iterm disconnect
    $iterm connect $write_net
    puts $report "moved [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from [plain [$inverted_net getName]] to [plain [$write_net getName]]"
}
[$input_inverter findITerm A] disconnect
lappend orphans $input_inverter
dict set touched [$write_net getName] $write_net
puts $report "removed net [plain [$inverted_net getName]]"
odb::dbNet_destroy $inverted_net

# Cells left without a use keep their place, with the input on the nearest spare tie that
# has a free slot and the output open
set ties {}
foreach inst [$block getInsts] {
    if {[string match "spare_c*_tie*" [$inst getName]]} { lappend ties $inst }
}
foreach orphan $orphans {
    lassign [centre $orphan] x y
    set best ""
    foreach tie $ties {
        set net [[$tie findITerm [expr {[is_kind $tie "*tiehi"] ? "L_HI" : "L_LO"}]] getNet]
        if {[llength [input_loads $net]] >= $tie_limit} continue
        lassign [centre $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $tie $net $distance] }
    }
    if {$best eq ""} { utl::error FLW 996 "no spare tie with a free slot for [plain [$orphan getName]]" }
    lassign $best tie net distance
    # Tie nets are dont_touch against the repairs, which also refuses a new branch
    $net setDoNotTouch 0
    [$orphan findITerm A] connect $net
    $net setDoNotTouch 1
    $orphan setDoNotTouch 1
    dict set touched [$net getName] $net
    puts $report [format "tied [plain [$orphan getName]]/A to [$tie getName], %.1f um" [expr {$distance / 1000.0}]]
}

# Routing of the changed nets alone
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/6_adapt_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![file exists $out/6_adapt_drc.rpt] || [file size $out/6_adapt_drc.rpt] > 0} { utl::error FLW 997 "the router left violations, see 6_adapt_drc.rpt" }
check_antennas -report_file $out/6_adapt_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 998 "[ant::antenna_violation_count] antenna violations, which only a diode could repair"
}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} { utl::error FLW 999 "[plain [$net getName]] is not routed" }
}

# Timing after the edits, which nothing here may repair
read_parasitics $out after
slack_table "after, release 1.3"
set missed {}
foreach scene $scenes {
    lassign [dict get $worst "after, release 1.3" $scene] setup hold
    if {$setup < 0 || $hold < $hold_margin} { lappend missed $scene }
}

puts $report "[llength $orphans] cells without a use tied, [dict size $touched] nets routed again"
close $report
if {[llength $missed]} { utl::error FLW 989 "setup or hold margin missed after the edits in: $missed" }
write_db $out/6_adapt.odb
