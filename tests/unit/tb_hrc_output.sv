// Unit bench: output register, transfer flag and ready copies

module tb_hrc_output;

    logic        clk;
    logic        rst_n;
    logic        out_ready;
    logic        residual_valid;
    logic [2:0]  residual_chan;
    logic [15:0] residual_i;
    logic [15:0] residual_q;
    logic        out_valid;
    logic [2:0]  out_chan;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic        stall_upper;
    logic        stall_bottom;
    logic        stall_corner;

    int          errors;
    int          spacing;
    logic        producing;
    int          countdown;
    int          produced;
    int          received;
    logic [34:0] sent [$];
    logic [34:0] offered_word;
    logic        ready_previous;
    logic        waiting;
    logic [34:0] waiting_word;

    initial begin
        clk = 1'b0;
        forever #3 clk = ~clk;
    end

    hrc_output u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .out_ready      (out_ready),
        .residual_valid (residual_valid),
        .residual_chan  (residual_chan),
        .residual_i     (residual_i),
        .residual_q     (residual_q),
        .out_valid      (out_valid),
        .out_chan       (out_chan),
        .out_i          (out_i),
        .out_q          (out_q),
        .stall_upper    (stall_upper),
        .stall_bottom   (stall_bottom),
        .stall_corner   (stall_corner)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Producer: one residual every spacing non-stalled cycles, frozen by the
    // corner stall like the subtractor
    assign {residual_chan, residual_i, residual_q} = offered_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
            countdown <= spacing - 1;
        end else if (!stall_corner) begin
            if (countdown == 0 && producing) begin
                residual_valid <= 1'b1;
                offered_word <= {3'(produced), 16'(produced * 7), 16'(~produced)};
                sent.push_back({3'(produced), 16'(produced * 7), 16'(~produced)});
                produced <= produced + 1;
                countdown <= spacing - 1;
            end else begin
                residual_valid <= 1'b0;
                countdown <= countdown - 1;
            end
        end
    end

    // Sink and checks
    always @(posedge clk) begin
        if (rst_n) begin
            check(stall_upper == !ready_previous, "upper ready copy");
            check(stall_bottom == !ready_previous, "bottom ready copy");
            check(stall_corner == !ready_previous, "corner ready copy");
            if (waiting) begin
                check(out_valid, "out_valid fell before the word was taken");
                check({out_chan, out_i, out_q} == waiting_word, "word changed before it was taken");
            end
            if (out_valid && out_ready) begin
                if (sent.size() == 0) begin
                    check(1'b0, "transfer without a word");
                end else begin
                    check({out_chan, out_i, out_q} == sent[0], $sformatf("word %0d transferred out of order or twice", received));
                    void'(sent.pop_front());
                end
                received <= received + 1;
            end
            waiting <= out_valid && !out_ready;
            waiting_word <= {out_chan, out_i, out_q};
        end
        ready_previous <= rst_n ? out_ready : 1'b0;
    end

    task automatic wait_for_offer();
        while (!(residual_valid && !stall_corner)) begin
            @(negedge clk);
        end
    endtask

    initial begin
        errors = 0;
        produced = 0;
        received = 0;
        spacing = 24;
        producing = 1'b1;
        waiting = 1'b0;
        offered_word = '0;
        ready_previous = 1'b0;
        rst_n = 1'b0;
        out_ready = 1'b0;
        // Reset from the start, and once more, so that a two-state simulator
        // also sees a falling edge at the registers behind clock gates
        #1;
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        check(!out_valid && stall_corner && stall_upper && stall_bottom, "reset state");
        check(!$isunknown({out_valid, out_chan, out_i, out_q, stall_upper, stall_bottom, stall_corner}), "unknown output after reset");
        rst_n = 1'b1;
        out_ready = 1'b1;

        // Plain transfers
        repeat (100) @(negedge clk);
        check(received == 4 && !out_valid, "plain transfers");

        // Ready falls in the cycle the word is offered, then rises after a
        // long stall: the word leaves once, while the stall still reads high
        wait_for_offer();
        out_ready = 1'b0;
        @(negedge clk);
        check(out_valid, "offered word not loaded as ready fell");
        repeat (12) @(negedge clk);
        check(out_valid && stall_corner, "word lost during the stall");
        begin
            int count_before;
            count_before = received;
            out_ready = 1'b1;
            @(negedge clk);
            check(received == count_before + 1, "held word not taken when ready rose");
            check(!out_valid, "held word offered twice");
        end

        // Ready falls in the cycle before the offer, so the residual waits
        // in front of the register
        while (!(countdown == 0 && !stall_corner)) begin
            @(negedge clk);
        end
        out_ready = 1'b0;
        repeat (2) @(negedge clk);
        check(residual_valid && stall_corner && !out_valid, "residual not held in front of the register");
        repeat (6) @(negedge clk);
        out_ready = 1'b1;
        repeat (4) @(negedge clk);
        check(sent.size() == 0, "residual held during the stall was not transferred");

        // Random ready, with wide and then dense residuals
        for (int phase = 0; phase < 2; phase++) begin
            spacing = (phase == 0) ? 24 : 2;
            for (int burst = 0; burst < 300; burst++) begin
                out_ready = 1'b0;
                repeat (1 + $urandom % 16) @(negedge clk);
                out_ready = 1'b1;
                repeat (1 + $urandom % 20) @(negedge clk);
            end
        end
        out_ready = 1'b1;
        producing = 1'b0;
        repeat (60) @(negedge clk);
        check(sent.size() == 0, "words left behind");
        check(received == produced, $sformatf("%0d words sent, %0d received", produced, received));

        if (errors != 0) begin
            $fatal(1, "tb_hrc_output: %0d errors", errors);
        end
        $display("PASS tb_hrc_output: %0d words", received);
        $finish;
    end

endmodule
