# L outline of hrc4 and the places derived from it, in microns

# The L, its rows and the output procedures are hrc's, at hrc4's own size. What follows
# replaces the places of hrc's nine macros with those of two lanes and the sideband buffer.
if {![info exists ::env(OUTLINE_WIDTH)]} { set ::env(OUTLINE_WIDTH) 1805.0 }
if {![info exists ::env(OUTLINE_HEIGHT)]} { set ::env(OUTLINE_HEIGHT) 1290.0 }
source [file join [file dirname [file normalize [info script]]] .. flow outline.tcl]

namespace eval outline {
    # Lane 0's delay line stands this far above lane 1's, in the upper arm, so that lane 0
    # gets a column taller than the bottom arm. In the bottom arm's 404 um of rows a lane
    # fills its column to about 70%.
    variable delay_rise 110.0

    # Lane columns
    # Both lanes stand as columns between a coefficient macro on the bottom edge and a
    # delay line above. The corridor between the two columns is the gap of both pairs.
    proc columns {} {
        variable width
        variable macro_width
        variable site_width
        variable core_margin_x
        set left $core_margin_x
        set right [snap_down [expr {$width - $core_margin_x - $macro_width}] $site_width]
        return [list $left $right]
    }

    variable top_pair_gap 0.0
    variable band_pair_gap [expr {[lindex [columns] 1] - [lindex [columns] 0] - $macro_width}]
    variable bottom_pair_gap $band_pair_gap

    # Lower-left corner and orientation of each macro, by role and lane. R0 has the pins
    # on the bottom edge, MX on the top edge. The sideband buffer stands on the upper arm's
    # top edge against the notch, over the corner, with its pins down toward the subtractor.
    proc macro_sites {} {
        variable height
        variable arm_width
        variable arm_height
        variable macro_width
        variable macro_height
        variable delay_rise
        variable notch_margin
        variable row_height
        variable site_width
        variable core_margin_y

        lassign [columns] left_column right_column
        set bottom_row $core_margin_y
        set band_row [snap_down [expr {$arm_height - $core_margin_y - $macro_height}] $row_height $core_margin_y]
        set raised_row [snap_down [expr {$band_row + $delay_rise}] $row_height $core_margin_y]
        set top_row [snap_down [expr {$height - $core_margin_y - $macro_height}] $row_height $core_margin_y]
        set sideband_column [snap_down [expr {$arm_width - $notch_margin - $macro_width}] $site_width]

        return [list \
            coefficient 0 [list $left_column $bottom_row MX] \
            delay 0 [list $left_column $raised_row R0] \
            coefficient 1 [list $right_column $bottom_row MX] \
            delay 1 [list $right_column $band_row R0] \
            sideband 0 [list $sideband_column $top_row R0]]
    }

    # Pin stretches: the samples along the upper arm's left edge above lane 0's delay line,
    # the stream from the lowest fifth of the notch's inner edge, and the clock, APB and scan
    # pins on the bottom edge of the corridor
    proc pin_stretches {} {
        variable arm_height
        variable height
        variable macro_width
        variable macro_height
        variable halo

        set sample_start [expr {[lindex [site delay 0] 1] + $macro_height + $halo}]
        set stream_end [expr {$arm_height + 0.2 * ($height - $arm_height)}]
        set bottom_start [expr {[lindex [site coefficient 0] 0] + $macro_width + $halo}]
        set bottom_end [expr {[lindex [site coefficient 1] 0] - $halo}]

        return [list \
            sample [list left $sample_start [expr {$height - $halo}]] \
            stream [list notch [expr {$arm_height + $halo}] $stream_end] \
            bottom [list bottom $bottom_start $bottom_end]]
    }

    # The corner: the corridor between the lane columns, full height of the bottom arm,
    # and above it the part of the upper arm right of lane 0's delay line and under the
    # sideband buffer
    proc corner_boxes {} {
        variable arm_width
        variable arm_height
        variable macro_width
        lassign [columns] left_column right_column
        set corridor_left [expr {$left_column + $macro_width}]
        return [list [list $corridor_left 0 $right_column $arm_height] \
            [list $corridor_left $arm_height $arm_width [lindex [site sideband 0] 1]]]
    }

    proc regions {} {
        variable width
        variable height
        variable arm_width
        variable arm_height
        variable macro_height
        lassign [corner_boxes] corridor upper_corner
        lassign $corridor corridor_left - corridor_right
        set delay_top [expr {[lindex [site delay 0] 1] + $macro_height}]
        set corner_top [lindex $upper_corner 3]
        return [list \
            upper [list [list 0 $delay_top $corridor_left $height] [list $corridor_left $corner_top $arm_width $height]] \
            bottom [list [list 0 0 $corridor_left $delay_top] [list $corridor_right 0 $width $arm_height]] \
            corner [list $corridor $upper_corner]]
    }

    # Corner boxes that must stay free of macros, the upper one short of the sideband's halo
    proc corridor {} {
        variable halo
        lassign [corner_boxes] corridor upper_corner
        lassign $upper_corner x1 y1 x2 y2
        return [list $corridor [list $x1 $y1 $x2 [expr {$y2 - $halo}]]]
    }
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    switch [lindex $argv 0] {
        die { puts [outline::die_polygon] }
        core { puts [outline::core_polygon] }
        json { puts [outline::json] }
    }
}
