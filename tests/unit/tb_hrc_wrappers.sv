// Unit bench: clock gate, synchronizer and reset synchronizer

module tb_hrc_wrappers;

    logic       clk = 1'b0;
    logic       enable = 1'b0;
    logic       test_enable = 1'b0;
    logic       gated_clk;
    logic       sync_rst_n = 1'b1;
    logic [2:0] sync_d = 3'b000;
    logic [2:0] sync_q;
    logic       async_rst_n = 1'b1;
    logic       scan_mode = 1'b0;
    logic       reset_out;
    int         errors = 0;
    int         gated_edges = 0;

    always #3 clk = ~clk;

    hrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    hrc_sync #(
        .WIDTH       (3),
        .RESET_VALUE (3'b101)
    ) u_sync (
        .clk   (clk),
        .rst_n (sync_rst_n),
        .d     (sync_d),
        .q     (sync_q)
    );

    hrc_reset_sync u_reset_sync (
        .clk         (clk),
        .async_rst_n (async_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (reset_out)
    );

    always @(posedge gated_clk) begin
        gated_edges <= gated_edges + 1;
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    task automatic count_edges(input int cycles, output int counted);
        int start;
        start = gated_edges;
        repeat (cycles) @(negedge clk);
        counted = gated_edges - start;
    endtask

    initial begin
        int counted;

        // Clock gate
        #1;
        sync_rst_n = 1'b0;
        async_rst_n = 1'b0;
        @(negedge clk);
        count_edges(4, counted);
        check(counted == 0, "gate closed passes edges");
        enable = 1'b1;
        count_edges(4, counted);
        check(counted == 4, "gate open misses edges");
        enable = 1'b0;
        test_enable = 1'b1;
        count_edges(3, counted);
        check(counted == 3, "test enable does not open the gate");
        test_enable = 1'b0;

        // Enable raised while the clock is high must wait for the next edge
        @(posedge clk);
        #1;
        enable = 1'b1;
        #1;
        check(gated_clk == 1'b0, "gated clock glitches on a late enable");
        enable = 1'b0;

        // Synchronizer
        @(negedge clk);
        check(sync_q == 3'b101, "synchronizer reset value");
        sync_rst_n = 1'b1;
        sync_d = 3'b010;
        @(negedge clk);
        check(sync_q == 3'b101, "synchronizer passes data after one edge");
        @(negedge clk);
        check(sync_q == 3'b010, "synchronizer misses data after two edges");
        #1;
        sync_rst_n = 1'b0;
        #0.5;
        check(sync_q == 3'b101, "synchronizer reset is not asynchronous");
        sync_rst_n = 1'b1;

        // Reset synchronizer
        @(negedge clk);
        check(reset_out == 1'b0, "reset output high while asserted");
        async_rst_n = 1'b1;
        @(negedge clk);
        check(reset_out == 1'b0, "reset released after one edge");
        @(negedge clk);
        check(reset_out == 1'b1, "reset not released after two edges");
        #1;
        async_rst_n = 1'b0;
        #0.5;
        check(reset_out == 1'b0, "reset assertion is not asynchronous");

        // Scan bypass
        scan_mode = 1'b1;
        #0.5;
        check(reset_out == 1'b0, "scan bypass while asserted");
        async_rst_n = 1'b1;
        #0.5;
        check(reset_out == 1'b1, "scan bypass does not follow the port");
        scan_mode = 1'b0;
        #0.5;
        check(reset_out == 1'b0, "synchronized reset lost after scan");

        if (errors != 0) begin
            $fatal(1, "tb_hrc_wrappers: %0d errors", errors);
        end
        $display("PASS tb_hrc_wrappers");
        $finish;
    end

endmodule
