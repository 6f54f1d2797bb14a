# Pins in the order of the pin order file, along the stretches of the outline

source $::env(HRC_OUTLINE)

set pin_order $::env(HRC_PIN_ORDER)
set stretches [outline::pin_stretches]

# Bus notation to single bits
proc expand_pins {words} {
    set pins {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$base\[$bit\]"
            }
        } else {
            lappend pins $word
        }
    }
    return $pins
}

# Each pin lies inside the die and touches its edge. The layout tool's own move to the
# edge goes by the bounding box and would put the notch pins out in the notch. The router
# holds the notch itself as an obstruction, so a notch pin keeps Metal3's spacing of 0.24 um
# from that edge.
set pin_length 0.72
set pin_width 0.2
set inset [expr {$pin_length / 2}]
set notch_inset [expr {$inset + 0.24}]

set channel [open $pin_order]
set lines [split [read $channel] \n]
close $channel

# Pins of each stretch, in order over all its lines
set order {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue

    set name [lindex $line 0]
    if {![dict exists $stretches $name]} {
        utl::error FLW 901 "pin_order.cfg names stretch $name, which outline.tcl lacks"
    }
    dict lappend order $name {*}[expand_pins [lrange $line 1 end]]
}

set placed {}
dict for {name pins} $order {
    lassign [dict get $stretches $name] edge start end
    set step [expr {($end - $start) / [llength $pins]}]

    set index 0
    foreach pin $pins {
        if {[llength [get_ports -quiet $pin]] == 0} {
            utl::error FLW 902 "pin_order.cfg names $pin, which the design lacks"
        }
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            left {
                set location [list $inset [outline::snap_down $along 0.42]]
                set layer Metal3
                set size [list $pin_length $pin_width]
            }
            notch {
                set location [list [expr {$outline::arm_width - $notch_inset}] [outline::snap_down $along 0.42]]
                set layer Metal3
                set size [list $pin_length $pin_width]
            }
            bottom {
                set location [list [outline::snap_down $along 0.48] $inset]
                set layer Metal2
                set size [list $pin_width $pin_length]
            }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        lappend placed $pin
        incr index
    }
}

# Every port has its place in the order
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        utl::error FLW 903 "port [get_full_name $port] has no place in pin_order.cfg"
    }
}
