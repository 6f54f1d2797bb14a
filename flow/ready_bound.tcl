# Reach of the registered ready, bounded for the repairs

# Each ready copy must reach every clock-gate enable and macro enable of its region within
# 3.0 ns of its clock edge. The clock checks at those pins leave more, so the repairs would
# not buffer these nets. A bound of 2.9 ns, which leaves room for routing, is set for the
# repairs alone and taken back before the constraints are written.
set ready_registers [get_cells u_output.ready_*_q*]
set ready_enables [concat \
    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"] \
    [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *] \
        -filter "name == A_MEN || name == B_MEN"]]
set_max_delay 2.9 -ignore_clock_latency -from $ready_registers -to $ready_enables
