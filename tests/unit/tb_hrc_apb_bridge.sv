// Unit bench: APB bridge with the register file, both resets alone and in
// mid-handshake

module tb_hrc_apb_bridge;

    localparam logic [31:0] CTRL_RESET = 32'h0000_000A;
    localparam realtime PCLK_PERIOD = 20.0;

    logic        clk;
    logic        pclk;
    logic        rst_n_port;
    logic        presetn_port;
    logic        core_rst_n;
    logic        apb_rst_n;
    logic        core_ready_pclk;

    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        reg_request;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic        stall;
    logic [31:0] step;
    logic [7:0]  adapt;
    logic [7:0]  freeze;

    int          errors;
    int          requests;
    logic        master_abort;
    realtime     reset_time;
    realtime     request_time;
    realtime     clk_half;
    realtime     clk_rise_time;
    int          cut_before_core;
    int          cut_after_core;
    int          core_refusals;
    int          release_writes;
    int          release_least;
    int          release_most;

    initial begin
        clk_half = 3.111;
        clk = 1'b0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #1.7;
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    hrc_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n_port),
        .scan_mode   (1'b0),
        .rst_n       (core_rst_n)
    );

    hrc_reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn_port),
        .scan_mode   (1'b0),
        .rst_n       (apb_rst_n)
    );

    hrc_reset_sync u_core_ready (
        .clk         (pclk),
        .async_rst_n (rst_n_port),
        .scan_mode   (1'b0),
        .rst_n       (core_ready_pclk)
    );

    hrc_apb_bridge u_bridge (
        .pclk            (pclk),
        .presetn         (apb_rst_n),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .core_ready_pclk (core_ready_pclk),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_read_data   (reg_read_data),
        .reg_error       (reg_error)
    );

    hrc_registers #(
        .LANES (4)
    ) u_registers (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (1'b0),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .reg_error          (reg_error),
        .drop_overflow      (1'b0),
        .drop_clearing      (1'b0),
        .drop_unserved      (1'b0),
        .clearing           (1'b0),
        .stall              (stall),
        .residual_valid     (1'b0),
        .residual_chan      (3'd0),
        .residual_i         (16'd0),
        .residual_q         (16'd0),
        .residual_saturated (1'b0),
        .step               (step),
        .adapt              (adapt),
        .freeze             (freeze)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Core accesses, on the edge that carries them out
    always @(posedge clk) begin
        clk_rise_time = $realtime;
        if (core_rst_n && reg_request) begin
            requests++;
            request_time = $realtime;
        end
    end

    // APB outputs outside a completing cycle
    always @(negedge pclk) begin
        if (apb_rst_n === 1'b1) begin
            if (!pready) begin
                check(prdata == 32'd0 && !pslverr, "prdata or pslverr outside a completing cycle");
            end else begin
                check(psel && penable, "pready outside an access phase");
                if (pslverr) begin
                    check(prdata == 32'd0, "prdata not zero with pslverr");
                end
            end
        end else if (apb_rst_n === 1'b0) begin
            check(!pready, "pready during presetn");
        end
    end

    // A master is reset with presetn
    always @(negedge presetn_port) begin
        master_abort = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
    end

    task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic fault, output logic aborted);
        int cycles;
        master_abort = 1'b0;
        aborted = 1'b0;
        read_data = 'x;
        fault = 1'b1;
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = !master_abort;
        psel = !master_abort;
        cycles = 0;
        forever begin
            @(negedge pclk);
            if (master_abort) begin
                aborted = 1'b1;
                break;
            end
            if (pready) begin
                read_data = prdata;
                fault = pslverr;
                break;
            end
            cycles++;
            if (cycles > 200) begin
                check(1'b0, $sformatf("access to %h never completed", address));
                break;
            end
        end
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic expect_apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expected_data, input logic expected_fault);
        logic [31:0] read_data;
        logic        fault;
        logic        aborted;
        apb(write, address, data, read_data, fault, aborted);
        check(!aborted, "access aborted");
        check(fault == expected_fault, $sformatf("pslverr %0d at %h", fault, address));
        if (!write) begin
            check(read_data == expected_data, $sformatf("read %h at %h, expected %h", read_data, address, expected_data));
        end
    endtask

    function automatic logic [31:0] ctrl_word(input int s, input bit adapt_bit, input bit freeze_bit);
        return {22'd0, freeze_bit, adapt_bit, 4'd0, 4'(s)};
    endfunction

    task automatic wait_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    // presetn at each offset into a write, then an access in the first
    // cycle after presetn ends
    task automatic presetn_sweep(input int last_offset, input int offset_step);
        logic [31:0] read_data;
        logic        fault;
        logic        aborted;
        int          count_before;
        for (int offset = 0; offset < last_offset; offset += offset_step) begin
            int width;
            int channel;
            width = (offset % 2 == 0) ? 3 : 45;
            channel = offset % 6;
            expect_apb(1'b1, 12'(4 * channel), ctrl_word(9, 1, 0), 32'd0, 1'b0);
            expect_apb(1'b1, 12'h01C, ctrl_word(6 + offset % 9, 0, 1), 32'd0, 1'b0);
            count_before = requests;
            fork
                apb(1'b1, 12'(4 * channel), ctrl_word(12, 0, 1), read_data, fault, aborted);
                begin
                    #(offset + 1);
                    presetn_port = 1'b0;
                    #(width);
                    presetn_port = 1'b1;
                end
            join
            if (!aborted) begin
                check(requests - count_before == 1, "completed access not sent to the core once");
            end
            if (presetn_port == 1'b0) begin
                @(posedge presetn_port);
            end

            // An orphaned access may still reach the core before the next one
            expect_apb(1'b0, 12'h01C, 32'd0, ctrl_word(6 + offset % 9, 0, 1), 1'b0);
            expect_apb(1'b1, 12'h018, ctrl_word(6 + offset % 7, 1, 1), 32'd0, 1'b0);
            expect_apb(1'b0, 12'h018, 32'd0, ctrl_word(6 + offset % 7, 1, 1), 1'b0);
            if (aborted) begin
                check(requests - count_before == 3 || requests - count_before == 4,
                      $sformatf("%0d core accesses after presetn, offset %0d", requests - count_before, offset));
                cut_before_core += int'(requests - count_before == 3);
                cut_after_core += int'(requests - count_before == 4);
            end else begin
                check(requests - count_before == 4, $sformatf("accesses after presetn, offset %0d", offset));
            end
            apb(1'b0, 12'(4 * channel), 32'd0, read_data, fault, aborted);
            check(!fault && (read_data == ctrl_word(9, 1, 0) || read_data == ctrl_word(12, 0, 1)),
                  $sformatf("interrupted write left %h, offset %0d", read_data, offset));
        end
    endtask

    // presetn rises between pclk edges P0 and P1 while the core runs, and a STATUS
    // write starts at once: psel alone at P1, psel and penable from P2 on. The bus
    // side leaves its reset only after P2, and the register file must still see
    // the write exactly once. Each case waits for the pclk edge that puts the rise
    // at its own phase of clk as well as of pclk.
    task automatic presetn_release_sweep(input int cases);
        realtime clk_period;
        realtime pclk_offset;
        realtime clk_target;
        realtime clk_phase;
        realtime distance;
        realtime ahead;
        int      count_before;
        int      accesses;
        int      cycles;
        int      low_edges;
        logic    fault;

        clk_period = 2.0 * clk_half;
        for (int k = 0; k < cases; k++) begin
            pclk_offset = 0.5 + (PCLK_PERIOD - 1.0) * k / cases;
            clk_target = clk_period * (((k * 7) % cases) + 0.5) / cases;
            low_edges = 1 + k % 2;

            // Edge on which presetn falls, chosen for the phase of the rise to clk
            cycles = 0;
            forever begin
                @(posedge pclk);
                ahead = $realtime + low_edges * PCLK_PERIOD + pclk_offset - clk_rise_time;
                clk_phase = ahead - clk_period * $floor(ahead / clk_period);
                distance = clk_phase > clk_target ? clk_phase - clk_target : clk_target - clk_phase;
                cycles++;
                if (distance <= clk_period / (2 * cases) || cycles > 2000) begin
                    break;
                end
            end
            check(cycles <= 2000, $sformatf("no pclk edge found for clk phase %0.3f ns", clk_target));

            // presetn pulse, the core stays out of reset
            #(2.0 + 4.0 * (k % 4));
            presetn_port = 1'b0;
            repeat (low_edges) @(posedge pclk);
            #(pclk_offset);

            // Write of 1 to STATUS from the moment presetn rises
            clk_phase = $realtime - clk_rise_time;
            count_before = requests;
            presetn_port = 1'b1;
            master_abort = 1'b0;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b1;
            paddr = 12'h080;
            pwdata = 32'h1;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            fault = 1'b1;
            cycles = 0;
            forever begin
                @(negedge pclk);
                if (pready) begin
                    fault = pslverr;
                    break;
                end
                cycles++;
                if (cycles > 200) begin
                    check(1'b0, "STATUS write after presetn never completed");
                    break;
                end
            end
            @(posedge pclk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            wait_pclk(40);

            accesses = requests - count_before;
            $display("presetn rose %0.2f ns after pclk and %0.2f ns after clk: register accesses %0d, pslverr %0d",
                     pclk_offset, clk_phase, accesses, fault);
            check(!fault, $sformatf("STATUS write after presetn ended with pslverr, %0.2f ns after pclk", pclk_offset));
            check(accesses == 1, $sformatf("STATUS write after presetn reached the register file %0d times, %0.2f ns after pclk and %0.2f ns after clk",
                                           accesses, pclk_offset, clk_phase));
            if (release_writes == 0 || accesses < release_least) begin
                release_least = accesses;
            end
            if (release_writes == 0 || accesses > release_most) begin
                release_most = accesses;
            end
            release_writes++;
        end
    endtask

    initial begin
        logic [31:0] read_data;
        logic        fault;
        logic        aborted;
        int          count_before;
        bit          written_after;

        errors = 0;
        requests = 0;
        cut_before_core = 0;
        cut_after_core = 0;
        core_refusals = 0;
        release_writes = 0;
        release_least = 0;
        release_most = 0;
        master_abort = 1'b0;
        stall = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;
        // Reset from the start, released and asserted once more, so that a
        // two-state simulator also sees the synchronized resets fall
        rst_n_port = 1'b0;
        presetn_port = 1'b0;
        wait_pclk(2);
        rst_n_port = 1'b1;
        presetn_port = 1'b1;
        wait_pclk(4);
        rst_n_port = 1'b0;
        presetn_port = 1'b0;
        #50;
        rst_n_port = 1'b1;
        presetn_port = 1'b1;
        wait_pclk(4);
        check(!$isunknown({pready, pslverr, prdata, reg_request, step, adapt, freeze}), "unknown output after reset");

        // Normal accesses and map errors
        expect_apb(1'b1, 12'h008, ctrl_word(8, 1, 0), 32'd0, 1'b0);
        expect_apb(1'b0, 12'h008, 32'd0, ctrl_word(8, 1, 0), 1'b0);
        expect_apb(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0);
        expect_apb(1'b1, 12'h00C, ctrl_word(15, 1, 0), 32'd0, 1'b1);
        expect_apb(1'b0, 12'h00C, 32'd0, CTRL_RESET, 1'b0);
        expect_apb(1'b1, 12'h044, 32'd1, 32'd0, 1'b1);
        expect_apb(1'b0, 12'h044, 32'd0, 32'd0, 1'b0);
        expect_apb(1'b0, 12'h006, 32'd0, 32'd0, 1'b1);
        expect_apb(1'b0, 12'h200, 32'd0, 32'd0, 1'b1);
        check(requests == 9, $sformatf("%0d core accesses for 9 APB accesses", requests));

        // Write in the first cycle after presetn
        presetn_release_sweep(24);

        // Access while the core is in reset, after a read that left data in
        // the answer registers
        expect_apb(1'b0, 12'h008, 32'd0, ctrl_word(8, 1, 0), 1'b0);
        rst_n_port = 1'b0;
        count_before = requests;
        expect_apb(1'b1, 12'h008, ctrl_word(12, 1, 0), 32'd0, 1'b1);
        expect_apb(1'b0, 12'h008, 32'd0, 32'd0, 1'b1);
        check(requests == count_before, "core access while in reset");

        // Access in the first cycle after the core reset ends
        @(posedge pclk);
        #2;
        rst_n_port = 1'b1;
        apb(1'b1, 12'h010, ctrl_word(13, 1, 0), read_data, fault, aborted);
        wait_pclk(4);
        if (fault) begin
            check(requests == count_before, "refused access reached the core");
            expect_apb(1'b0, 12'h010, 32'd0, CTRL_RESET, 1'b0);
        end else begin
            check(requests == count_before + 1, "first access after the core reset");
            expect_apb(1'b0, 12'h010, 32'd0, ctrl_word(13, 1, 0), 1'b0);
        end
        $display("access in the first cycle after rst_n: pslverr %0d", fault);

        // Core reset in mid-handshake, at every phase of the handshake. A
        // write that the core carried out before the reset is undone by it,
        // and may still complete without pslverr. One carried out after the
        // release stays, and must complete without pslverr.
        for (int offset = 0; offset < 140; offset += 3) begin
            expect_apb(1'b1, 12'h004, ctrl_word(9, 1, 0), 32'd0, 1'b0);
            count_before = requests;
            fork
                apb(1'b1, 12'h004, ctrl_word(7, 1, 1), read_data, fault, aborted);
                begin
                    #(offset + 1);
                    rst_n_port = 1'b0;
                    reset_time = $realtime;
                    #(5 + offset % 40);
                    rst_n_port = 1'b1;
                end
            join
            check(!aborted, "access aborted by the core reset");
            check(requests - count_before <= 1, $sformatf("write carried out %0d times, offset %0d",
                                                          requests - count_before, offset));
            check(fault || requests - count_before == 1,
                  $sformatf("write completed without pslverr, not carried out, offset %0d", offset));
            written_after = requests - count_before == 1 && request_time > reset_time;
            check(!(fault && written_after),
                  $sformatf("write ended with pslverr, carried out after the reset, offset %0d", offset));
            core_refusals += int'(fault);
            wait_pclk(6);
            count_before = requests;
            wait_pclk(20);
            check(requests == count_before, $sformatf("core access invented after rst_n, offset %0d", offset));
            if (written_after) begin
                expect_apb(1'b0, 12'h004, 32'd0, ctrl_word(7, 1, 1), 1'b0);
            end else begin
                expect_apb(1'b0, 12'h004, 32'd0, CTRL_RESET, 1'b0);
            end
            expect_apb(1'b1, 12'h004, ctrl_word(11, 0, 0), 32'd0, 1'b0);
            expect_apb(1'b0, 12'h004, 32'd0, ctrl_word(11, 0, 0), 1'b0);
        end

        // presetn in mid-handshake while the block is stalled
        stall = 1'b1;
        presetn_sweep(160, 3);
        stall = 1'b0;

        // The same with a core clock slower than pclk, where the
        // acknowledge outlasts the APB reset
        clk_half = 37.0;
        wait_pclk(10);
        expect_apb(1'b1, 12'h01C, ctrl_word(14, 1, 1), 32'd0, 1'b0);
        expect_apb(1'b0, 12'h01C, 32'd0, ctrl_word(14, 1, 1), 1'b0);
        expect_apb(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0);
        presetn_sweep(600, 11);

        if (errors != 0) begin
            $fatal(1, "tb_hrc_apb_bridge: %0d errors", errors);
        end
        $display("PASS tb_hrc_apb_bridge: %0d refused by the core reset, presetn cut %0d accesses before the core took them and %0d after, %0d writes right after presetn with %0d to %0d register accesses each",
                 core_refusals, cut_before_core, cut_after_core, release_writes, release_least, release_most);
        $finish;
    end

endmodule
