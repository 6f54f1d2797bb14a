// Probes on every clock gate and macro, for the RTL and for gate netlists

bind sg13g2_slgcp_1 reset_probe #(
    .NAME ("clock gate enable")
) probe_gate (
    .clk   (CLK),
    .value (GATE)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist reset_probe #(
    .NAME  ("macro enables"),
    .WIDTH (6)
) probe_macro (
    .clk   (A_CLK),
    .value ({A_MEN, A_WEN, A_REN, B_MEN, B_WEN, B_REN})
);
