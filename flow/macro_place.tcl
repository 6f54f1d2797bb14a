# SRAM macros of hrc at the sites of outline.tcl, found by master and name

source $::env(HRC_OUTLINE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by role and lane
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    set name [$inst getName]
    if {[string match "*sideband*" $name]} {
        set role sideband
        set lane 0
    } elseif {[regexp {lane\D*(\d+)} $name -> lane]} {
        if {[string match "*coef*" $name]} {
            set role coefficient
        } elseif {[string match "*delay*" $name]} {
            set role delay
        } else {
            utl::error FLW 920 "macro $name is neither a coefficient nor a delay-line memory"
        }
    } else {
        utl::error FLW 921 "macro $name belongs to no lane and is not the sideband buffer"
    }
    if {[dict exists $found "$role $lane"]} {
        utl::error FLW 922 "two macros for $role of lane $lane"
    }
    dict set found "$role $lane" $inst
}

# Places
set boxes {}
dict for {key inst} $found {
    lassign $key role lane
    set site [outline::site $role $lane]
    if {$site eq ""} {
        utl::error FLW 923 "no site for the $role memory of lane $lane"
    }
    lassign $site x y orientation
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    utl::info FLW 924 "[$inst getName]: $role of lane $lane at $x $y $orientation"
}

# Keep-outs
# A halo keeps cells off each macro, and a gap narrower than a routing channel is closed
# whole, to the next macro or to the edge of the L, because cells there could not be
# reached by their wires.
set halo [expr {round($outline::halo * $dbu)}]
set channel [expr {round($outline::min_channel * $dbu)}]
set die_width [expr {round($outline::width * $dbu)}]
set die_height [expr {round($outline::height * $dbu)}]
set arm_width [expr {round($outline::arm_width * $dbu)}]
set arm_height [expr {round($outline::arm_height * $dbu)}]

set keep_outs {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]

    foreach other $boxes {
        if {$other eq $box} continue
        lassign $other u1 v1 u2 v2
        set low [expr {max($x1, $u1)}]
        set high [expr {min($x2, $u2)}]
        if {$low < $high && $v1 >= $y2 && $v1 - $y2 < $channel} {
            lappend keep_outs [list $low $y2 $high $v1]
        }
        set low [expr {max($y1, $v1)}]
        set high [expr {min($y2, $v2)}]
        if {$low < $high && $u1 >= $x2 && $u1 - $x2 < $channel} {
            lappend keep_outs [list $x2 $low $u1 $high]
        }
    }

    # Edges of the L: left, bottom, right of the lower arm, top of the notch floor,
    # right of the upper arm, top
    set right_edge [expr {$y1 >= $arm_height ? $arm_width : $die_width}]
    set top_edge [expr {$x1 >= $arm_width ? $arm_height : $die_height}]
    if {$x1 > 0 && $x1 < $channel} { lappend keep_outs [list 0 $y1 $x1 $y2] }
    if {$y1 > 0 && $y1 < $channel} { lappend keep_outs [list $x1 0 $x2 $y1] }
    if {$x2 < $right_edge && $right_edge - $x2 < $channel} { lappend keep_outs [list $x2 $y1 $right_edge $y2] }
    if {$y2 < $top_edge && $top_edge - $y2 < $channel} { lappend keep_outs [list $x1 $y2 $x2 $top_edge] }
}

foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, 0)}]
    set y1 [expr {max($y1, 0)}]
    set x2 [expr {min($x2, $die_width)}]
    set y2 [expr {min($y2, $die_height)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
# Channels
# The routing channel between two macros side by side carries the wires from the upper arm
# down to lanes 1 and 2. A soft blockage keeps the placer's cells out of it, over the height
# of both macros, so that its tracks stay free for those wires; repair buffers may still go
# there.
set channels 0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other u1 v1 u2 v2
        if {$u1 < $x2 || $u1 - $x2 < $channel || $u1 - $x2 >= 2 * $channel} continue
        if {$v1 >= $y2 || $y1 >= $v2} continue
        set blockage [odb::dbBlockage_create $block $x2 [expr {min($y1, $v1)}] $u1 [expr {max($y2, $v2)}]]
        $blockage setSoft
        incr channels
    }
}
utl::info FLW 925 "[dict size $found] macros placed, [llength $keep_outs] keep-outs, $channels channels"
