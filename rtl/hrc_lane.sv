// Canceller lane with taps T*INDEX to T*INDEX+T-1 of every channel.
// A pass reads one coefficient and one replica sample a cycle, adds w*x into
// the lane sum and writes the updated coefficient back through port B seven
// cycles after its read. The replica read for the oldest tap is handed on to
// the next lane, which writes it into its own ring for the channel's next pass.

module hrc_lane #(
    parameter int LANES = 4,
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall,

    input  logic               clearing,
    input  logic [7:0]         clear_address,

    input  logic               pass_valid,
    input  logic [2:0]         pass_chan,
    input  logic [5:0]         pass_index,
    input  logic [31:0]        pass_error,
    input  logic [3:0]         pass_step,
    input  logic               pass_adapt,
    input  logic               pass_freeze,
    input  logic [31:0]        pass_replica,

    input  logic               handoff_in_valid,
    input  logic [2:0]         handoff_in_chan,
    input  logic [5:0]         handoff_in_index,
    input  logic [31:0]        handoff_in_replica,

    output logic               handoff_out_valid,
    output logic [2:0]         handoff_out_chan,
    output logic [5:0]         handoff_out_index,
    output logic [31:0]        handoff_out_replica,

    output logic               sum_valid,
    output logic signed [37:0] sum_i,
    output logic signed [37:0] sum_q
);

    localparam int TAPS = 96 / LANES;
    localparam int TAP_BITS = $clog2(TAPS);
    localparam int RING = (LANES == 4) ? 32 : ((LANES == 3) ? 40 : 64);
    localparam int COEF_STRIDE = (LANES == 2) ? 64 : 32;
    localparam int READ_OFFSET = (RING - (TAPS * INDEX) % RING) % RING;
    localparam int WRITE_OFFSET = (READ_OFFSET + 1) % RING;
    localparam bit FIRST_LANE = INDEX == 0;
    localparam bit LAST_LANE = INDEX == LANES - 1;

    // Clocks
    logic        control_clk;
    logic        register_clk;
    logic        port_clk;
    logic        operand_clk;
    logic        update_operand_clk;
    logic        held_clk;
    logic        weight_delay_clk;
    logic        accumulate_clk;
    logic        setting_clk;
    logic        sum_clk;
    logic        write_clk;

    // Pass word and clearing, registered on arrival
    logic        pass_start;
    logic        clearing_q;
    logic [7:0]  clear_address_q;
    logic [2:0]  pass_chan_q;
    logic [5:0]  pass_index_q;
    logic [31:0] pass_error_q;
    logic [3:0]  pass_step_q;
    logic        pass_adapt_q;
    logic        pass_freeze_q;

    // Tap sequencer
    logic                active;
    logic [TAP_BITS-1:0] tap;
    logic                tap_first;
    logic                tap_last;
    logic                replica_read;
    logic [6:1]          stage_valid;
    logic [6:1]          stage_first;
    logic [5:1]          stage_last;
    logic                read_pending;

    // Addresses
    logic [6:0]  start_index_sum;
    logic [5:0]  start_index;
    logic [5:0]  ring_index;
    logic [5:0]  ring_index_next;
    logic [7:0]  ring_base;
    logic [7:0]  coef_read_address;
    logic [7:0]  replica_read_address;
    logic [7:0]  replica_next_address;

    // Replica port B
    logic        oldest_read;
    logic        replica_write;
    logic [7:0]  replica_write_address;
    logic [31:0] replica_write_data;
    logic        replica_b_request;
    logic        replica_b_write;
    logic [7:0]  replica_b_address;
    logic [31:0] replica_b_write_data;

    // Memory read data
    logic [31:0] coef_read_data;
    logic [31:0] replica_read_data;
    logic [31:0] replica_oldest_data;

    // Data path
    logic [31:0]        weight;
    logic [31:0]        replica_operand;
    logic [31:0]        replica_operand_next;
    logic [31:0]        update_replica;
    logic [31:0]        weight_stage4;
    logic [31:0]        weight_stage5;
    logic [31:0]        weight_stage6;
    logic [31:0]        held_error;
    logic [2:0]         held_chan;
    logic [3:0]         update_step;
    logic               update_adapt;
    logic               update_freeze;
    logic signed [32:0] filter_i;
    logic signed [32:0] filter_q;
    logic signed [32:0] correction_i;
    logic signed [32:0] correction_q;
    logic signed [37:0] accumulator_i;
    logic signed [37:0] accumulator_q;
    logic signed [37:0] accumulator_next_i;
    logic signed [37:0] accumulator_next_q;
    logic [31:0]        updated_weight;

    // Coefficient port B
    logic        coef_b_request;
    logic [7:0]  coef_b_address;
    logic [31:0] coef_b_write_data;

    // Coefficient write: w + e*conj(x) / 2^step, rounded once, saturated once.
    // Rounding to nearest with ties away from zero is floor(v + half - neg),
    // where neg is the sign of the unrounded sum. The weight has no bits below
    // the rounding point, so only the shifted-out part of the product decides
    // whether to round up.
    function automatic logic [15:0] update_component(
        input logic signed [15:0] old_weight,
        input logic signed [32:0] product,
        input logic [4:0]         shift
    );
        logic signed [17:0] whole;
        logic [32:0]        below_half;
        logic               half;
        logic               above_half;
        logic signed [17:0] truncated;
        logic               round_up;
        logic signed [17:0] rounded;

        whole = 18'(product >>> shift);
        half = product[6'(shift) - 6'd1];
        below_half = (33'd1 << (shift - 5'd1)) - 33'd1;
        above_half = |(product & below_half);
        truncated = 18'(old_weight) + whole;
        round_up = half & (above_half | ~truncated[17]);
        rounded = truncated + 18'(round_up);
        if (rounded > 18'sd32767) begin
            update_component = 16'h7fff;
        end else if (rounded < -18'sd32768) begin
            update_component = 16'h8000;
        end else begin
            update_component = rounded[15:0];
        end
    endfunction

    // Clock gates
    hrc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    hrc_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (~stall & read_pending),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    hrc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (~stall & (clearing_q | oldest_read | replica_write)),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    hrc_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (~stall & stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    hrc_clock_gate u_update_operand_gate (
        .clk         (clk),
        .enable      (~stall & stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (update_operand_clk)
    );

    hrc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (~stall & stage_first[3]),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    hrc_clock_gate u_weight_delay_gate (
        .clk         (clk),
        .enable      (~stall & stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (weight_delay_clk)
    );

    hrc_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (~stall & stage_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    hrc_clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (~stall & stage_first[5]),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    hrc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (~stall & stage_last[5]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    hrc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (~stall & (stage_valid[6] | clearing_q)),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Input registers
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
            clearing_q <= 1'b0;
        end else begin
            pass_start <= pass_valid;
            clearing_q <= clearing;
        end
    end

    always_ff @(posedge control_clk) begin
        clear_address_q <= clear_address;
        pass_chan_q <= pass_chan;
        pass_index_q <= pass_index;
        pass_error_q <= pass_error;
        pass_step_q <= pass_step;
        pass_adapt_q <= pass_adapt;
        pass_freeze_q <= pass_freeze;
    end

    // Tap sequencer
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            tap <= '0;
            tap_first <= 1'b0;
            tap_last <= 1'b0;
            replica_read <= 1'b0;
        end else if (pass_start) begin
            active <= 1'b1;
            tap <= '0;
            tap_first <= 1'b1;
            tap_last <= 1'b0;
            replica_read <= !FIRST_LANE;
        end else if (active) begin
            active <= !tap_last;
            tap <= tap + 1'b1;
            tap_first <= 1'b0;
            tap_last <= tap == TAP_BITS'(TAPS - 2);
            replica_read <= !tap_last;
        end
    end

    // Stage k flags follow a tap k cycles after its addresses were at the
    // macro pins. Read data is in the wrapper's registers in stage 2.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_first <= '0;
            stage_last <= '0;
            read_pending <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[5:1], active};
            stage_first <= {stage_first[5:1], tap_first};
            stage_last <= {stage_last[4:1], tap_last};
            read_pending <= active | (replica_b_request & !replica_b_write);
        end
    end

    // Read addresses. The ring index counts down from (n - T*INDEX) mod RING.
    assign start_index_sum = 7'(pass_index_q) + 7'(READ_OFFSET);
    assign start_index = (start_index_sum >= 7'(RING)) ? 6'(start_index_sum - 7'(RING)) : 6'(start_index_sum);
    assign ring_index_next = (ring_index == 6'd0) ? 6'(RING - 1) : ring_index - 6'd1;
    assign replica_next_address = ring_base + 8'(ring_index_next);

    always_ff @(posedge control_clk) begin
        if (pass_start) begin
            coef_read_address <= 8'(pass_chan_q) * 8'(COEF_STRIDE);
            ring_base <= 8'(pass_chan_q) * 8'(RING);
            ring_index <= start_index;
            replica_read_address <= 8'(pass_chan_q) * 8'(RING) + 8'(start_index);
        end else if (active) begin
            coef_read_address <= coef_read_address + 8'd1;
            ring_index <= ring_index_next;
            replica_read_address <= replica_next_address;
        end
    end

    // Replica written into this lane's ring: x[n] from the pass word in lane 0,
    // the previous lane's oldest operand elsewhere
    assign oldest_read = tap_last;

    if (FIRST_LANE) begin : g_newest
        logic [31:0] newest_replica;

        always_ff @(posedge control_clk) begin
            newest_replica <= pass_replica;
        end

        assign replica_write = tap_first;
        assign replica_write_address = replica_read_address;
        assign replica_write_data = newest_replica;

        // x[n] is not in the ring yet when the first tap needs it
        assign replica_operand_next = stage_first[2] ? newest_replica : replica_read_data;
    end else begin : g_handoff_in
        logic        handoff_valid_q;
        logic [2:0]  handoff_chan_q;
        logic [5:0]  handoff_index_q;
        logic [31:0] handoff_replica_q;
        logic [6:0]  handoff_index_sum;
        logic [5:0]  handoff_ring_index;

        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                handoff_valid_q <= 1'b0;
            end else begin
                handoff_valid_q <= handoff_in_valid;
            end
        end

        always_ff @(posedge control_clk) begin
            handoff_chan_q <= handoff_in_chan;
            handoff_index_q <= handoff_in_index;
            handoff_replica_q <= handoff_in_replica;
        end

        // The operand of index n lands on word (n + 1 - T*INDEX) mod RING
        assign handoff_index_sum = 7'(handoff_index_q) + 7'(WRITE_OFFSET);
        assign handoff_ring_index = (handoff_index_sum >= 7'(RING)) ? 6'(handoff_index_sum - 7'(RING)) : 6'(handoff_index_sum);

        assign replica_write = handoff_valid_q;
        assign replica_write_address = 8'(handoff_chan_q) * 8'(RING) + 8'(handoff_ring_index);
        assign replica_write_data = handoff_replica_q;
        assign replica_operand_next = replica_read_data;
    end

    // Replica port B: clearing, the oldest read at pass cycle T, and one write
    // per pass. These never meet in one cycle.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_b_request <= 1'b0;
            replica_b_write <= 1'b0;
        end else begin
            replica_b_request <= clearing_q | oldest_read | replica_write;
            replica_b_write <= clearing_q | replica_write;
        end
    end

    always_ff @(posedge port_clk) begin
        if (clearing_q) begin
            replica_b_address <= clear_address_q;
            replica_b_write_data <= '0;
        end else if (oldest_read) begin
            replica_b_address <= replica_next_address;
        end else begin
            replica_b_address <= replica_write_address;
            replica_b_write_data <= replica_write_data;
        end
    end

    // Memories
    hrc_sram u_coef_ram (
        .clk          (clk),
        .register_clk (register_clk),
        .scan_en      (scan_en),
        .a_enable     (~stall & active),
        .a_write      (1'b0),
        .a_address    (coef_read_address),
        .a_write_data (32'd0),
        .a_read_data  (coef_read_data),
        .b_enable     (~stall & coef_b_request),
        .b_write      (1'b1),
        .b_address    (coef_b_address),
        .b_write_data (coef_b_write_data),
        .b_read_data  ()
    );

    hrc_sram u_delay_ram (
        .clk          (clk),
        .register_clk (register_clk),
        .scan_en      (scan_en),
        .a_enable     (~stall & replica_read),
        .a_write      (1'b0),
        .a_address    (replica_read_address),
        .a_write_data (32'd0),
        .a_read_data  (replica_read_data),
        .b_enable     (~stall & replica_b_request),
        .b_write      (replica_b_write),
        .b_address    (replica_b_address),
        .b_write_data (replica_b_write_data),
        .b_read_data  (replica_oldest_data)
    );

    // Operands
    always_ff @(posedge operand_clk) begin
        weight <= coef_read_data;
        replica_operand <= replica_operand_next;
    end

    // Hand-off of the oldest operand to the next lane
    if (LAST_LANE) begin : g_no_handoff_out
        assign handoff_out_valid = 1'b0;
        assign handoff_out_chan = '0;
        assign handoff_out_index = '0;
        assign handoff_out_replica = '0;
    end else begin : g_handoff_out
        logic       handoff_clk;
        logic [5:0] held_index;

        hrc_clock_gate u_handoff_gate (
            .clk         (clk),
            .enable      (~stall & stage_last[2]),
            .test_enable (scan_en),
            .gated_clk   (handoff_clk)
        );

        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                handoff_out_valid <= 1'b0;
            end else begin
                handoff_out_valid <= stage_last[2];
            end
        end

        always_ff @(posedge held_clk) begin
            held_index <= pass_index_q;
        end

        always_ff @(posedge handoff_clk) begin
            handoff_out_chan <= held_chan;
            handoff_out_index <= held_index;
            handoff_out_replica <= replica_read_data;
        end
    end

    // Filter product w*x
    hrc_complex_multiply #(
        .CONJUGATE (1'b0)
    ) u_filter_multiply (
        .clk            (clk),
        .scan_en        (scan_en),
        .stall          (stall),
        .product_enable (stage_valid[3]),
        .sum_enable     (stage_valid[4]),
        .a_i            (weight[31:16]),
        .a_q            (weight[15:0]),
        .b_i            (replica_operand[31:16]),
        .b_q            (replica_operand[15:0]),
        .result_i       (filter_i),
        .result_q       (filter_q)
    );

    // Update operand: x[n-1-k] is the next tap's replica, and for the last
    // tap the oldest sample from port B
    always_ff @(posedge update_operand_clk) begin
        weight_stage4 <= weight;
        if (stage_last[3]) begin
            update_replica <= replica_oldest_data;
        end else begin
            update_replica <= replica_read_data;
        end
    end

    // Pass settings outlive the pass word, which the next pass may replace
    // from pass cycle T-1 on
    always_ff @(posedge held_clk) begin
        held_error <= pass_error_q;
        held_chan <= pass_chan_q;
    end

    always_ff @(posedge setting_clk) begin
        update_step <= pass_step_q;
        update_adapt <= pass_adapt_q;
        update_freeze <= pass_freeze_q;
    end

    // Update product e*conj(x)
    hrc_complex_multiply #(
        .CONJUGATE (1'b1)
    ) u_update_multiply (
        .clk            (clk),
        .scan_en        (scan_en),
        .stall          (stall),
        .product_enable (stage_valid[4]),
        .sum_enable     (stage_valid[5]),
        .a_i            (held_error[31:16]),
        .a_q            (held_error[15:0]),
        .b_i            (update_replica[31:16]),
        .b_q            (update_replica[15:0]),
        .result_i       (correction_i),
        .result_q       (correction_q)
    );

    always_ff @(posedge weight_delay_clk) begin
        weight_stage5 <= weight_stage4;
    end

    // Lane sum
    assign accumulator_next_i = (stage_first[5] ? 38'sd0 : accumulator_i) + 38'(filter_i);
    assign accumulator_next_q = (stage_first[5] ? 38'sd0 : accumulator_q) + 38'(filter_q);

    always_ff @(posedge accumulate_clk) begin
        accumulator_i <= accumulator_next_i;
        accumulator_q <= accumulator_next_q;
        weight_stage6 <= weight_stage5;
    end

    always_ff @(posedge sum_clk) begin
        sum_i <= accumulator_next_i;
        sum_q <= accumulator_next_q;
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= stage_last[5];
        end
    end

    // Coefficient write-back
    always_comb begin
        if (!update_adapt) begin
            updated_weight = '0;
        end else if (update_freeze) begin
            updated_weight = weight_stage6;
        end else begin
            updated_weight[31:16] = update_component(weight_stage6[31:16], correction_i, 5'd15 + 5'(update_step));
            updated_weight[15:0] = update_component(weight_stage6[15:0], correction_q, 5'd15 + 5'(update_step));
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_b_request <= 1'b0;
        end else begin
            coef_b_request <= clearing_q | stage_valid[6];
        end
    end

    always_ff @(posedge write_clk) begin
        if (clearing_q) begin
            coef_b_address <= clear_address_q;
            coef_b_write_data <= '0;
        end else begin
            if (stage_first[6]) begin
                coef_b_address <= 8'(held_chan) * 8'(COEF_STRIDE);
            end else begin
                coef_b_address <= coef_b_address + 8'd1;
            end
            coef_b_write_data <= updated_weight;
        end
    end

endmodule
