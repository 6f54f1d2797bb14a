// Shift bench of the stitched netlist, which holds each chain to its traced length

`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains_pkg::*;

    localparam int WALK_BITS = 32;
    localparam int RANDOM_BITS = 512;
    localparam int PATTERN_BITS = 2 * WALK_BITS + RANDOM_BITS;
    localparam int MAX_LENGTH = 4096;

    logic        tester_clock = 1'b0;
    logic [11:0] scan_in = 'x;
    logic [11:0] scan_out;
    logic        out_valid;
    logic [2:0]  out_chan;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    // One 25 MHz tester clock drives both clock ports in phase
    always #20 tester_clock = ~tester_clock;

    hrc dut (
        .clk       (tester_clock),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_chan   (3'd0),
        .in_i      (16'd0),
        .in_q      (16'd0),
        .out_valid (out_valid),
        .out_ready (1'b1),
        .out_chan  (out_chan),
        .out_i     (out_i),
        .out_q     (out_q),
        .pclk      (tester_clock),
        .presetn   (1'b1),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .paddr     (12'd0),
        .pwdata    (32'd0),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Pattern per chain: a walking one, a walking zero, then a pseudo-random stream
    bit pattern [CHAINS][PATTERN_BITS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit [31:0] lfsr = 32'h1 + 32'(chain) * 32'h9e3779b9;
            for (int index = 0; index < WALK_BITS; index++) begin
                pattern[chain][index] = (index == chain);
                pattern[chain][WALK_BITS + index] = (index != chain + 8);
            end
            for (int index = 2 * WALK_BITS; index < PATTERN_BITS; index++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][index] = lfsr[0];
            end
        end
    end

    // Shift
    // Outputs are read on the falling edge and the next input bit is set right after.
    // The chains start unknown, so a chain of length L shows its first known bit,
    // the first input bit, at step L.
    int first_known [CHAINS];
    int mismatches [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = -1;
            mismatches[chain] = 0;
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        if (longest > MAX_LENGTH) begin
            $fatal(1, "FAIL chain length %0d beyond the bench's %0d", longest, MAX_LENGTH);
        end

        for (int step = 0; step < longest + PATTERN_BITS + 2; step++) begin
            @(negedge tester_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int offset;
                logic expected;
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = step;
                end
                offset = step - CHAIN_LENGTH[chain];
                if (offset >= 0 && offset < PATTERN_BITS) begin
                    expected = pattern[chain][offset] ^ CHAIN_INVERTED[chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 4) begin
                            $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = (step < PATTERN_BITS) ? pattern[chain][step] : 1'b0;
            end
        end
        report();
        $finish;
    end

    // Result
    task automatic report();
        int failed = 0;
        int shortest_delay = MAX_LENGTH;
        int longest_delay = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit good = (first_known[chain] == CHAIN_LENGTH[chain]) && (mismatches[chain] == 0);
            $display("chain %2d: length %0d, first output after %0d edges, %0d of %0d bits wrong: %s",
                     chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain], PATTERN_BITS,
                     good ? "pass" : "FAIL");
            failed += !good;
            if (first_known[chain] < shortest_delay) shortest_delay = first_known[chain];
            if (first_known[chain] > longest_delay) longest_delay = first_known[chain];
        end
        if (failed != 0 || longest_delay - shortest_delay > 1) begin
            $display("FAIL scan shift: %0d chains wrong, delays %0d to %0d edges", failed, shortest_delay, longest_delay);
            $error("scan shift failed");
        end else begin
            $display("PASS scan shift: %0d chains, %0d to %0d edges", CHAINS, shortest_delay, longest_delay);
        end
    endtask

endmodule
