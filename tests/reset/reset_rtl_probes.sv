// Probes on the stall, the ready copies and the valid flags of the RTL

bind hrc_output reset_probe #(
    .NAME  ("ready copies and stalls"),
    .WIDTH (7)
) probe_ready (
    .clk   (clk),
    .value ({ready_upper_q, ready_bottom_q, ready_corner_q, stall_upper, stall_bottom, stall_corner, pending})
);

bind hrc_input reset_probe #(
    .NAME  ("FIFO valid and level"),
    .WIDTH (7)
) probe_fifo (
    .clk   (clk),
    .value ({fifo_valid, push, pop_taken, fifo_level})
);

bind hrc_front_end reset_probe #(
    .NAME  ("front end stages"),
    .WIDTH (6)
) probe_front_end (
    .clk   (clk),
    .value ({pop, vector_full, filter_full, rotation_full, offer_full, replica_take})
);

bind hrc_control reset_probe #(
    .NAME  ("pass control"),
    .WIDTH (19)
) probe_control (
    .clk   (clk),
    .value ({offer_valid, start, pass_valid, replica_take, clearing, busy, pass_wait})
);

bind hrc_lane reset_probe #(
    .NAME  ("lane sequencer"),
    .WIDTH (11)
) probe_lane (
    .clk   (clk),
    .value ({pass_start, clearing_q, active, stage_valid, sum_valid, handoff_out_valid})
);

bind hrc_subtractor reset_probe #(
    .NAME  ("subtractor valids"),
    .WIDTH (8)
) probe_subtractor (
    .clk   (clk),
    .value ({sums_valid, pair_valid, total_valid, difference_valid, residual_valid})
);
