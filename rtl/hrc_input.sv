// Input port register and eight-entry sample FIFO.
// Samples are registered at the port and then either written into the FIFO
// or dropped, with one pulse naming the reason. The write side runs every
// cycle, because the input has no backpressure, while the read side and the
// consumer's pop stop together on the stall.

module hrc_input #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [2:0]  in_chan,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,

    input  logic        clearing,
    input  logic        stall,
    input  logic        pop,

    output logic        fifo_valid,
    output logic [2:0]  fifo_chan,
    output logic [15:0] fifo_i,
    output logic [15:0] fifo_q,
    output logic        drop_overflow,
    output logic        drop_clearing,
    output logic        drop_unserved,
    output logic [3:0]  fifo_level
);

    localparam int DEPTH = 8;
    localparam int CHANNELS = 2 * LANES;

    logic        in_valid_q;
    logic [2:0]  in_chan_q;
    logic [15:0] in_i_q;
    logic [15:0] in_q_q;

    logic        served;
    logic        full;
    logic        pop_taken;
    logic        push;

    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  level;

    logic        drop_overflow_q;
    logic        drop_clearing_q;
    logic        drop_unserved_q;

    logic [2:0]  entry_chan [DEPTH];
    logic [15:0] entry_i [DEPTH];
    logic [15:0] entry_q [DEPTH];

    // Port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_chan_q <= in_chan;
        in_i_q <= in_i;
        in_q_q <= in_q;
    end

    // Admission
    assign served = {1'b0, in_chan_q} < 4'(CHANNELS);
    assign full = level == 4'(DEPTH);
    assign pop_taken = pop && fifo_valid && !stall;

    // A full FIFO still takes the sample when its head leaves in the same cycle
    assign push = in_valid_q && !clearing && served && (!full || pop_taken);

    // Drop pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_clearing_q <= 1'b0;
            drop_unserved_q <= 1'b0;
            drop_overflow_q <= 1'b0;
        end else begin
            drop_clearing_q <= in_valid_q && clearing;
            drop_unserved_q <= in_valid_q && !clearing && !served;
            drop_overflow_q <= in_valid_q && !clearing && served && full && !pop_taken;
        end
    end

    assign drop_clearing = drop_clearing_q;
    assign drop_unserved = drop_unserved_q;
    assign drop_overflow = drop_overflow_q;

    // Pointers and level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            level <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop_taken) begin
                read_pointer <= read_pointer + 3'd1;
            end
            level <= level + 4'(push) - 4'(pop_taken);
        end
    end

    // Storage, one clock gate per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        write_enable;
        logic        entry_clk;
        logic [2:0]  chan_q;
        logic [15:0] i_q;
        logic [15:0] q_q;

        assign write_enable = push && (write_pointer == 3'(entry));

        hrc_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            chan_q <= in_chan_q;
            i_q <= in_i_q;
            q_q <= in_q_q;
        end

        assign entry_chan[entry] = chan_q;
        assign entry_i[entry] = i_q;
        assign entry_q[entry] = q_q;
    end

    // Head of the FIFO
    assign fifo_valid = level != 4'd0;
    assign fifo_chan = entry_chan[read_pointer];
    assign fifo_i = entry_i[read_pointer];
    assign fifo_q = entry_q[read_pointer];
    assign fifo_level = level;

    level_in_range : assert property (
        @(posedge clk) disable iff (!rst_n)
        level <= 4'(DEPTH)
    );

endmodule
