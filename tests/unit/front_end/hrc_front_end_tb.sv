// Unit bench of the front end against the model's replica and delayed composite
`timescale 1ns/1ps

module hrc_front_end_tb;

    parameter int LANES = 4;

    localparam int CHANNELS = 2 * LANES;
    localparam int PASS_CYCLES = 96 / LANES;
    localparam int MAX_SAMPLES = 4096;
    localparam int WATCHDOG_CYCLES = 3000;

    // Control options
    logic [1023:0] folder;
    int          stall_percent;
    int          fast;
    int          throughput_limit;
    int          burst;

    logic [63:0] stimulus [MAX_SAMPLES];
    logic [71:0] expected [MAX_SAMPLES];
    int          total;

    logic        clk;
    logic        rst_n;
    logic        stall;
    logic        clearing;
    logic [7:0]  clear_address;
    logic        fifo_valid;
    logic [2:0]  fifo_chan;
    logic [15:0] fifo_i;
    logic [15:0] fifo_q;
    logic        pop;
    logic        replica_valid;
    logic [2:0]  replica_chan;
    logic [15:0] replica_i;
    logic [15:0] replica_q;
    logic [15:0] delayed_i;
    logic [15:0] delayed_q;
    logic        replica_take;

    hrc_front_end #(
        .LANES (LANES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .stall         (stall),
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

    // Clock
    real half_period;

    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 6.221;
        end
        half_period = period_ns / 2.0;
        clk = 1'b0;
        forever begin
            #(half_period) clk = ~clk;
        end
    end

    // Vectors and options
    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $error("no +vectors folder given");
            $finish;
        end
        if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("fast=%d", fast)) begin
            fast = 0;
        end
        if (!$value$plusargs("throughput_limit=%d", throughput_limit)) begin
            throughput_limit = 0;
        end
        if (!$value$plusargs("burst=%d", burst)) begin
            burst = 48;
        end
        for (int index = 0; index < MAX_SAMPLES; index++) begin
            stimulus[index] = '0;
        end
        $readmemh($sformatf("%0s/stimulus.hex", folder), stimulus);
        $readmemh($sformatf("%0s/expected.hex", folder), expected);
        total = 0;
        while (total < MAX_SAMPLES && stimulus[total][63:56] == 8'h01) begin
            total++;
        end
        if (total == 0) begin
            $error("no samples read from %0s", folder);
            $finish;
        end
    end

    // Cycle count and reset
    longint cycle;

    initial begin
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
    end

    always_ff @(posedge clk) begin
        cycle <= rst_n ? cycle + 1 : 0;
    end

    // Stall in bursts of 1 to 16 cycles, registered like the ready copies
    int stall_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
            stall_left <= 0;
        end else if (stall_left > 0) begin
            stall <= 1'b1;
            stall_left <= stall_left - 1;
        end else if ($urandom_range(999) < 10 * stall_percent) begin
            stall <= 1'b1;
            stall_left <= $urandom_range(15);
        end else begin
            stall <= 1'b0;
        end
    end

    // Memory clearing, as the control runs it, with registers that freeze on the stall
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= '0;
        end else if (!stall && clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    // Arrivals and the FIFO. Arrivals follow the stimulus timing from the end of
    // clearing on and never wait for the stall.
    int     arrived;
    int     popped;
    longint next_arrival;
    int     fifo_peak;
    longint pop_cycle [MAX_SAMPLES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= 0;
            popped <= 0;
            next_arrival <= -1;
            fifo_peak <= 0;
        end else begin
            if (next_arrival < 0 && !clearing) begin
                next_arrival <= cycle + longint'(stimulus[0][55:40]);
            end else if (next_arrival >= 0 && arrived < total && cycle >= next_arrival) begin
                arrived <= arrived + 1;
                if (arrived + 1 < total) begin
                    next_arrival <= cycle + longint'(stimulus[arrived+1][55:40]);
                end
            end
            if (pop && fifo_valid && !stall) begin
                pop_cycle[popped] <= cycle;
                popped <= popped + 1;
            end
            if (arrived - popped > fifo_peak) begin
                fifo_peak <= arrived - popped;
            end
        end
    end

    assign fifo_valid = popped < arrived;
    assign fifo_chan = stimulus[popped][34:32];
    assign fifo_i = stimulus[popped][31:16];
    assign fifo_q = stimulus[popped][15:0];

    // Control side, with registers on its own side of the border
    logic        seen_valid;
    logic [2:0]  seen_chan;
    logic [15:0] seen_i;
    logic [15:0] seen_q;
    logic [15:0] seen_delayed_i;
    logic [15:0] seen_delayed_q;
    int          holdoff;
    int          checked;
    int          errors;
    longint      take_cycle [MAX_SAMPLES];
    longint      valid_cycle;
    longint      first_latency;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
            replica_take <= 1'b0;
            holdoff <= 0;
            checked <= 0;
            errors <= 0;
            first_latency <= -1;
        end else if (!stall) begin
            seen_valid <= replica_valid;
            seen_chan <= replica_chan;
            seen_i <= replica_i;
            seen_q <= replica_q;
            seen_delayed_i <= delayed_i;
            seen_delayed_q <= delayed_q;
            replica_take <= 1'b0;

            if (holdoff > 0) begin
                holdoff <= holdoff - 1;
            end else if (seen_valid && checked < total && ($urandom_range(3) != 0 || fast != 0)) begin
                if ({5'd0, seen_chan} != expected[checked][71:64]
                    || seen_i != expected[checked][63:48]
                    || seen_q != expected[checked][47:32]
                    || seen_delayed_i != expected[checked][31:16]
                    || seen_delayed_q != expected[checked][15:0]) begin
                    $display("BENCH FAIL sample %0d: chan %0d replica (%0d, %0d) delayed (%0d, %0d), expected chan %0d replica (%0d, %0d) delayed (%0d, %0d)",
                             checked, seen_chan, $signed(seen_i), $signed(seen_q),
                             $signed(seen_delayed_i), $signed(seen_delayed_q),
                             expected[checked][71:64], $signed(expected[checked][63:48]),
                             $signed(expected[checked][47:32]), $signed(expected[checked][31:16]),
                             $signed(expected[checked][15:0]));
                    errors <= errors + 1;
                end
                if (checked == 0) begin
                    first_latency <= valid_cycle - pop_cycle[0];
                end
                take_cycle[checked] <= cycle;
                checked <= checked + 1;
                replica_take <= 1'b1;

                // The registered valid shows the taken sample for three more cycles
                holdoff <= fast != 0 ? 3 : PASS_CYCLES - 1;
            end
        end
    end

    // First rise of replica_valid
    logic offered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offered <= 1'b0;
            valid_cycle <= 0;
        end else if (replica_valid && !offered) begin
            offered <= 1'b1;
            valid_cycle <= cycle;
        end
    end

    // Rules at the interface
    always_ff @(posedge clk) begin
        if (rst_n && $isunknown({pop, replica_valid})) begin
            $display("BENCH FAIL pop or replica_valid unknown after reset");
            $error("unknown control output");
        end
        if (rst_n && pop && !fifo_valid) begin
            $display("BENCH FAIL pop without a sample in the FIFO");
            $error("pop without a sample");
        end
        if (rst_n && pop && clearing) begin
            $display("BENCH FAIL pop during clearing");
            $error("pop during clearing");
        end
    end

    // Watchdog and the end of the run
    longint last_progress;

    always_ff @(posedge clk) begin
        if (!rst_n || replica_take || clearing) begin
            last_progress <= cycle;
        end else if (cycle - last_progress > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL no progress for %0d cycles, %0d of %0d samples checked", WATCHDOG_CYCLES, checked, total);
            $finish;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && checked == total && total > 0) begin
            finish_run();
        end
    end

    task automatic finish_run();
        longint span;
        int     period;
        int     failed;
        failed = errors;
        $display("samples %0d, checked %0d, mismatches %0d, FIFO peak %0d", total, checked, errors, fifo_peak);
        $display("latency from the first pop to replica_valid: %0d cycles", first_latency);
        if (popped != total) begin
            $display("BENCH FAIL %0d samples popped of %0d", popped, total);
            failed++;
        end
        if (burst > 16 && burst <= total) begin
            span = take_cycle[total-1] - take_cycle[total-burst+8];
            period = int'(span) / (burst - 9);
            $display("cycles per sample over the last %0d of the burst: %0d.%02d", burst - 8,
                     period, int'((span * 100) / (burst - 9)) % 100);
            if (throughput_limit > 0 && span > longint'(throughput_limit * (burst - 9))) begin
                $display("BENCH FAIL throughput below one sample per %0d cycles", throughput_limit);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d faults", failed);
        end
        $finish;
    endtask

endmodule
