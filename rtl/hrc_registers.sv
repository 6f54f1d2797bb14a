// The register file holds the per-channel settings, the residual power and the
// status flags. It answers a bridge request in the same cycle and is never
// stalled. Residual power follows P <= P + round((E - P) / 64) and takes each
// residual once, on its first non-stalled edge.

module hrc_registers #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             reg_request,
    input  logic             reg_write,
    input  logic [11:0]      reg_address,
    input  logic [31:0]      reg_write_data,
    output logic [31:0]      reg_read_data,
    output logic             reg_error,

    input  logic             drop_overflow,
    input  logic             drop_clearing,
    input  logic             drop_unserved,
    input  logic             clearing,

    input  logic             stall,
    input  logic             residual_valid,
    input  logic [2:0]       residual_chan,
    input  logic [15:0]      residual_i,
    input  logic [15:0]      residual_q,
    input  logic             residual_saturated,

    output logic [8*4-1:0]   step,
    output logic [7:0]       adapt,
    output logic [7:0]       freeze
);

    localparam int CHANNELS = 2 * LANES;
    localparam logic [3:0] STEP_RESET = 4'd10;
    localparam logic [3:0] STEP_MIN = 4'd6;
    localparam logic [3:0] STEP_MAX = 4'd14;

    logic [2:0]  channel;
    logic        aligned;
    logic        channel_served;
    logic        ctrl_hit;
    logic        power_hit;
    logic        status_hit;
    logic        step_valid;
    logic        ctrl_write;
    logic        status_write;

    logic [3:0]  step_value [8];
    logic        adapt_value [8];
    logic        freeze_value [8];
    logic [31:0] power [8];

    logic [2:0]  drop_flags;
    logic [2:0]  drop_pulses;
    logic [2:0]  flag_clear;
    logic [7:0]  saturation_flags;

    logic        capture;
    logic        capture_clk;
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic [30:0] square_i;
    logic [30:0] square_q;
    logic [29:0] square_i_q;
    logic [29:0] square_q_q;
    logic [31:0] power_old_q;
    logic [2:0]  channel_q;
    logic        update;
    logic [31:0] energy;
    logic        energy_not_below;
    logic [37:0] weighted_sum;
    logic [31:0] power_next;

    // Address decode
    assign channel = reg_address[4:2];
    assign aligned = reg_address[1:0] == 2'd0;
    assign channel_served = {1'b0, channel} < 4'(CHANNELS);
    assign ctrl_hit = aligned && (reg_address[11:5] == 7'h00) && channel_served;
    assign power_hit = aligned && (reg_address[11:5] == 7'h02) && channel_served;
    assign status_hit = aligned && (reg_address[11:2] == 10'h020);
    assign step_valid = (reg_write_data[3:0] >= STEP_MIN) && (reg_write_data[3:0] <= STEP_MAX);

    assign ctrl_write = reg_request && reg_write && ctrl_hit && step_valid;
    assign status_write = reg_request && reg_write && status_hit;

    always_comb begin
        reg_error = 1'b1;
        if (ctrl_hit) begin
            reg_error = reg_write && !step_valid;
        end else if (power_hit) begin
            reg_error = reg_write;
        end else if (status_hit) begin
            reg_error = 1'b0;
        end
    end

    // Read data
    always_comb begin
        reg_read_data = '0;
        if (ctrl_hit) begin
            reg_read_data[3:0] = step_value[channel];
            reg_read_data[8] = adapt_value[channel];
            reg_read_data[9] = freeze_value[channel];
        end else if (power_hit) begin
            reg_read_data = power[channel];
        end else if (status_hit) begin
            reg_read_data[2:0] = drop_flags;
            reg_read_data[8] = clearing;
            reg_read_data[18:16] = 3'(LANES);
            reg_read_data[31:24] = saturation_flags;
        end
    end

    // Channel settings
    for (genvar c = 0; c < 8; c++) begin : g_channel
        if (c < CHANNELS) begin : g_served
            logic       settings_clk;
            logic [3:0] step_q;
            logic       adapt_q;
            logic       freeze_q;

            hrc_clock_gate u_settings_gate (
                .clk         (clk),
                .enable      (ctrl_write && (channel == 3'(c))),
                .test_enable (scan_en),
                .gated_clk   (settings_clk)
            );

            always_ff @(posedge settings_clk or negedge rst_n) begin
                if (!rst_n) begin
                    step_q <= STEP_RESET;
                    adapt_q <= 1'b0;
                    freeze_q <= 1'b0;
                end else begin
                    step_q <= reg_write_data[3:0];
                    adapt_q <= reg_write_data[8];
                    freeze_q <= reg_write_data[9];
                end
            end

            assign step_value[c] = step_q;
            assign adapt_value[c] = adapt_q;
            assign freeze_value[c] = freeze_q;
        end else begin : g_unserved
            assign step_value[c] = STEP_RESET;
            assign adapt_value[c] = 1'b0;
            assign freeze_value[c] = 1'b0;
        end

        assign step[4*c +: 4] = step_value[c];
        assign adapt[c] = adapt_value[c];
        assign freeze[c] = freeze_value[c];
    end

    // Sticky drop flags. A drop in the cycle of the clearing write wins.
    assign drop_pulses = {drop_unserved, drop_clearing, drop_overflow};
    assign flag_clear = status_write ? reg_write_data[2:0] : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_flags <= '0;
        end else begin
            drop_flags <= drop_pulses | (drop_flags & ~flag_clear);
        end
    end

    // Sticky saturation flags, set on the edge that takes the residual for the
    // power. A saturation in the cycle of the clearing write wins.
    for (genvar c = 0; c < 8; c++) begin : g_saturation
        if (c < CHANNELS) begin : g_served
            logic flag_q;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    flag_q <= 1'b0;
                end else begin
                    flag_q <= (capture && residual_saturated && (residual_chan == 3'(c)))
                        || (flag_q && !(status_write && reg_write_data[24 + c]));
                end
            end

            assign saturation_flags[c] = flag_q;
        end else begin : g_unserved
            assign saturation_flags[c] = 1'b0;
        end
    end

    // Power, first stage: squares and the old value
    assign capture = residual_valid && !stall;
    assign error_i = residual_i;
    assign error_q = residual_q;
    assign square_i = error_i * error_i;
    assign square_q = error_q * error_q;

    hrc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Bit 1 of a square is always 0 and is not stored
    always_ff @(posedge capture_clk) begin
        square_i_q <= {square_i[30:2], square_i[0]};
        square_q_q <= {square_q[30:2], square_q[0]};
        power_old_q <= power[residual_chan];
        channel_q <= residual_chan;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 1'b0;
        end else begin
            update <= capture;
        end
    end

    // Power, second stage. Rounding (E - P) / 64 to nearest with ties away
    // from zero adds 32 when E >= P and 31 otherwise, and P is folded into
    // the same sum as 64P - P, so one carry chain gives the new value.
    assign energy = {1'b0, square_i_q[29:1], 1'b0, square_i_q[0]} + {1'b0, square_q_q[29:1], 1'b0, square_q_q[0]};
    assign energy_not_below = energy >= power_old_q;
    assign weighted_sum = {6'd0, energy} + {power_old_q, 6'd0} - {6'd0, power_old_q} + 38'd31 + 38'(energy_not_below);
    assign power_next = weighted_sum[37:6];

    for (genvar c = 0; c < 8; c++) begin : g_power
        if (c < CHANNELS) begin : g_served
            logic        power_clk;
            logic [31:0] power_q;

            hrc_clock_gate u_power_gate (
                .clk         (clk),
                .enable      (update && (channel_q == 3'(c))),
                .test_enable (scan_en),
                .gated_clk   (power_clk)
            );

            always_ff @(posedge power_clk or negedge rst_n) begin
                if (!rst_n) begin
                    power_q <= '0;
                end else begin
                    power_q <= power_next;
                end
            end

            assign power[c] = power_q;
        end else begin : g_unserved
            assign power[c] = '0;
        end
    end

    // The old value is taken one stage early, which holds only while two
    // residuals are at least two cycles apart
    residual_spacing : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(capture && update)
    );

endmodule
