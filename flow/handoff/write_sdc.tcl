# Self-contained constraints of one mode at one corner, from the final layout

# FINAL_DEF is the final layout, MODE_SDC the project's constraints of the mode, CORNERS
# the one corner, SPEF its parasitics and OUT the file to write
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF)
set corner $::env(CORNERS)
set source_sdc $::env(MODE_SDC)

# Constraints as sign-off reads them
# Sign-off reads them behind the clock tree and without the flow's SCAN_FREE.
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc $source_sdc

# Clock arrival at each reference register, rise edge, early and late
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "$clock has no register to take its mean arrival from"
    }
    set pin [lindex $words end]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [dict create pin [get_full_name $pin] min $early max $late]
}

# The project's constraints, run a second time to record each command with its line
# Object queries and the arrival helper come back as markers, so that the commands can
# be written back in their own words with the budgets turned into plain numbers.
set recorder [interp create]
set records {}
set objects {}

proc record_command {name line arguments} {
    lappend ::records [list $line $name $arguments]
    return ""
}

proc record_object {text} {
    set marker "@object[dict size $::objects]"
    dict set ::objects $marker $text
    return $marker
}

set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_load
    set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout group_path}
set object_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs
    all_clocks all_registers}

interp alias $recorder record_command {} record_command
interp alias $recorder record_object {} record_object
$recorder eval [list set source_sdc [file normalize $source_sdc]]
$recorder eval {
    set ::clock_tree_built 1
    unset -nocomplain ::env(SCAN_FREE)

    proc source_line {} {
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::source_sdc} {
                return [dict get $frame line]
            }
        }
        error "no line of $::source_sdc is running"
    }

    rename source original_source
    proc source {args} {
        set file [lindex $args end]
        if {[file tail $file] eq "sdc.tcl"} { return }
        if {[file normalize $file] ne $::source_sdc} { error "can't follow $file" }
        uplevel #0 [list original_source $file]
    }

    proc object_query {name args} {
        record_object "\[[string trim "$name [join [lmap word $args {list $word}]]"]\]"
    }

    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin @arrival:$clock] }
}
foreach name $sdc_commands {
    $recorder eval [list proc $name args "record_command $name \[source_line\] \$args"]
}
foreach name $object_commands {
    $recorder eval [list interp alias {} $name {} object_query $name]
}
$recorder eval [list source $source_sdc]

# Words of a recorded command as SDC text
proc sdc_words {words} {
    set text {}
    foreach word $words {
        if {[dict exists $::objects $word]} {
            lappend text [dict get $::objects $word]
        } elseif {[string match *@* $word]} {
            error "can't write '$word' as a plain value"
        } else {
            lappend text [list $word]
        }
    }
    return [join $text " "]
}

proc number {value} { return [format %.4f $value] }

# Port delays at the mean arrival
# The timer takes a reference register's late arrival for a -max delay and its early
# arrival for a -min delay, on inputs and outputs alike, with no reconvergence credit.
proc port_delay_lines {name arguments} {
    set sides {}
    set options {}
    set clock ""
    set reference ""
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -max - -min { lappend sides [string range $word 1 end] }
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            default { lappend positional $word }
        }
    }
    if {$reference eq ""} {
        return [list "$name [sdc_words $arguments]"]
    }
    set options [lrange $positional 0 end-2]
    lassign [lrange $positional end-1 end] budget target
    if {![llength $sides]} { set sides {max min} }
    set arrival [dict get $::arrivals [string range $reference [string length @arrival:] end]]

    set lines {}
    foreach side $sides {
        set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
        set value [number [expr {$budget + $sign * [dict get $arrival $side]}]]
        lappend lines "$name [sdc_words [list -clock $clock -$side {*}$options $value $target]]"
    }
    return $lines
}

# Comments wrapped at 90 characters
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [split [string trim $text]] {
        if {[string length "$line $word"] > 90} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return [join $lines \n]
}

# Comment blocks keep their words, less the sentences about the flow's own switches. A
# first line without a period is the block's label and stays as it is.
proc comment_block {block} {
    set block [lmap line $block { string trim $line }]
    set label {}
    if {![string match *. [lindex $block 0]]} {
        set label [list [lindex $block 0]]
        set block [lrange $block 1 end]
    }
    set text [join [lmap line $block { string trim [string range $line 1 end] }] " "]
    if {![string match *SCAN_FREE* $text]} {
        return [join [concat $label $block] \n]
    }
    set kept [lsearch -all -inline -not [regexp -all -inline {[^.]+\.} $text] *SCAN_FREE*]
    return [join [concat $label [list [comment [join $kept ""]]]] \n]
}

# Arrival of each clock that the constraints take the mean of
set arrivals {}
foreach record $records {
    foreach word [lindex $record 2] {
        if {[regexp {^@arrival:(.+)$} $word -> clock] && ![dict exists $arrivals $clock]} {
            dict set arrivals $clock [reference_arrival $clock]
        }
    }
}

# The file, line by line as the project's, with the commands as they ran
set by_line {}
foreach record $records {
    lassign $record line name arguments
    if {$name in {set_input_delay set_output_delay}} {
        foreach text [port_delay_lines $name $arguments] { dict lappend by_line $line $text }
    } else {
        dict lappend by_line $line "$name [sdc_words $arguments]"
    }
}

set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel
set out [open $::env(OUT) w]
puts $out "# Generated by make handoff from [file tail $source_sdc] and the final layout"
puts $out "[string trim [lindex $source_lines 0]] at the $corner corner, with plain port delays"
set block {}
set blank 0
set explained 0
for {set number 2} {$number <= [llength $source_lines]} {incr number} {
    set line [string trim [lindex $source_lines $number-1]]
    if {[string match "#*" $line]} {
        lappend block $line
        continue
    }
    if {[llength $block]} {
        puts $out [comment_block $block]
        set block {}
        set blank 0
    }
    if {[dict exists $by_line $number]} {
        puts $out [join [dict get $by_line $number] \n]
        set blank 0
    } elseif {[regexp {at_mean_arrival\s+(\S+)\]} $line -> clock]} {
        set arrival [dict get $arrivals $clock]
        puts $out [comment "$clock reaches [dict get $arrival pin], the register nearest its mean\
            arrival, at [number [dict get $arrival min]] ns early and [number [dict get $arrival max]] ns late."]
        if {!$explained} {
            puts $out [comment "Input delays add the late arrival to the -max budget and the early one to\
                the -min budget, and output delays take them off."]
            set explained 1
        }
        set blank 0
    } elseif {$line eq "" && !$blank} {
        puts $out ""
        set blank 1
    }
}
close $out
interp delete $recorder
