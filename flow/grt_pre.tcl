# Ahead of global routing and its repairs: the shift mode and the bound on the ready's reach
source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] ready_bound.tcl]
