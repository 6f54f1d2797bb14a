// Lane-sum reduction, subtraction from the delayed composite and error store.
// The lane sums are added at full width and subtracted from d[n-32] << 15,
// and only the difference is rounded and saturated. The delayed composite of
// each started pass waits in a two-entry queue, since a pass takes T cycles
// and its sums arrive less than 2T cycles after its start.

module hrc_subtractor #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 stall,

    input  logic                 launch,
    input  logic [2:0]           launch_chan,
    input  logic [31:0]          launch_delayed,

    input  logic [LANES-1:0]     lane_valid,
    input  logic [LANES*38-1:0]  lane_sum_i,
    input  logic [LANES*38-1:0]  lane_sum_q,

    input  logic [2:0]           error_chan,
    output logic [31:0]          error,

    output logic                 residual_valid,
    output logic [2:0]           residual_chan,
    output logic [15:0]          residual_i,
    output logic [15:0]          residual_q,
    output logic                 residual_saturated
);

    localparam int CHANNELS = 2 * LANES;

    logic                control_clk;
    logic                queue_clk;
    logic                pair_clk;
    logic                total_clk;
    logic                difference_clk;
    logic                residual_clk;

    logic                write_slot;
    logic                read_slot;
    logic [2:0]          queue_chan [2];
    logic [31:0]         queue_delayed [2];

    logic [LANES-1:0]    sums_valid;
    logic                sums_loaded;
    logic signed [37:0]  sums_i [LANES];
    logic signed [37:0]  sums_q [LANES];
    logic                pair_valid;
    logic                total_valid;
    logic                difference_valid;
    logic signed [38:0]  pair_low_i;
    logic signed [38:0]  pair_low_q;
    logic signed [39:0]  total_i;
    logic signed [39:0]  total_q;
    logic signed [40:0]  difference_i;
    logic signed [40:0]  difference_q;
    logic [2:0]          difference_chan;
    logic signed [15:0]  delayed_i;
    logic signed [15:0]  delayed_q;

    logic [31:0]         error_store [8];

    // Residual: round(difference / 2^15) to nearest, ties away from zero, then
    // saturate. Adding half and flooring rounds a negative tie the wrong way,
    // so a tie rounds up only when the difference is not negative.
    function automatic logic [15:0] round_residual(input logic signed [40:0] difference);
        logic signed [25:0] whole;
        logic               round_up;
        logic signed [25:0] rounded;

        whole = difference[40:15];
        round_up = difference[14] & ((|difference[13:0]) | ~difference[40]);
        rounded = whole + 26'(round_up);
        if (rounded > 26'sd32767) begin
            round_residual = 16'h7fff;
        end else if (rounded < -26'sd32768) begin
            round_residual = 16'h8000;
        end else begin
            round_residual = rounded[15:0];
        end
    endfunction

    // A residual clips when its rounded value lies outside the 16-bit range
    function automatic logic clips(input logic signed [40:0] difference);
        logic signed [25:0] whole;
        logic               round_up;
        logic signed [25:0] rounded;

        whole = difference[40:15];
        round_up = difference[14] & ((|difference[13:0]) | ~difference[40]);
        rounded = whole + 26'(round_up);
        clips = (rounded > 26'sd32767) || (rounded < -26'sd32768);
    endfunction

    // Clock gates
    hrc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    hrc_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (~stall & launch),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    hrc_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (~stall & sums_loaded),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    hrc_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (~stall & pair_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    hrc_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (~stall & total_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    hrc_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (~stall & difference_valid),
        .test_enable (scan_en),
        .gated_clk   (residual_clk)
    );

    // Launch queue
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (launch) begin
                write_slot <= !write_slot;
            end
            if (total_valid) begin
                read_slot <= !read_slot;
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        queue_chan[write_slot] <= launch_chan;
        queue_delayed[write_slot] <= launch_delayed;
    end

    // Lane sums, registered on arrival. A lane holds its sum for T cycles, so
    // the sum is taken one cycle after its registered valid, and no clock gate
    // enable depends on a wire from another region.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid <= '0;
            sums_loaded <= 1'b0;
            pair_valid <= 1'b0;
            total_valid <= 1'b0;
            difference_valid <= 1'b0;
            residual_valid <= 1'b0;
        end else begin
            sums_valid <= lane_valid;
            sums_loaded <= sums_valid[0];
            pair_valid <= sums_loaded;
            total_valid <= pair_valid;
            difference_valid <= total_valid;
            residual_valid <= difference_valid;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sum
        logic               sum_clk;
        logic signed [37:0] sum_i_q;
        logic signed [37:0] sum_q_q;

        hrc_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (~stall & sums_valid[lane]),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        always_ff @(posedge sum_clk) begin
            sum_i_q <= lane_sum_i[38 * lane +: 38];
            sum_q_q <= lane_sum_q[38 * lane +: 38];
        end

        assign sums_i[lane] = sum_i_q;
        assign sums_q[lane] = sum_q_q;
    end

    // Reduction
    always_ff @(posedge pair_clk) begin
        pair_low_i <= 39'(sums_i[0]) + 39'(sums_i[1]);
        pair_low_q <= 39'(sums_q[0]) + 39'(sums_q[1]);
    end

    // The lane sum registers hold until the next pass ends, so a third lane
    // joins at the second level without a register of its own
    if (LANES == 2) begin : g_two_lanes
        always_ff @(posedge total_clk) begin
            total_i <= 40'(pair_low_i);
            total_q <= 40'(pair_low_q);
        end
    end else if (LANES == 3) begin : g_three_lanes
        always_ff @(posedge total_clk) begin
            total_i <= 40'(pair_low_i) + 40'(sums_i[2]);
            total_q <= 40'(pair_low_q) + 40'(sums_q[2]);
        end
    end else begin : g_four_lanes
        logic signed [38:0] pair_high_i;
        logic signed [38:0] pair_high_q;

        always_ff @(posedge pair_clk) begin
            pair_high_i <= 39'(sums_i[2]) + 39'(sums_i[3]);
            pair_high_q <= 39'(sums_q[2]) + 39'(sums_q[3]);
        end

        always_ff @(posedge total_clk) begin
            total_i <= 40'(pair_low_i) + 40'(pair_high_i);
            total_q <= 40'(pair_low_q) + 40'(pair_high_q);
        end
    end

    // Subtraction at full width
    assign delayed_i = queue_delayed[read_slot][31:16];
    assign delayed_q = queue_delayed[read_slot][15:0];

    always_ff @(posedge difference_clk) begin
        difference_i <= (41'(delayed_i) <<< 15) - 41'(total_i);
        difference_q <= (41'(delayed_q) <<< 15) - 41'(total_q);
        difference_chan <= queue_chan[read_slot];
    end

    // Rounding and saturation
    always_ff @(posedge residual_clk) begin
        residual_chan <= difference_chan;
        residual_i <= round_residual(difference_i);
        residual_q <= round_residual(difference_q);
        residual_saturated <= clips(difference_i) || clips(difference_q);
    end

    // Error store, read by the channel's next pass
    for (genvar channel = 0; channel < 8; channel++) begin : g_error
        if (channel < CHANNELS) begin : g_served
            logic        store_clk;
            logic [31:0] store_q;

            hrc_clock_gate u_store_gate (
                .clk         (clk),
                .enable      (~stall & residual_valid & (residual_chan == 3'(channel))),
                .test_enable (scan_en),
                .gated_clk   (store_clk)
            );

            always_ff @(posedge store_clk or negedge rst_n) begin
                if (!rst_n) begin
                    store_q <= '0;
                end else begin
                    store_q <= {residual_i, residual_q};
                end
            end

            assign error_store[channel] = store_q;
        end else begin : g_unserved
            assign error_store[channel] = '0;
        end
    end

    assign error = error_store[error_chan];

endmodule
