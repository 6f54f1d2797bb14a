# Behind global routing and its repairs

# The bound on the ready's reach is taken back, and ports that lost their buffer in the
# repairs get one again, routed incrementally.
unset_path_exceptions -from [get_cells u_output.ready_*_q*]

global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental
