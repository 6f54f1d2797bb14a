# Synthesis of hrc or hrc4 with gatesyn: gatesyn tools/synth.tcl FILE_LIST OUT_DIR THREADS [TOP]

lassign $argv file_list out_dir threads top
if {$top eq ""} {
    set top hrc
}
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $threads

# Libraries, slow corner first since it sets the units
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# Wires from the technology, not from the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$macro.lef

# Registers as written
# The ready copies and the pipeline registers on both sides of each region border are
# equal in function, and the layout needs every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "+incdir+*" $line]} {
        lappend includes [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $channel

set include_args {}
foreach folder $includes {
    lappend include_args -include $folder
}
read_rtl -top $top {*}$include_args {*}$sources

# Constraints, with the scan controls free as in the layout
set ::env(SCAN_FREE) 1
read_sdc -read_dir /opt/signoff constraints/hrc_func.sdc

# Clock gates stay even where an enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt
