// Frequency of the host and its 15-tap low-pass, one tap per cycle.
// The frequency is the phase difference to the channel's previous phase, which
// is picked out while the sample is still in the vectoring CORDIC. Each
// channel keeps its 14 earlier frequencies in a ring that turns once per
// sample, so the oldest value always sits at the end the multiplier reads,
// and the last turn shifts the new frequency in. The taps are symmetric, so
// reading from the oldest value onwards uses the coefficients in their own
// order.

module hrc_fe_lowpass #(
    parameter int CHANNELS = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall,

    input  logic               prepare,
    input  logic               load,
    input  logic [2:0]         load_chan,
    input  logic [15:0]        phase,

    input  logic               active,
    input  logic [4:0]         tap,
    input  logic [2:0]         chan,

    output logic signed [26:0] sum
);

    localparam int HISTORY = 14;

    logic               prepare_enable;
    logic               prepare_clk;
    logic               load_enable;
    logic               load_clk;
    logic               filter_enable;
    logic               filter_clk;
    logic               turn;
    logic               last_turn;
    logic        [15:0] frequency;
    logic        [15:0] previous_phase [CHANNELS];
    logic        [15:0] previous_selected;
    logic        [15:0] oldest [CHANNELS];
    logic signed [15:0] operand;
    logic signed [8:0]  coefficient;
    logic signed [19:0] product_low;
    logic signed [20:0] product_high;

    // New frequency. The channel's previous phase is final from the pop on,
    // because the channel's earlier sample has left the vectoring CORDIC by then.
    assign prepare_enable = !stall && prepare;

    hrc_clock_gate u_prepare_gate (
        .clk         (clk),
        .enable      (prepare_enable),
        .test_enable (scan_en),
        .gated_clk   (prepare_clk)
    );

    always_ff @(posedge prepare_clk) begin
        previous_selected <= previous_phase[load_chan];
    end

    assign load_enable = !stall && load;

    hrc_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        frequency <= phase - previous_selected;
    end

    // Per-channel phase and frequency history
    assign turn = active && (tap < 5'(HISTORY + 1));
    assign last_turn = tap == 5'(HISTORY);

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        logic        phase_enable;
        logic        phase_clk;
        logic        history_enable;
        logic        history_clk;
        logic [15:0] history [HISTORY];

        assign phase_enable = !stall && load && (load_chan == 3'(channel));

        hrc_clock_gate u_phase_gate (
            .clk         (clk),
            .enable      (phase_enable),
            .test_enable (scan_en),
            .gated_clk   (phase_clk)
        );

        always_ff @(posedge phase_clk or negedge rst_n) begin
            if (!rst_n) begin
                previous_phase[channel] <= '0;
            end else begin
                previous_phase[channel] <= phase;
            end
        end

        assign history_enable = !stall && turn && (chan == 3'(channel));

        hrc_clock_gate u_history_gate (
            .clk         (clk),
            .enable      (history_enable),
            .test_enable (scan_en),
            .gated_clk   (history_clk)
        );

        always_ff @(posedge history_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int index = 0; index < HISTORY; index++) begin
                    history[index] <= '0;
                end
            end else begin
                history[0] <= last_turn ? frequency : history[HISTORY-1];
                for (int index = 1; index < HISTORY; index++) begin
                    history[index] <= history[index-1];
                end
            end
        end

        assign oldest[channel] = history[HISTORY-1];
    end

    // Multiply and accumulate
    assign filter_enable = !stall && active;

    hrc_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (filter_enable),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    always_ff @(posedge filter_clk) begin
        operand <= last_turn ? frequency : oldest[chan];
        case (tap)
            5'd0, 5'd14: coefficient <= -9'sd3;
            5'd1, 5'd13: coefficient <= -9'sd7;
            5'd2, 5'd12: coefficient <= -9'sd10;
            5'd3, 5'd11: coefficient <= 9'sd4;
            5'd4, 5'd10: coefficient <= 9'sd54;
            5'd5, 5'd9: coefficient <= 9'sd135;
            5'd6, 5'd8: coefficient <= 9'sd214;
            5'd7: coefficient <= 9'sd250;
            default: coefficient <= 9'sd0;
        endcase
    end

    // Products of taps 0 to 14 reach the sum at tap counts 2 to 16. The
    // coefficient is split into a signed upper and an unsigned lower part,
    // which keeps each multiplier small enough for one cycle.
    always_ff @(posedge filter_clk) begin
        product_low <= operand * $signed({1'b0, coefficient[3:0]});
        product_high <= operand * $signed(coefficient[8:4]);
        sum <= (tap == 5'd2 ? 27'sd0 : sum) + 27'(product_low) + (27'(product_high) <<< 4);
    end

endmodule
