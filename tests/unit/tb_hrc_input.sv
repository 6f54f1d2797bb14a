// Unit bench: input register and FIFO at four lanes, and at two lanes for
// the unserved-tag drop

module tb_hrc_input;

    typedef struct packed {
        logic [2:0]  chan;
        logic [15:0] i;
        logic [15:0] q;
    } sample_t;

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    sample_t     in_sample;
    logic        clearing;
    logic        stall;
    logic        pop;

    logic        valid_4;
    sample_t     head_4;
    logic        overflow_4;
    logic        clearing_4;
    logic        unserved_4;
    logic [3:0]  level_4;

    logic        valid_2;
    sample_t     head_2;
    logic        overflow_2;
    logic        clearing_2;
    logic        unserved_2;
    logic [3:0]  level_2;

    int          errors;
    int          overflow_count_4;
    int          clearing_count_4;
    int          unserved_count_4;
    int          overflow_count_2;
    int          clearing_count_2;
    int          unserved_count_2;

    sample_t     expected_4 [$];
    sample_t     expected_2 [$];
    logic        driven_valid [2];
    sample_t     driven_sample [2];
    logic        decision_clearing;

    initial begin
        clk = 1'b0;
        forever #3 clk = ~clk;
    end

    hrc_input #(
        .LANES (4)
    ) u_dut_4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .in_chan       (in_sample.chan),
        .in_i          (in_sample.i),
        .in_q          (in_sample.q),
        .clearing      (clearing),
        .stall         (stall),
        .pop           (pop),
        .fifo_valid    (valid_4),
        .fifo_chan     (head_4.chan),
        .fifo_i        (head_4.i),
        .fifo_q        (head_4.q),
        .drop_overflow (overflow_4),
        .drop_clearing (clearing_4),
        .drop_unserved (unserved_4),
        .fifo_level    (level_4)
    );

    hrc_input #(
        .LANES (2)
    ) u_dut_2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .in_chan       (in_sample.chan),
        .in_i          (in_sample.i),
        .in_q          (in_sample.q),
        .clearing      (clearing),
        .stall         (stall),
        .pop           (pop),
        .fifo_valid    (valid_2),
        .fifo_chan     (head_2.chan),
        .fifo_i        (head_2.i),
        .fifo_q        (head_2.q),
        .drop_overflow (overflow_2),
        .drop_clearing (clearing_2),
        .drop_unserved (unserved_2),
        .fifo_level    (level_2)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Pulse counters
    always @(posedge clk) begin
        if (rst_n) begin
            overflow_count_4 += int'(overflow_4);
            clearing_count_4 += int'(clearing_4);
            unserved_count_4 += int'(unserved_4);
            overflow_count_2 += int'(overflow_2);
            clearing_count_2 += int'(clearing_2);
            unserved_count_2 += int'(unserved_2);
            check(int'(overflow_4) + int'(clearing_4) + int'(unserved_4) <= 1, "two drop pulses at four lanes");
            check(int'(overflow_2) + int'(clearing_2) + int'(unserved_2) <= 1, "two drop pulses at two lanes");
        end
    end

    // Scoreboard. The pulses seen at a falling edge belong to the sample
    // driven two cycles earlier, and clearing counts in the cycle after the
    // sample was driven. Pops are taken from the head at the same
    // falling edge as they are decided.
    always @(negedge clk) begin
        if (rst_n) begin
            if (driven_valid[1]) begin
                if (!(overflow_4 || clearing_4 || unserved_4)) begin
                    expected_4.push_back(driven_sample[1]);
                end
                if (!(overflow_2 || clearing_2 || unserved_2)) begin
                    expected_2.push_back(driven_sample[1]);
                end
                check(clearing_4 == decision_clearing, "clearing drop at four lanes");
                check(clearing_2 == decision_clearing, "clearing drop at two lanes");
                check(!unserved_4, "unserved drop at four lanes");
                check(unserved_2 == (!decision_clearing && driven_sample[1].chan >= 3'd4), "unserved drop at two lanes");
            end else begin
                check(!(overflow_4 || clearing_4 || unserved_4), "drop pulse without a sample at four lanes");
                check(!(overflow_2 || clearing_2 || unserved_2), "drop pulse without a sample at two lanes");
            end
            check(int'(level_4) == expected_4.size(), $sformatf("level %0d at four lanes, expected %0d", level_4, expected_4.size()));
            check(int'(level_2) == expected_2.size(), $sformatf("level %0d at two lanes, expected %0d", level_2, expected_2.size()));
            check(valid_4 == (expected_4.size() != 0), "fifo_valid at four lanes");
            check(valid_2 == (expected_2.size() != 0), "fifo_valid at two lanes");
            if (valid_4) begin
                check(head_4 == expected_4[0], "head at four lanes");
            end
            if (valid_2) begin
                check(head_2 == expected_2[0], "head at two lanes");
            end
        end
    end

    always @(posedge clk) begin
        driven_valid[1] <= driven_valid[0];
        driven_sample[1] <= driven_sample[0];
        decision_clearing <= clearing;
        driven_valid[0] <= in_valid;
        driven_sample[0] <= in_sample;
        if (rst_n && pop && !stall) begin
            if (valid_4) begin
                void'(expected_4.pop_front());
            end
            if (valid_2) begin
                void'(expected_2.pop_front());
            end
        end
    end

    task automatic send(input logic [2:0] chan, input int value);
        in_valid = 1'b1;
        in_sample.chan = chan;
        in_sample.i = 16'(value);
        in_sample.q = 16'(-value);
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    task automatic settle();
        repeat (3) @(negedge clk);
    endtask

    initial begin
        errors = 0;
        overflow_count_4 = 0;
        clearing_count_4 = 0;
        unserved_count_4 = 0;
        overflow_count_2 = 0;
        clearing_count_2 = 0;
        unserved_count_2 = 0;
        driven_valid = '{1'b0, 1'b0};
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_sample = '0;
        clearing = 1'b0;
        stall = 1'b1;
        pop = 1'b1;
        // Reset from the start, and once more, so that a two-state simulator
        // also sees a falling edge at the registers behind clock gates
        #1;
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check(!$isunknown({valid_4, overflow_4, clearing_4, unserved_4, level_4, valid_2, overflow_2, clearing_2, unserved_2, level_2}),
              "unknown control output after reset");

        // Exactly eight fit while the read side is stalled
        for (int k = 0; k < 8; k++) begin
            send(3'(k % 4), 100 + k);
        end
        settle();
        check(level_4 == 4'd8 && level_2 == 4'd8, "eight samples do not fit");
        check(overflow_count_4 == 0 && overflow_count_2 == 0, "overflow before the ninth sample");
        check(head_4.i == 16'd100, "stalled pop moved the head");

        // The ninth is dropped
        send(3'd1, 200);
        settle();
        check(overflow_count_4 == 1 && overflow_count_2 == 1, "ninth sample not dropped as overflow");
        check(level_4 == 4'd8, "level after the ninth sample");

        // Unserved tag beats overflow, clearing beats both
        send(3'd5, 201);
        settle();
        check(overflow_count_4 == 2 && unserved_count_4 == 0, "tag 5 at four lanes");
        check(overflow_count_2 == 1 && unserved_count_2 == 1, "unserved tag did not beat overflow");
        send(3'd5, 202);
        clearing = 1'b1;
        send(3'd1, 203);
        @(negedge clk);
        clearing = 1'b0;
        settle();
        check(clearing_count_4 == 2 && clearing_count_2 == 2, "clearing drops");
        check(overflow_count_4 == 2 && overflow_count_2 == 1 && unserved_count_2 == 1, "clearing did not beat the others");

        // Push and pop in one cycle while full
        in_valid = 1'b1;
        in_sample = '{chan: 3'd2, i: 16'd300, q: 16'hFED4};
        @(negedge clk);
        in_valid = 1'b0;
        stall = 1'b0;
        @(negedge clk);
        stall = 1'b1;
        settle();
        check(level_4 == 4'd8 && level_2 == 4'd8, "push and pop at full changed the level");
        check(overflow_count_4 == 2 && overflow_count_2 == 1, "push at full with a pop was dropped");
        check(head_4.i == 16'd101, "pop at full did not advance the head");

        // Drain in order
        stall = 1'b0;
        repeat (10) @(negedge clk);
        check(level_4 == 4'd0 && !valid_4, "FIFO not empty after draining");

        // Random traffic against the scoreboard
        for (int cycle = 0; cycle < 3000; cycle++) begin
            in_valid = ($urandom % 100) < 60;
            in_sample.chan = 3'($urandom);
            in_sample.i = 16'($urandom);
            in_sample.q = 16'($urandom);
            clearing = ($urandom % 100) < 3;
            stall = ($urandom % 100) < 40;
            pop = ($urandom % 100) < 60;
            @(negedge clk);
        end
        in_valid = 1'b0;
        clearing = 1'b0;
        stall = 1'b0;
        pop = 1'b1;
        repeat (12) @(negedge clk);
        check(level_4 == 4'd0 && level_2 == 4'd0, "FIFO not empty after random traffic");
        check(overflow_count_4 > 10, $sformatf("random traffic filled the FIFO only %0d times", overflow_count_4));

        if (errors != 0) begin
            $fatal(1, "tb_hrc_input: %0d errors", errors);
        end
        $display("PASS tb_hrc_input");
        $finish;
    end

endmodule
