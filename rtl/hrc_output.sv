// Output register, transfer flag and the registered ready copies.
// The residual is loaded on its first non-stalled edge and held until the
// sink takes it. The flag behind out_valid is never frozen, so a word that
// waits through a stall leaves exactly once when ready returns.

module hrc_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        out_ready,
    input  logic        residual_valid,
    input  logic [2:0]  residual_chan,
    input  logic [15:0] residual_i,
    input  logic [15:0] residual_q,

    output logic        out_valid,
    output logic [2:0]  out_chan,
    output logic [15:0] out_i,
    output logic [15:0] out_q,

    output logic        stall_upper,
    output logic        stall_bottom,
    output logic        stall_corner
);

    logic        ready_upper_q;
    logic        ready_bottom_q;
    logic        ready_corner_q;
    logic        pending;
    logic        load;
    logic        taken;
    logic        data_clk;
    logic [2:0]  out_chan_q;
    logic [15:0] out_i_q;
    logic [15:0] out_q_q;

    // Ready copies, one per region. Each drives its own buffer tree, so the
    // three flops must stay separate through synthesis.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_upper_q <= 1'b0;
            ready_bottom_q <= 1'b0;
            ready_corner_q <= 1'b0;
        end else begin
            ready_upper_q <= out_ready;
            ready_bottom_q <= out_ready;
            ready_corner_q <= out_ready;
        end
    end

    assign stall_upper = ~ready_upper_q;
    assign stall_bottom = ~ready_bottom_q;
    assign stall_corner = ~ready_corner_q;

    // Transfer flag
    assign load = residual_valid && !stall_corner;
    assign taken = pending && out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (load) begin
            pending <= 1'b1;
        end else if (taken) begin
            pending <= 1'b0;
        end
    end

    assign out_valid = pending;

    // Output data
    hrc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_chan_q <= '0;
            out_i_q <= '0;
            out_q_q <= '0;
        end else begin
            out_chan_q <= residual_chan;
            out_i_q <= residual_i;
            out_q_q <= residual_q;
        end
    end

    assign out_chan = out_chan_q;
    assign out_i = out_i_q;
    assign out_q = out_q_q;

    no_overwrite : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(load && pending && !taken)
    );

endmodule
