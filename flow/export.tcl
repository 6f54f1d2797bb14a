# A flow database as DEF, or as a Verilog netlist, for the open tools and the checks

read_db $::env(RESULTS_DIR)/$::env(DATABASE)
if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
}
if {[info exists ::env(VERILOG_OUT)]} {
    write_verilog $::env(VERILOG_OUT)
}
