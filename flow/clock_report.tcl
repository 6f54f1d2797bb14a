# Clock skew of the macros and the reach of the registered ready, on a database behind the tree

# DATABASE and SDC name files of the flow's results, REPORT the file to write
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] [file tail $::env(SDC)]
set ::clock_tree_built 1
read_sdc $::env(HRC_SDC)
if {[regexp {^(5_[23]|5_route|6_)} [file tail $::env(DATABASE)]]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
} elseif {[string match "5_*" [file tail $::env(DATABASE)]]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "design: $::env(DATABASE)"

# Lane of a macro or register: g_lane[N], or the front end for the sideband buffer
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\]|u_front_end)} $name -> unit]} {
        return $unit
    }
    return ""
}

# Macro clock pins against the mean of their lane's registers
# Arrivals are those of the rising edge with derates, late at the slow corner and early
# at the fast one, counted from the clk pin.
set registers {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
            dict lappend registers $unit [get_pins "[$inst getName]/CLK"]
        }
    }
}
proc mean {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {$sum / [llength $pins]}]
}

puts $report "\nMacro clock pins against their lane's registers (ns)"
puts $report [format "%-42s %8s %8s %8s %8s %8s %8s" macro "lane" "macro" "lead" "lane" "macro" "lead"]
puts $report [format "%-42s %8s %8s %8s %8s %8s %8s" "" slow slow slow fast fast fast]
set leads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set pins [dict get $registers [unit_of $name]]
    set row [list [string map {\\ {}} $name]]
    foreach property {arrival_max_rise arrival_min_rise} {
        set lane [mean $pins $property]
        set macro [get_property [get_pins "$name/A_CLK"] $property]
        lappend row $lane $macro [expr {$lane - $macro}]
        if {$property eq "arrival_max_rise"} {
            lappend leads [expr {$lane - $macro}]
        }
    }
    puts $report [format "%-42s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $report [format "lead at the slow corner from %.3f to %.3f ns, target 0.3" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Tree latency and skew by clock
puts $report "\nRegister clock arrival by clock (ns)"
foreach clock {clk pclk} {
    set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" [all_registers -clock $clock -edge_triggered]]
    set pins [get_pins -of_objects $flops -filter "name == CLK"]
    foreach property {arrival_max_rise arrival_min_rise} {
        set values [lmap pin $pins {get_property $pin $property}]
        puts $report [format "%-5s %-17s mean %.3f, from %.3f to %.3f over %d registers" $clock $property \
            [mean $pins $property] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $pins]]
    }
}

# Registered ready to the clock-gate and macro enables
# The delay counts from the ready register's clock pin to the enable pin, so it holds
# the register's own clock-to-output, the buffer tree and the enable logic.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set enables [concat [get_pins -of_objects $gates -filter "name == GATE"] \
    [get_pins -of_objects $macros -filter "name == A_MEN || name == B_MEN"]]
puts $report "\nRegistered ready to the enables at the slow corner (ns), limit 3.0"
foreach ready [get_cells u_output.ready_*_q*] {
    set clock_pin [get_pins -of_objects $ready -filter "name == CLK"]
    set start [get_property $clock_pin arrival_max_rise]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach path_end [find_timing_paths -from $ready -to $enables -path_delay max -scenes slow \
            -group_path_count 1000 -endpoint_path_count 1] {
        set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
        incr count
        if {$delay > $worst} {
            set worst $delay
            set worst_pin [get_full_name [[$path_end vertex] pin]]
        }
    }
    puts $report [format "%-36s %4d enables, latest %.3f at %s" [get_full_name $ready] $count $worst $worst_pin]
}
close $report

# The checks behind those figures, by path group
set channel [open $::env(REPORT) a]
puts $channel "\nMacro read registers, setup at the slow corner"
close $channel
report_checks -from $macros -path_delay max -scenes slow -format end -group_path_count 3 >> $::env(REPORT)
set channel [open $::env(REPORT) a]
puts $channel "\nMacro inputs, hold at the fast corner"
close $channel
report_checks -to $macros -path_delay min -scenes fast -format end -group_path_count 3 >> $::env(REPORT)
set channel [open $::env(REPORT) a]
puts $channel "\nClock-gate enables, setup at the slow corner"
close $channel
report_checks -to [get_pins -of_objects $gates -filter "name == GATE"] -path_delay max -scenes slow \
    -format end -group_path_count 3 >> $::env(REPORT)
set channel [open $::env(REPORT) a]
puts $channel "\nMacro enables from the registered ready, setup at the slow corner"
close $channel
report_checks -from [get_cells u_output.ready_*_q*] \
    -to [get_pins -of_objects $macros -filter "name == A_MEN || name == B_MEN"] \
    -path_delay max -scenes slow -format end -group_path_count 3 >> $::env(REPORT)
