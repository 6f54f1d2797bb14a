// Unit bench: SRAM wrapper with the kit's functional macro model

module tb_hrc_sram;

    logic        clk;
    logic        register_clk;
    logic        hold;
    logic        scan_en;
    logic        a_enable;
    logic        a_write;
    logic [7:0]  a_address;
    logic [31:0] a_write_data;
    logic [31:0] a_read_data;
    logic        b_enable;
    logic        b_write;
    logic [7:0]  b_address;
    logic [31:0] b_write_data;
    logic [31:0] b_read_data;
    int          errors;

    initial begin
        clk = 1'b0;
        forever #3 clk = ~clk;
    end

    hrc_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (!hold),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    hrc_sram u_dut (
        .clk          (clk),
        .register_clk (register_clk),
        .scan_en      (scan_en),
        .a_enable     (a_enable),
        .a_write      (a_write),
        .a_address    (a_address),
        .a_write_data (a_write_data),
        .a_read_data  (a_read_data),
        .b_enable     (b_enable),
        .b_write      (b_write),
        .b_address    (b_address),
        .b_write_data (b_write_data),
        .b_read_data  (b_read_data)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    function automatic logic [31:0] pattern(input int address);
        return 32'hA5000000 ^ (address * 32'h00010203);
    endfunction

    task automatic idle();
        a_enable = 1'b0;
        b_enable = 1'b0;
        a_write = 1'b0;
        b_write = 1'b0;
    endtask

    initial begin
        errors = 0;
        hold = 1'b0;
        scan_en = 1'b0;
        a_address = '0;
        b_address = '0;
        a_write_data = '0;
        b_write_data = '0;
        idle();

        // Fill through B, read back through A, one cycle of latency after
        // the read register
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            b_enable = 1'b1;
            b_write = 1'b1;
            b_address = 8'(address);
            b_write_data = pattern(address);
        end
        @(negedge clk);
        idle();
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            a_enable = 1'b1;
            a_address = 8'(address);
            if (address >= 2) begin
                check(a_read_data == pattern(address - 2), $sformatf("A read of %0d", address - 2));
            end
        end

        // Both ports at once: A writes, B reads another word
        @(negedge clk);
        a_enable = 1'b1;
        a_write = 1'b1;
        a_address = 8'd7;
        a_write_data = 32'h12345678;
        b_enable = 1'b1;
        b_write = 1'b0;
        b_address = 8'd9;
        @(negedge clk);
        a_write = 1'b0;
        a_address = 8'd7;
        b_enable = 1'b0;
        @(negedge clk);
        check(b_read_data == pattern(9), "B read beside an A write");
        idle();
        @(negedge clk);
        check(a_read_data == 32'h12345678, "A write then read");

        // Gated read register holds its word
        a_enable = 1'b1;
        a_address = 8'd20;
        repeat (2) @(negedge clk);
        check(a_read_data == pattern(20), "read register before hold");
        a_address = 8'd21;
        hold = 1'b1;
        repeat (3) @(negedge clk);
        check(a_read_data == pattern(20), "read register changed while held");
        hold = 1'b0;
        idle();
        @(negedge clk);
        check(a_read_data == pattern(21), "read register after hold");

        // No write reaches the array during scan shift
        scan_en = 1'b1;
        b_enable = 1'b1;
        b_write = 1'b1;
        b_address = 8'd30;
        b_write_data = 32'hDEADBEEF;
        @(negedge clk);
        idle();
        scan_en = 1'b0;
        a_enable = 1'b1;
        a_address = 8'd30;
        repeat (2) @(negedge clk);
        check(a_read_data == pattern(30), "write during scan shift reached the array");
        idle();

        if (errors != 0) begin
            $fatal(1, "tb_hrc_sram: %0d errors", errors);
        end
        $display("PASS tb_hrc_sram");
        $finish;
    end

endmodule
