// Host-regeneration canceller for 2*LANES hybrid FM IBOC channels

module hrc #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [2:0]  in_chan,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [2:0]  out_chan,
    output logic [15:0] out_i,
    output logic [15:0] out_q,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    // Resets
    logic        core_rst_n;
    logic        apb_rst_n;
    logic        core_ready_pclk;

    // Stall, one registered copy per region
    logic        stall_upper;
    logic        stall_bottom;
    logic        stall_corner;

    // Input FIFO and front end
    logic        clearing;
    logic [7:0]  clear_address;
    logic        pop;
    logic        fifo_valid;
    logic [2:0]  fifo_chan;
    logic [15:0] fifo_i;
    logic [15:0] fifo_q;
    logic [3:0]  fifo_level;
    logic        drop_overflow;
    logic        drop_clearing;
    logic        drop_unserved;
    logic        replica_valid;
    logic [2:0]  replica_chan;
    logic [15:0] replica_i;
    logic [15:0] replica_q;
    logic [15:0] delayed_i;
    logic [15:0] delayed_q;
    logic        replica_take;

    // Pass word
    logic        pass_valid;
    logic [2:0]  pass_chan;
    logic [5:0]  pass_index;
    logic [31:0] pass_error;
    logic [3:0]  pass_step;
    logic        pass_adapt;
    logic        pass_freeze;
    logic [31:0] pass_replica;

    // Subtractor
    logic        launch;
    logic [2:0]  launch_chan;
    logic [31:0] launch_delayed;
    logic [2:0]  error_chan;
    logic [31:0] error;
    logic        residual_valid;
    logic [2:0]  residual_chan;
    logic [15:0] residual_i;
    logic [15:0] residual_q;
    logic        residual_saturated;

    // Lanes
    logic [LANES-1:0]    lane_valid;
    logic [LANES*38-1:0] lane_sum_i;
    logic [LANES*38-1:0] lane_sum_q;
    logic [LANES:0]      handoff_valid;
    logic [LANES*3+2:0]  handoff_chan;
    logic [LANES*6+5:0]  handoff_index;
    logic [LANES*32+31:0] handoff_replica;

    // Registers
    logic        reg_request;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic [31:0] step;
    logic [7:0]  adapt;
    logic [7:0]  freeze;

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    hrc_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    hrc_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .scan_mode   (scan_mode),
        .rst_n       (apb_rst_n)
    );

    hrc_reset_sync u_core_ready_sync (
        .clk         (pclk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_ready_pclk)
    );

    // Upper arm: input, front end
    hrc_input #(
        .LANES (LANES)
    ) u_input (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_chan       (in_chan),
        .in_i          (in_i),
        .in_q          (in_q),
        .clearing      (clearing),
        .stall         (stall_upper),
        .pop           (pop),
        .fifo_valid    (fifo_valid),
        .fifo_chan     (fifo_chan),
        .fifo_i        (fifo_i),
        .fifo_q        (fifo_q),
        .drop_overflow (drop_overflow),
        .drop_clearing (drop_clearing),
        .drop_unserved (drop_unserved),
        .fifo_level    (fifo_level)
    );

    hrc_front_end #(
        .LANES (LANES)
    ) u_front_end (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .stall         (stall_upper),
        .clearing      (clearing),
        .clear_address (clear_address),
        .fifo_valid    (fifo_valid),
        .fifo_chan     (fifo_chan),
        .fifo_i        (fifo_i),
        .fifo_q        (fifo_q),
        .pop           (pop),
        .replica_valid (replica_valid),
        .replica_chan  (replica_chan),
        .replica_i     (replica_i),
        .replica_q     (replica_q),
        .delayed_i     (delayed_i),
        .delayed_q     (delayed_q),
        .replica_take  (replica_take)
    );

    // Corner: control, subtractor, output, registers
    hrc_control #(
        .LANES (LANES)
    ) u_control (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stall          (stall_corner),
        .replica_valid  (replica_valid),
        .replica_chan   (replica_chan),
        .replica_i      (replica_i),
        .replica_q      (replica_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q),
        .replica_take   (replica_take),
        .clearing       (clearing),
        .clear_address  (clear_address),
        .step           (step),
        .adapt          (adapt),
        .freeze         (freeze),
        .error_chan     (error_chan),
        .error          (error),
        .residual_valid (residual_valid),
        .residual_chan  (residual_chan),
        .launch         (launch),
        .launch_chan    (launch_chan),
        .launch_delayed (launch_delayed),
        .pass_valid     (pass_valid),
        .pass_chan      (pass_chan),
        .pass_index     (pass_index),
        .pass_error     (pass_error),
        .pass_step      (pass_step),
        .pass_adapt     (pass_adapt),
        .pass_freeze    (pass_freeze),
        .pass_replica   (pass_replica)
    );

    // Lanes: lane 0 in the upper arm, the others in the bottom arm. The
    // hand-off runs from lane to lane, and nothing enters lane 0.
    assign handoff_valid[0] = 1'b0;
    assign handoff_chan[2:0] = '0;
    assign handoff_index[5:0] = '0;
    assign handoff_replica[31:0] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        hrc_lane #(
            .LANES (LANES),
            .INDEX (lane)
        ) u_lane (
            .clk                 (clk),
            .rst_n               (core_rst_n),
            .scan_en             (scan_en),
            .stall               ((lane == 0) ? stall_upper : stall_bottom),
            .clearing            (clearing),
            .clear_address       (clear_address),
            .pass_valid          (pass_valid),
            .pass_chan           (pass_chan),
            .pass_index          (pass_index),
            .pass_error          (pass_error),
            .pass_step           (pass_step),
            .pass_adapt          (pass_adapt),
            .pass_freeze         (pass_freeze),
            .pass_replica        (pass_replica),
            .handoff_in_valid    (handoff_valid[lane]),
            .handoff_in_chan     (handoff_chan[3 * lane +: 3]),
            .handoff_in_index    (handoff_index[6 * lane +: 6]),
            .handoff_in_replica  (handoff_replica[32 * lane +: 32]),
            .handoff_out_valid   (handoff_valid[lane + 1]),
            .handoff_out_chan    (handoff_chan[3 * lane + 3 +: 3]),
            .handoff_out_index   (handoff_index[6 * lane + 6 +: 6]),
            .handoff_out_replica (handoff_replica[32 * lane + 32 +: 32]),
            .sum_valid           (lane_valid[lane]),
            .sum_i               (lane_sum_i[38 * lane +: 38]),
            .sum_q               (lane_sum_q[38 * lane +: 38])
        );
    end

    hrc_subtractor #(
        .LANES (LANES)
    ) u_subtractor (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .stall              (stall_corner),
        .launch             (launch),
        .launch_chan        (launch_chan),
        .launch_delayed     (launch_delayed),
        .lane_valid         (lane_valid),
        .lane_sum_i         (lane_sum_i),
        .lane_sum_q         (lane_sum_q),
        .error_chan         (error_chan),
        .error              (error),
        .residual_valid     (residual_valid),
        .residual_chan      (residual_chan),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .residual_saturated (residual_saturated)
    );

    hrc_output u_output (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .out_ready      (out_ready),
        .residual_valid (residual_valid),
        .residual_chan  (residual_chan),
        .residual_i     (residual_i),
        .residual_q     (residual_q),
        .out_valid      (out_valid),
        .out_chan       (out_chan),
        .out_i          (out_i),
        .out_q          (out_q),
        .stall_upper    (stall_upper),
        .stall_bottom   (stall_bottom),
        .stall_corner   (stall_corner)
    );

    // APB bridge and registers
    hrc_apb_bridge u_apb_bridge (
        .pclk            (pclk),
        .presetn         (apb_rst_n),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .core_ready_pclk (core_ready_pclk),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .reg_error       (reg_error)
    );

    hrc_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .reg_error          (reg_error),
        .drop_overflow      (drop_overflow),
        .drop_clearing      (drop_clearing),
        .drop_unserved      (drop_unserved),
        .clearing           (clearing),
        .stall              (stall_corner),
        .residual_valid     (residual_valid),
        .residual_chan      (residual_chan),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .residual_saturated (residual_saturated),
        .step               (step),
        .adapt              (adapt),
        .freeze             (freeze)
    );

endmodule
