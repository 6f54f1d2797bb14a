# Macro clock taps and the pclk delay, once the clock trees stand

# The macros' read data is registered in their lane with almost no setup margin, so each
# macro is clocked about 0.3 ns before the mean of its lane's registers. A buffer beside
# the macro's clock pins is fed from the tree net whose arrival fits best.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead 0.3
set tap_cells {sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tap_delay 0.12

estimate_parasitics -placement

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Lane of a macro or register: g_lane[N], or the front end for the sideband buffer
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\]|u_front_end)} $name -> unit]} {
        return $unit
    }
    return ""
}

# Mean register arrival of each lane
set sums {}
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_sdf*" $master]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} continue
    set pin [get_pins "[$inst getName]/CLK"]
    dict incr counts $unit
    dict set sums $unit [expr {[dict exists $sums $unit] ? [dict get $sums $unit] : 0.0}]
    dict set sums $unit [expr {[dict get $sums $unit] + [clock_arrival $pin]}]
}

# Taps: nets of the ungated clk tree, from the trunk through buffers only
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lassign [$inst getLocation] x y
        set arrival [clock_arrival [get_pins "[$inst getName]/X"]]
        lappend taps [list $output $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        lappend queue $output
    }
}
utl::info FLW 950 "[llength $taps] nets of the ungated clk tree can feed a macro"

# Loads on a net, against the library's fanout limit of 8, which binds clock nets too
set ::max_fanout 8
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Taps within reach of a buffer and below the fanout limit, nearest the target first, by
# an estimate of the tap buffer and its input wire
proc rank_taps {taps target delay x y} {
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > 450.0 || [load_count $net] >= $::max_fanout} continue
        set estimate [expr {$arrival + $delay + 0.1e-3 * $distance}]
        lappend ranked [list $net $estimate [expr {abs($target - $estimate)}]]
    }
    return [lsort -real -index 2 $ranked]
}

# Macros
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set unit [unit_of $name]
    if {$unit eq "" || ![dict exists $counts $unit]} {
        utl::error FLW 951 "macro $name has no lane registers to be timed against"
    }
    set mean [expr {[dict get $sums $unit] / [dict get $counts $unit]}]
    set target [expr {$mean - $lead}]

    # Buffer just outside the halo on the macro's pin edge
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {[$pin_box xMin] / double($dbu)}]
    set pin_y [expr {[$pin_box yMin] / double($dbu)}]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer_y [expr {$pin_y < $middle ? $pin_y - 14.0 : $pin_y + 14.0}]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $tap_cells 0]] clk_macro_tap_$index]
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set pins_net [odb::dbNet_create $block clk_macro_tap_${index}_out]
    $pins_net setSigType CLOCK
    [$buffer findITerm X] connect $pins_net
    foreach pin $pins {
        $pin connect $pins_net
    }
    incr index

    # The nearest candidates are tried by timing, each with a buffer and, where that comes
    # too early, with slower cells, and the one that lands closest is kept.
    set best ""
    set best_error 1e9
    foreach candidate [lrange [rank_taps $taps $target $tap_delay $pin_x $buffer_y] 0 11] {
        set tap_net [lindex $candidate 0]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tap_net
        foreach cell $tap_cells {
            $buffer swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins "$name/A_CLK"]]
            if {abs($arrival - $target) < $best_error} {
                set best_error [expr {abs($arrival - $target)}]
                set best [list $tap_net $cell $arrival]
            }
            if {$arrival > $target} break
        }
        if {$best_error < 0.03} break
    }
    if {$best eq ""} {
        utl::error FLW 953 "no tap of the clk tree lies within reach of $name"
    }
    lassign $best tap_net cell arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    $buffer swapMaster [$db findMaster $cell]
    utl::info FLW 952 "$name: lane registers at [format %.3f $mean] ns, clock pins at [format %.3f $arrival] ns, from [$tap_net getName] through $cell"
}
global_connect

# pclk latency
# In scan shift clk and pclk are one tester clock, and the functional paths between the
# domains are timed. The pclk tree is short, so delay cells at its root bring its mean
# register arrival up to that of clk, and those paths meet hold without buffers of their
# own.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" [all_registers -clock $clock -edge_triggered]]
    foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set clk_mean [mean_arrival clk]
set pclk_port [$block findBTerm pclk]
set pin_box [[lindex [$pclk_port getBPins] 0] getBBox]
set pclk_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] 12.0]

# A stage that overshoots takes the next faster cell, and the last one may pass clk by
# up to a buffer's delay.
set delay_cells 0
while {$delay_cells < 12 && [mean_arrival pclk] < $clk_mean - 0.05} {
    set stage [sta::sta_to_db_inst [insert_buffer -net [[$pclk_port getNet] getName] \
        -buffer_cell sg13g2_dlygate4sd3_1 -location $pclk_location -buffer_name pclk_delay \
        -net_name pclk_delayed]]
    incr delay_cells
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
        estimate_parasitics -placement
        if {[mean_arrival pclk] < $clk_mean + 0.02} break
        $stage swapMaster [$db findMaster $cell]
    }
    set_dont_touch [list [$stage getName]]
    estimate_parasitics -placement
}
utl::info FLW 954 "pclk registers at [format %.3f [mean_arrival pclk]] ns after $delay_cells delay cells, clk registers at [format %.3f $clk_mean] ns"
