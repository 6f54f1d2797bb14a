# Twelve scan chains of hrc, stitched by place after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 12

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp_*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Net behind an input port and its port buffer, if it has one
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Place along a Hilbert curve on a 1024 by 1024 grid over the die
proc hilbert_index {x y} {
    set index 0
    for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set cell_x [expr {([$die xMax] - [$die xMin]) / 1024.0 + 1}]
set cell_y [expr {([$die yMax] - [$die yMin]) / 1024.0 + 1}]

# Synchronizer pairs
# The second stage follows its first stage directly in the chain, so that the first stage
# feeds nothing but its own second stage and never ends a chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set seconds {}
dict for {name inst} $flops {
    if {[string first first_stage $name] < 0} continue
    set second [string map {first_stage second_stage} $name]
    if {![dict exists $flops $second]} {
        utl::error FLW 930 "synchronizer stage $name has no second stage $second"
    }
    dict set seconds $name [dict get $flops $second]
}
set followers [dict values $seconds]

# Order by clock domain, then along the curve
set units {clk {} pclk {}}
dict for {name inst} $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $seconds $name]} {
        lappend members [dict get $seconds $name]
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk pclk}} {
        utl::error FLW 931 "flop $name is clocked from '$source', not from clk or pclk"
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index [expr {int(($x - [$die xMin]) / $cell_x)}] [expr {int(($y - [$die yMin]) / $cell_y)}]]
    dict lappend units $source [list $key $members]
}

set pclk_flops {}
foreach unit [lsort -integer -index 0 [dict get $units pclk]] {
    lappend pclk_flops {*}[lindex $unit 1]
}
set sequence $pclk_flops
foreach unit [lsort -integer -index 0 [dict get $units clk]] {
    lappend sequence {*}[lindex $unit 1]
}
set total [llength $sequence]

# Chain ends
# Chains differ by one flop at most. Where a cut would part a synchronizer pair, the
# nearest single flop before the pair moves over the cut instead.
set ends {}
for {set chain 1} {$chain <= $chain_count} {incr chain} {
    set end [expr {($total * $chain) / $chain_count}]
    if {$chain < $chain_count && [string first first_stage [[lindex $sequence $end-1] getName]] >= 0} {
        set single [expr {$end - 2}]
        while {$single >= 0 && [regexp {first_stage|second_stage} [[lindex $sequence $single] getName]]} {
            incr single -1
        }
        set moved [lindex $sequence $single]
        set sequence [linsert [lreplace $sequence $single $single] $end $moved]
    }
    lappend ends $end
}
if {[llength $pclk_flops] >= [lindex $ends 0]} {
    utl::error FLW 932 "[llength $pclk_flops] pclk flops do not fit in chain 0"
}

# Lockup latch
# Chain 0 shifts from the pclk flops into core flops. The latch holds the last pclk bit
# through the high phase of pclk, so skew between the two trees cannot race the shift.
set last_pclk [lindex $pclk_flops end]
set first_clk [lindex $sequence [llength $pclk_flops]]
set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set reset_net [odb::dbNet_create $block scan_lockup_reset_b]
set latch_net [odb::dbNet_create $block scan_lockup_q]
[$tie findITerm L_HI] connect $reset_net
[$latch findITerm RESET_B] connect $reset_net
[$latch findITerm GATE_N] connect [[$last_pclk findITerm CLK] getNet]
[$latch findITerm D] connect [[$last_pclk findITerm Q] getNet]
[$latch findITerm Q] connect $latch_net
lassign [$last_pclk getLocation] x y
foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitching
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [lindex $ends $chain]
    set members [lrange $sequence $start [expr {$end - 1}]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        if {$inst eq $first_clk} {
            set previous $latch_net
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $record "$chain [$inst getName]"
    }

    # The last flop takes scan_out over from its tie cell, behind the port buffer if any
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[[$port getNet] getFirstOutput] getInst]
    if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_cell [[[$input getNet] getFirstOutput] getInst]
        $input disconnect
        $input connect $previous
    } else {
        set tie_cell $driver
        $port disconnect
        $port connect $previous
    }
    if {[string match "sg13g2_tie*" [[$tie_cell getMaster] getName]]} {
        set tie_net [[$tie_cell getFirstOutput] getNet]
        if {[$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
            odb::dbInst_destroy $tie_cell
            odb::dbNet_destroy $tie_net
        }
    }

    utl::info FLW 933 "scan chain $chain: [llength $members] flops"
    set start $end
}
close $record
utl::info FLW 934 "[llength $pclk_flops] pclk flops open chain 0 ahead of the lockup latch"
