# L outline of hrc and the places derived from it, in microns

namespace eval outline {
    variable width 2395.0
    variable height 1710.0
    if {[info exists ::env(OUTLINE_WIDTH)]} { set width $::env(OUTLINE_WIDTH) }
    if {[info exists ::env(OUTLINE_HEIGHT)]} { set height $::env(OUTLINE_HEIGHT) }

    # Notch for the demodulator, to the nearest 5 um
    variable notch_width [expr {round(0.40 * $width / 5.0) * 5.0}]
    variable notch_height [expr {round(0.45 * $height / 5.0) * 5.0}]
    variable arm_width [expr {$width - $notch_width}]
    variable arm_height [expr {$height - $notch_height}]

    # Macro size and spacing
    # Each pair of macros side by side gets the gap that what passes between them needs.
    # Lane 0's pair sits on the top edge, and the sideband and lane 1 and 2 coefficient
    # macros on the bottom edge; their facing short edges carry no pins and no wire has to
    # pass between them, so two halos are enough. Lane 1 and 2's delay-line macros face the
    # middle of the lower arm, and the hand-off from lane 1 to lane 2 and the broadcasts
    # from the upper arm run down between them, so they keep a full routing channel. At
    # 40 um that slot was the most congested place of the global route.
    variable macro_width 702.83
    variable macro_height 136.97
    variable top_pair_gap 20.0
    variable band_pair_gap 120.0
    variable bottom_pair_gap 20.0
    variable sideband_gap 20.0

    # Keep-outs
    variable halo 10.0
    variable min_channel 80.0

    # Rows and sites
    # The core sits inside the die by whole sites and one whole row, since the floorplan
    # snaps the rows to multiples of their height from the die's origin. The outer rails,
    # centred on the row edges, then stay inside the die.
    variable row_height 3.78
    variable site_width 0.48
    variable core_margin_x 0.96
    variable core_margin_y 3.78

    # The rows end three sites short of the notch's inner edge, because the output pins
    # there would otherwise stand beside the rails' last via stacks, and the grid drops a
    # whole row's stacks for one conflict.
    variable notch_margin 1.44

    proc die_polygon {} {
        variable width
        variable height
        variable arm_width
        variable arm_height
        return [list 0 0 $width 0 $width $arm_height $arm_width $arm_height \
            $arm_width $height 0 $height]
    }

    proc core_polygon {} {
        variable width
        variable height
        variable arm_width
        variable arm_height
        variable core_margin_x
        variable core_margin_y
        variable notch_margin
        set right [expr {$width - $core_margin_x}]
        set top [expr {$height - $core_margin_y}]
        set inner_x [expr {$arm_width - $notch_margin}]
        set inner_y [expr {$arm_height - $core_margin_y}]
        return [list $core_margin_x $core_margin_y $right $core_margin_y $right $inner_y \
            $inner_x $inner_y $inner_x $top $core_margin_x $top]
    }

    proc area {} {
        variable width
        variable height
        variable notch_width
        variable notch_height
        return [expr {$width * $height - $notch_width * $notch_height}]
    }

    proc snap_down {value grid {offset 0}} {
        return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
    }

