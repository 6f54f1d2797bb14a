// Four-state run from an unknown start, after which no control signal may be unknown

`timescale 1ns/1ps

module reset_x_tb;

    localparam int LANES = 4;
    localparam int MACROS = 2 * LANES + 1;
    localparam int FRAMES = 3;
    localparam int FRAME_CYCLES = 216;
    localparam int OUTPUT_TIMEOUT = 3000;
    localparam logic [11:0] STATUS_ADDRESS = 12'h080;
    localparam int CLEARING_BIT = 8;
    localparam logic [31:0] CTRL_RESET = 32'h0000_000A;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        in_valid = 1'b0;
    logic [2:0]  in_chan = '0;
    logic [15:0] in_i = '0;
    logic [15:0] in_q = '0;
    logic        out_valid;
    logic        out_ready = 1'b1;
    logic [2:0]  out_chan;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [11:0] scan_out;

    always #3.1105 clk = ~clk;
    always #10 pclk = ~pclk;

    hrc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_chan   (in_chan),
        .in_i      (in_i),
        .in_q      (in_q),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_chan  (out_chan),
        .out_i     (out_i),
        .out_q     (out_q),
        .pclk      (pclk),
        .presetn   (presetn),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (12'd0),
        .scan_out  (scan_out)
    );

    // Probe bookkeeping, written by the bound probes
    bit checking = 1'b0;
    int unknown_count = 0;
    int probes [string];

    function automatic void count_probe(string name);
        probes[name]++;
    endfunction

    // Ports
    reset_probe #(.NAME ("out_valid")) probe_out_valid (.clk (clk), .value (out_valid));
    reset_probe #(.NAME ("pready, pslverr"), .WIDTH (2)) probe_apb (.clk (pclk), .value ({pready, pslverr}));

    bit status_clearing = 1'b0;
    int ctrl_wrong = 0;
    int outputs_seen = 0;
    int data_unknown = 0;

    always @(negedge clk) begin
        if (checking && out_valid === 1'b1 && out_ready) begin
            outputs_seen++;
            if ($isunknown({out_chan, out_i, out_q})) begin
                data_unknown++;
                if (data_unknown <= 10) begin
                    $display("unknown at %0t: output word %b %b %b", $time, out_chan, out_i, out_q);
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (checking && pready === 1'b1 && !pwrite && $isunknown(prdata)) begin
            data_unknown++;
            if (data_unknown <= 10) begin
                $display("unknown at %0t: prdata %b", $time, prdata);
            end
        end
    end

    // One APB read
    int stuck_accesses = 0;

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        @(negedge pclk);
        psel = 1'b1;
        pwrite = 1'b0;
        paddr = address;
        @(negedge pclk);
        penable = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
            @(posedge pclk);
            if (pready === 1'b1) break;
        end
        stuck_accesses += (pready !== 1'b1);
        data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    initial begin
        logic [31:0] status;
        logic error;
        int reads;

        // Everything starts unknown, then both resets are pulsed together. The
        // design's own assertions are held off until then, since they read the
        // unknown state as a failure.
        $assertoff(0);
        $timeformat(-9, 3, " ns", 0);
        repeat (3) @(negedge pclk);
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        $asserton(0);

        // Status reads until the memories are cleared
        repeat (4) @(negedge pclk);
        reads = 0;
        do begin
            apb_read(STATUS_ADDRESS, status, error);
            reads++;
        end while (status[CLEARING_BIT] !== 1'b0 && reads < 100);
        $display("status reads until clearing ended: %0d, last %h", reads, status);
        status_clearing = status[CLEARING_BIT] !== 1'b0;

        // Every channel leaves reset bypassed: adapt 0, step 10, freeze 0
        for (int channel = 0; channel < 2 * LANES; channel++) begin
            logic [31:0] ctrl;
            apb_read(12'(4 * channel), ctrl, error);
            if (error !== 1'b0 || ctrl !== CTRL_RESET) begin
                ctrl_wrong++;
                $display("adapt of channel %0d after reset reads %b (CTRL %h, pslverr %b, expected %h)",
                         channel, ctrl[8], ctrl, error, CTRL_RESET);
            end
        end

        // A few frames of samples, all channels back to back, with one short stall
        for (int frame = 0; frame < FRAMES; frame++) begin
            for (int channel = 0; channel < 2 * LANES; channel++) begin
                @(negedge clk);
                in_valid = 1'b1;
                in_chan = 3'(channel);
                in_i = 16'(4096 + 512 * channel + 64 * frame);
                in_q = 16'(-2048 + 256 * channel);
            end
            @(negedge clk);
            in_valid = 1'b0;
            if (frame == 1) begin
                repeat (40) @(negedge clk);
                out_ready = 1'b0;
                repeat (8) @(negedge clk);
                out_ready = 1'b1;
            end
            repeat (FRAME_CYCLES - 2 * LANES - 1 - ((frame == 1) ? 48 : 0)) @(negedge clk);
        end
        for (int cycle = 0; cycle < OUTPUT_TIMEOUT && outputs_seen < 2 * LANES; cycle++) begin
            @(negedge clk);
        end
        repeat (20) @(negedge clk);
        report();
        $finish;
    end

    // Result
    task automatic report();
        int failed = 0;
        foreach (probes[name]) begin
            $display("probes: %0d on %s", probes[name], name);
        end
        if (!probes.exists("clock gate enable")) begin
            $display("no clock gate was probed");
            failed++;
        end
        if (!probes.exists("macro enables") || probes["macro enables"] != MACROS) begin
            $display("%0d macros probed, %0d expected", probes.exists("macro enables") ? probes["macro enables"] : 0, MACROS);
            failed++;
        end
        if (stuck_accesses != 0) begin
            $display("%0d APB reads without pready", stuck_accesses);
            failed++;
        end
        if (status_clearing) begin
            $display("memory clearing did not end");
            failed++;
        end
        if (ctrl_wrong != 0) begin
            $display("%0d channels leave reset with CTRL other than %h", ctrl_wrong, CTRL_RESET);
            failed++;
        end
        if (outputs_seen == 0) begin
            $display("no output word within the run");
            failed++;
        end
        $display("output words: %0d, unknown signals: %0d, unknown data words: %0d", outputs_seen, unknown_count, data_unknown);
        if (failed != 0 || unknown_count != 0 || data_unknown != 0) begin
            $display("FAIL reset check");
            $error("reset check failed");
        end else begin
            $display("PASS reset check");
        end
    endtask

endmodule
