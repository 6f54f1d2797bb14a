// Host demodulator, remodulator and sideband buffer.
// A sample popped from the FIFO reads d[n-32] from the sideband buffer and
// writes d[n] back into the same word, while the vectoring CORDIC finds its
// phase. The low-pass filters the phase difference, the channel's phase
// accumulator integrates it and the rotation CORDIC turns it into the replica,
// which is offered to the control together with d[n-32]. Each of the four
// stages holds one sample, and samples leave in arrival order.

module hrc_front_end #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        clearing,
    input  logic [7:0]  clear_address,

    input  logic        fifo_valid,
    input  logic [2:0]  fifo_chan,
    input  logic [15:0] fifo_i,
    input  logic [15:0] fifo_q,
    output logic        pop,

    output logic        replica_valid,
    output logic [2:0]  replica_chan,
    output logic [15:0] replica_i,
    output logic [15:0] replica_q,
    output logic [15:0] delayed_i,
    output logic [15:0] delayed_q,
    input  logic        replica_take
);

    localparam int CHANNELS = 2 * LANES;
    localparam logic [3:0] CORDIC_DONE = 4'd14;
    localparam logic [4:0] FILTER_DONE = 5'd17;

    logic        control_enable;
    logic        control_clk;

    logic        take_q;
    logic        clearing_q;
    logic [7:0]  clear_address_q;

    logic        vector_full;
    logic [3:0]  vector_step;
    logic [2:0]  vector_chan;
    logic        vector_iterate;
    logic        vector_done;
    logic        vector_leave;
    logic        vector_accept;
    logic [15:0] vector_phase;

    logic        filter_full;
    logic [4:0]  filter_tap;
    logic [2:0]  filter_chan;
    logic [31:0] filter_delayed;
    logic        filter_active;
    logic        filter_capture;
    logic        filter_done;
    logic        filter_leave;
    logic        filter_accept;
    logic signed [26:0] filter_sum;

    logic        rotation_full;
    logic [3:0]  rotation_step;
    logic [2:0]  rotation_chan;
    logic [31:0] rotation_delayed;
    logic        rotation_iterate;
    logic        rotation_done;
    logic        rotation_leave;
    logic        rotation_accept;
    logic [15:0] rotation_phase;
    logic [15:0] rotation_i;
    logic [15:0] rotation_q;

    logic        offer_full;
    logic        offer_accept;
    logic [2:0]  offer_chan;
    logic [15:0] offer_i;
    logic [15:0] offer_q;
    logic [31:0] offer_delayed;

    logic        sample_enable;
    logic        sample_clk;
    logic        sample_capture;
    logic [31:0] sample;
    logic [4:0]  sample_count [CHANNELS];
    logic [4:0]  sideband_count;
    logic [7:0]  sideband_address;
    logic        sideband_access;
    logic        sideband_enable;
    logic        clear_enable;
    logic [31:0] sideband_read;
    logic [31:0] clear_read;

    logic        filter_load_enable;
    logic        filter_load_clk;
    logic        rotation_load_enable;
    logic        rotation_load_clk;
    logic        offer_enable;
    logic        offer_clk;

    // Control clock
    assign control_enable = !stall;

    hrc_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Inputs from the corner, registered on arrival. Clearing reads as
    // asserted during reset, so nothing is popped before the control's own
    // clearing has arrived. Port B meanwhile writes zero into word 0, which
    // the clearing does anyway.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            clearing_q <= 1'b1;
            clear_address_q <= '0;
        end else begin
            take_q <= replica_take;
            clearing_q <= clearing;
            clear_address_q <= clear_address;
        end
    end

    // Stage hand-over, from the offer back to the FIFO
    assign offer_accept = !offer_full || take_q;

    assign rotation_done = rotation_full && (rotation_step == CORDIC_DONE);
    assign rotation_leave = rotation_done && offer_accept;
    assign rotation_accept = !rotation_full || rotation_leave;
    assign rotation_iterate = rotation_full && (rotation_step != CORDIC_DONE);

    assign filter_done = filter_full && (filter_tap == FILTER_DONE);
    assign filter_leave = filter_done && rotation_accept;
    assign filter_accept = !filter_full || filter_leave;
    assign filter_active = filter_full && (filter_tap != FILTER_DONE);
    assign filter_capture = filter_full && (filter_tap == 5'd0);

    assign vector_done = vector_full && (vector_step == CORDIC_DONE);
    assign vector_leave = vector_done && filter_accept;
    assign vector_accept = !vector_full || vector_leave;
    assign vector_iterate = vector_full && (vector_step != CORDIC_DONE);

    assign pop = fifo_valid && vector_accept && !clearing_q;

    // Stage state
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_full <= 1'b0;
            vector_step <= '0;
            filter_full <= 1'b0;
            filter_tap <= '0;
            rotation_full <= 1'b0;
            rotation_step <= '0;
            offer_full <= 1'b0;
        end else begin
            if (pop) begin
                vector_full <= 1'b1;
                vector_step <= '0;
            end else begin
                if (vector_leave) begin
                    vector_full <= 1'b0;
                end
                if (vector_iterate) begin
                    vector_step <= vector_step + 4'd1;
                end
            end

            if (vector_leave) begin
                filter_full <= 1'b1;
                filter_tap <= '0;
            end else begin
                if (filter_leave) begin
                    filter_full <= 1'b0;
                end
                if (filter_active) begin
                    filter_tap <= filter_tap + 5'd1;
                end
            end

            if (filter_leave) begin
                rotation_full <= 1'b1;
                rotation_step <= '0;
            end else begin
                if (rotation_leave) begin
                    rotation_full <= 1'b0;
                end
                if (rotation_iterate) begin
                    rotation_step <= rotation_step + 4'd1;
                end
            end

            if (rotation_leave) begin
                offer_full <= 1'b1;
            end else if (take_q) begin
                offer_full <= 1'b0;
            end
        end
    end

    // Sideband buffer. The composite is read in vector step 0 and written
    // back in step 1. The read word is registered in the macro wrapper at
    // the end of step 1 and copied into the sample register in step 2, so
    // that register holds d[n] up to the write and d[n-32] after it.
    assign sample_capture = vector_full && (vector_step == 4'd2);
    assign sample_enable = !stall && (pop || sample_capture);

    hrc_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample <= sample_capture ? sideband_read : {fifo_i, fifo_q};
    end

    always_ff @(posedge control_clk) begin
        if (pop) begin
            vector_chan <= fifo_chan;
        end
    end

    assign sideband_count = sample_count[vector_chan];
    assign sideband_address = {vector_chan, sideband_count};
    assign sideband_access = vector_full && (vector_step[3:1] == 3'd0);

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        logic count_enable;
        logic count_clk;

        assign count_enable = !stall && vector_full && (vector_step == 4'd1) && (vector_chan == 3'(channel));

        hrc_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (count_enable),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                sample_count[channel] <= '0;
            end else begin
                sample_count[channel] <= sideband_count + 5'd1;
            end
        end
    end

    // Port A serves the samples and port B the clearing, which never overlap
    assign sideband_enable = !stall && sideband_access;
    assign clear_enable = !stall && clearing_q;

    hrc_sram u_sideband_ram (
        .clk          (clk),
        .register_clk (control_clk),
        .scan_en      (scan_en),
        .a_enable     (sideband_enable),
        .a_write      (vector_step[0]),
        .a_address    (sideband_address),
        .a_write_data (sample),
        .a_read_data  (sideband_read),
        .b_enable     (clear_enable),
        .b_write      (1'b1),
        .b_address    (clear_address_q),
        .b_write_data (32'd0),
        .b_read_data  (clear_read)
    );

    // Host demodulator
    hrc_vector_cordic u_vector (
        .clk      (clk),
        .scan_en  (scan_en),
        .stall    (stall),
        .load     (pop),
        .iterate  (vector_iterate),
        .step     (vector_step),
        .sample_i (fifo_i),
        .sample_q (fifo_q),
        .phase    (vector_phase)
    );

    hrc_fe_lowpass #(
        .CHANNELS (CHANNELS)
    ) u_lowpass (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .stall     (stall),
        .prepare   (sample_capture),
        .load      (vector_leave),
        .load_chan (vector_chan),
        .phase     (vector_phase),
        .active    (filter_active),
        .tap       (filter_tap),
        .chan      (filter_chan),
        .sum       (filter_sum)
    );

    assign filter_load_enable = !stall && vector_leave;

    hrc_clock_gate u_filter_load_gate (
        .clk         (clk),
        .enable      (filter_load_enable),
        .test_enable (scan_en),
        .gated_clk   (filter_load_clk)
    );

    always_ff @(posedge filter_load_clk) begin
        filter_chan <= vector_chan;
        filter_delayed <= sample;
    end

    // Remodulator
    hrc_phase_accumulator #(
        .CHANNELS (CHANNELS)
    ) u_accumulator (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .stall         (stall),
        .capture       (filter_capture),
        .update        (filter_leave),
        .chan          (filter_chan),
        .frequency_sum (filter_sum),
        .phase         (rotation_phase)
    );

    hrc_rotation_cordic u_rotation (
        .clk       (clk),
        .scan_en   (scan_en),
        .stall     (stall),
        .load      (filter_leave),
        .iterate   (rotation_iterate),
        .step      (rotation_step),
        .phase     (rotation_phase),
        .replica_i (rotation_i),
        .replica_q (rotation_q)
    );

    assign rotation_load_enable = !stall && filter_leave;

    hrc_clock_gate u_rotation_load_gate (
        .clk         (clk),
        .enable      (rotation_load_enable),
        .test_enable (scan_en),
        .gated_clk   (rotation_load_clk)
    );

    always_ff @(posedge rotation_load_clk) begin
        rotation_chan <= filter_chan;
        rotation_delayed <= filter_delayed;
    end

    // Offer to the control
    assign offer_enable = !stall && rotation_leave;

    hrc_clock_gate u_offer_gate (
        .clk         (clk),
        .enable      (offer_enable),
        .test_enable (scan_en),
        .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
        offer_chan <= rotation_chan;
        offer_i <= rotation_i;
        offer_q <= rotation_q;
        offer_delayed <= rotation_delayed;
    end

    assign replica_valid = offer_full;
    assign replica_chan = offer_chan;
    assign replica_i = offer_i;
    assign replica_q = offer_q;
    assign delayed_i = offer_delayed[31:16];
    assign delayed_q = offer_delayed[15:0];

endmodule