    proc snap_up {value grid {offset 0}} {
        return [expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}]
    }

    # Lower-left corner and orientation of each macro, by role and lane. R0 has the pins
    # on the bottom edge, MX on the top edge. Lanes 1 and 2 stand in the two left columns,
    # under lane 0, and lane 3 at the right edge, so that every lane is a column between
    # its coefficient macro and its delay line.
    # Lane 2's delay line reaches under the notch's edge, which leaves no way round its right
    # end into the corner. It stands one channel lower than the other delay lines, so that
    # the wires from the upper arm reach the corner's corridor above it.
    proc macro_sites {} {
        variable width
        variable height
        variable arm_height
        variable macro_width
        variable macro_height
        variable top_pair_gap
        variable band_pair_gap
        variable bottom_pair_gap
        variable sideband_gap
        variable min_channel
        variable row_height
        variable site_width
        variable core_margin_x
        variable core_margin_y

        set left_column $core_margin_x
        set top_column [snap_up [expr {$left_column + $macro_width + $top_pair_gap}] $site_width]
        set band_column [snap_up [expr {$left_column + $macro_width + $band_pair_gap}] $site_width]
        set bottom_column [snap_up [expr {$left_column + $macro_width + $bottom_pair_gap}] $site_width]
        set right_column [snap_down [expr {$width - $core_margin_x - $macro_width}] $site_width]
        set bottom_row $core_margin_y
        set top_row [snap_down [expr {$height - $core_margin_y - $macro_height}] $row_height $core_margin_y]
        set band_row [snap_down [expr {$arm_height - $core_margin_y - $macro_height}] $row_height $core_margin_y]
        set corner_row [snap_down [expr {$band_row - $min_channel}] $row_height $core_margin_y]
        set sideband_row [snap_up [expr {$arm_height + $sideband_gap}] $row_height $core_margin_y]

        return [list \
            coefficient 0 [list $left_column $top_row R0] \
            delay 0 [list $top_column $top_row R0] \
            sideband 0 [list $left_column $sideband_row MX] \
            delay 1 [list $left_column $band_row R0] \
            delay 2 [list $band_column $corner_row R0] \
            delay 3 [list $right_column $band_row R0] \
            coefficient 1 [list $left_column $bottom_row MX] \
            coefficient 2 [list $bottom_column $bottom_row MX] \
            coefficient 3 [list $right_column $bottom_row MX]]
    }

    proc site {role lane} {
        foreach {site_role site_lane place} [macro_sites] {
            if {$site_role eq $role && $site_lane == $lane} { return $place }
        }
        return ""
    }

    # Pin stretches along the edges: edge, start and end
    # The samples enter between the sideband buffer and lane 0's macros, and the stream
    # leaves from the lowest fifth of the notch's inner edge. The bottom edge is free only
    # below the corner, between lane 2's and lane 3's coefficient macros, so the clock,
    # APB and scan pins share that one stretch.
    proc pin_stretches {} {
        variable arm_height
        variable height
        variable macro_width
        variable macro_height
        variable halo

        set sample_start [expr {[lindex [site sideband 0] 1] + $macro_height + $halo}]
        set sample_end [expr {[lindex [site coefficient 0] 1] - $halo}]
        set stream_end [expr {$arm_height + 0.2 * ($height - $arm_height)}]
        set bottom_start [expr {[lindex [site coefficient 2] 0] + $macro_width + $halo}]
        set bottom_end [expr {[lindex [site coefficient 3] 0] - $halo}]

        return [list \
            sample [list left $sample_start $sample_end] \
            stream [list notch [expr {$arm_height + $halo}] $stream_end] \
            bottom [list bottom $bottom_start $bottom_end]]
    }

    # Regions as boxes. The corner is the lower arm's gap between lane 2's and lane 3's
    # delay-line macros, full height, the channel above lane 2's delay line, and the part
    # of the upper arm of the corridor's width beside the inner corner, one macro band high.
    proc corner_boxes {} {
        variable arm_width
        variable arm_height
        variable macro_width
        variable macro_height
        variable halo
        lassign [site delay 2] channel_left channel_floor
        set left [expr {$channel_left + $macro_width}]
        set right [lindex [site delay 3] 0]
        set channel_floor [expr {$channel_floor + $macro_height}]
        set upper_left [expr {$arm_width - ($right - $left)}]
        set upper_top [expr {$arm_height + $macro_height + 2 * $halo}]
        return [list [list $left 0 $right $arm_height] \
            [list $channel_left $channel_floor $left $arm_height] \
            [list $upper_left $arm_height $arm_width $upper_top]]
    }

    proc regions {} {
        variable width
        variable height
        variable arm_width
        variable arm_height
        lassign [corner_boxes] lower channel upper
        lassign $lower left - right
        lassign $channel channel_left channel_floor
        lassign $upper upper_left - - upper_top
        return [list \
            upper [list [list 0 $arm_height $upper_left $height] [list $upper_left $upper_top $arm_width $height]] \
            bottom [list [list 0 0 $left $channel_floor] [list 0 $channel_floor $channel_left $arm_height] \
                [list $right 0 $width $arm_height]] \
            corner [list $lower $channel $upper]]
    }

    # Corner above the lower arm's coefficient macros, which must stay free of macros
    proc corridor {} {
        variable macro_height
        lassign [corner_boxes] lower channel upper
        lassign $lower left bottom right top
        set floor [expr {[lindex [site coefficient 3] 1] + $macro_height}]
        return [list [list $left $floor $right $top] $channel $upper]
    }

    proc json_boxes {boxes} {
        return "\[[join [lmap box $boxes {string cat "\[" [join $box {, }] "\]"}] {, }]\]"
    }

    proc json {} {
        set fields {}
        foreach name {width height notch_width notch_height arm_width arm_height macro_width
                macro_height top_pair_gap band_pair_gap bottom_pair_gap halo min_channel} {
            variable $name
            lappend fields "\"$name\": [set $name]"
        }
        lappend fields "\"area\": [area]"
        lappend fields "\"polygon\": \[[join [die_polygon] {, }]\]"

        set items {}
        foreach {role lane place} [macro_sites] {
            lassign $place x y orientation
            lappend items "{\"role\": \"$role\", \"lane\": $lane, \"x\": $x, \"y\": $y, \"orientation\": \"$orientation\"}"
        }
        lappend fields "\"macros\": \[[join $items {, }]\]"

        set items {}
        foreach {name stretch} [pin_stretches] {
            lassign $stretch edge start end
            lappend items "\"$name\": {\"edge\": \"$edge\", \"start\": $start, \"end\": $end}"
        }
        lappend fields "\"stretches\": {[join $items {, }]}"

        set items {}
        foreach {name boxes} [regions] {
            lappend items "\"$name\": [json_boxes $boxes]"
        }
        lappend fields "\"regions\": {[join $items {, }]}"
        lappend fields "\"corridor\": [json_boxes [corridor]]"
        return "{[join $fields {, }]}"
    }
}

# As a script: die, core or json
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    switch [lindex $argv 0] {
        die { puts [outline::die_polygon] }
        core { puts [outline::core_polygon] }
        json { puts [outline::json] }
    }
}
