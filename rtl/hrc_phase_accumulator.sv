// Per-channel 24-bit phase accumulators of the remodulator

module hrc_phase_accumulator #(
    parameter int CHANNELS = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall,

    input  logic               capture,
    input  logic               update,
    input  logic [2:0]         chan,
    input  logic signed [26:0] frequency_sum,

    output logic [15:0]        phase
);

    logic [23:0] accumulator [CHANNELS];
    logic        capture_enable;
    logic        capture_clk;
    logic [23:0] base;
    logic        negative;
    logic [25:0] next_scaled;

    // The channel's accumulator is taken early, while the filter is still
    // summing, so that the update is one adder from the final sum. The
    // channel's earlier sample has updated it by then.
    assign capture_enable = !stall && capture;

    hrc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        base <= accumulator[chan];
    end

    // The sum carries two bits below the frequency. Rounding it to nearest
    // with ties away from zero adds 2, or 1 for a negative sum, before the
    // shift, and those bits go in below the accumulator so one adder does
    // both.
    assign negative = frequency_sum[26];
    assign next_scaled = {base, !negative, negative} + frequency_sum[25:0];

    assign phase = next_scaled[25:10];

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        logic update_enable;
        logic update_clk;

        assign update_enable = !stall && update && (chan == 3'(channel));

        hrc_clock_gate u_gate (
            .clk         (clk),
            .enable      (update_enable),
            .test_enable (scan_en),
            .gated_clk   (update_clk)
        );

        always_ff @(posedge update_clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulator[channel] <= '0;
            end else begin
                accumulator[channel] <= next_scaled[25:2];
            end
        end
    end

endmodule
