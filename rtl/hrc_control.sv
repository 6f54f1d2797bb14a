// Memory clearing after reset and the pass schedule of the canceller.
// A pass starts when the front end offers a sample, the previous pass has
// issued its last tap and no earlier pass of the same channel is still short
// of its residual. The start broadcasts the pass word to every lane and hands
// the delayed composite to the subtractor.

module hrc_control #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        replica_valid,
    input  logic [2:0]  replica_chan,
    input  logic [15:0] replica_i,
    input  logic [15:0] replica_q,
    input  logic [15:0] delayed_i,
    input  logic [15:0] delayed_q,
    output logic        replica_take,

    output logic        clearing,
    output logic [7:0]  clear_address,

    input  logic [31:0] step,
    input  logic [7:0]  adapt,
    input  logic [7:0]  freeze,

    output logic [2:0]  error_chan,
    input  logic [31:0] error,
    input  logic        residual_valid,
    input  logic [2:0]  residual_chan,

    output logic        launch,
    output logic [2:0]  launch_chan,
    output logic [31:0] launch_delayed,

    output logic        pass_valid,
    output logic [2:0]  pass_chan,
    output logic [5:0]  pass_index,
    output logic [31:0] pass_error,
    output logic [3:0]  pass_step,
    output logic        pass_adapt,
    output logic        pass_freeze,
    output logic [31:0] pass_replica
);

    localparam int CHANNELS = 2 * LANES;
    localparam int TAPS = 96 / LANES;
    localparam int RING = (LANES == 4) ? 32 : ((LANES == 3) ? 40 : 64);

    logic        control_clk;
    logic        pass_clk;

    logic        offer_valid;
    logic [2:0]  offer_chan;
    logic [31:0] offer_replica;
    logic [31:0] offer_delayed;

    logic [5:0]  pass_wait;
    logic        start;
    logic [7:0]  busy;
    logic [5:0]  sample_count [8];

    hrc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    hrc_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (~stall & start),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    // Offer from the front end, registered on arrival
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
        end else begin
            offer_valid <= replica_valid;
        end
    end

    always_ff @(posedge control_clk) begin
        offer_chan <= replica_chan;
        offer_replica <= {replica_i, replica_q};
        offer_delayed <= {delayed_i, delayed_q};
    end

    // Memory clearing, one word per non-stalled cycle
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= '0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hff) begin
                clearing <= 1'b0;
            end
        end
    end

    // Pass start. The offer seen in the three cycles after a start is the
    // sample just taken, and the pass spacing of T cycles hides it.
    assign start = offer_valid && !clearing && (pass_wait == 6'd0) && !busy[offer_chan];

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_wait <= '0;
            pass_valid <= 1'b0;
            replica_take <= 1'b0;
        end else begin
            if (start) begin
                pass_wait <= 6'(TAPS - 1);
            end else if (pass_wait != 6'd0) begin
                pass_wait <= pass_wait - 6'd1;
            end
            pass_valid <= start;
            replica_take <= start;
        end
    end

    // Interlock and sample counts, per channel
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
        if (channel < CHANNELS) begin : g_served
            logic       busy_q;
            logic [5:0] count_q;

            always_ff @(posedge control_clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy_q <= 1'b0;
                    count_q <= '0;
                end else if (start && offer_chan == 3'(channel)) begin
                    busy_q <= 1'b1;
                    if (count_q == 6'(RING - 1)) begin
                        count_q <= '0;
                    end else begin
                        count_q <= count_q + 6'd1;
                    end
                end else if (residual_valid && residual_chan == 3'(channel)) begin
                    busy_q <= 1'b0;
                end
            end

            assign busy[channel] = busy_q;
            assign sample_count[channel] = count_q;
        end else begin : g_unserved
            assign busy[channel] = 1'b0;
            assign sample_count[channel] = '0;
        end
    end

    // Pass word, held until the next start
    assign error_chan = offer_chan;

    always_ff @(posedge pass_clk) begin
        pass_chan <= offer_chan;
        pass_index <= sample_count[offer_chan];
        pass_error <= error;
        pass_step <= step[4 * offer_chan +: 4];
        pass_adapt <= adapt[offer_chan];
        pass_freeze <= freeze[offer_chan];
        pass_replica <= offer_replica;
    end

    // The subtractor queues the delayed composite until the lane sums arrive
    assign launch = start;
    assign launch_chan = offer_chan;
    assign launch_delayed = offer_delayed;

endmodule
