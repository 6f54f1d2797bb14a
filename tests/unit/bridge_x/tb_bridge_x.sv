// Four-state unit bench of the APB bridge: rst_n falls inside the setup window of a pclk edge

`timescale 1ns / 1ps

module tb_bridge_x;

    localparam realtime PCLK_HALF = 10.0;
    localparam realtime PCLK_PERIOD = 2.0 * PCLK_HALF;
    localparam realtime CLK_HALF = 3.111;
    localparam int ERROR_LIMIT = 10;

    // rst_n falls FALL_LEAD before the edge P1, and the bench holds
    // core_ready_pclk unknown from then until FALL_LEAD after P1
    localparam realtime FALL_LEAD = 0.05;

    localparam logic [11:0] CTRL0_ADDRESS = 12'h000;
    localparam logic [11:0] POWER0_ADDRESS = 12'h040;
    localparam logic [11:0] STATUS_ADDRESS = 12'h080;
    localparam logic [31:0] CTRL0_VALUE = 32'h0000_010A;
    localparam logic [31:0] POWER0_VALUE = 32'h9E37_79B9;
    localparam logic [31:0] STATUS_RESET = 32'h0004_0007;

    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        core_rst_n;
    logic        presetn;
    logic        core_ready_pclk;
    logic        ready_synced;
    logic        ready_unknown;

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
    logic [31:0] status_value;

    int          errors;
    bit          checking;

    // Access in flight and what the core did with it
    bit          in_flight;
    bit          access_write;
    logic [11:0] access_address;
    logic [31:0] access_data;
    int          actions;
    logic [31:0] action_read_data;
    realtime     setup_edge;
    event        setup_started;

    // Fall of rst_n and the edges after it
    realtime     fall_time;
    int          edges_since_fall;
    realtime     pready_time;
    int          pready_edge;

    // Outcomes
    int          faults;
    int          refused;
    int          answered;
    int          before_fall;
    int          latest_edge;
    int          latest_answer_edge;
    int          answer_edges[1:8];
    int          mode_count[2];

    // Clocks. The bench may delay one rising edge of clk to place the
    // acknowledge next to a pclk edge.
    realtime clk_extra;
    realtime pclk_rise;

    initial begin
        clk_extra = 0.0;
        clk = 1'b0;
        forever begin
            #(CLK_HALF + clk_extra);
            clk_extra = 0.0;
            clk = 1'b1;
            #(CLK_HALF);
            clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #1.7;
        forever begin
            #(PCLK_HALF);
            pclk = ~pclk;
        end
    end

    always @(posedge pclk) begin
        pclk_rise = $realtime;
        edges_since_fall++;
    end

    // Resets
    hrc_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (1'b0),
        .rst_n       (core_rst_n)
    );

    hrc_reset_sync u_core_ready (
        .clk         (pclk),
        .async_rst_n (rst_n),
        .scan_mode   (1'b0),
        .rst_n       (ready_synced)
    );

    assign core_ready_pclk = ready_unknown ? 1'bx : ready_synced;

    hrc_apb_bridge u_bridge (
        .pclk            (pclk),
        .presetn         (presetn),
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

    function automatic void fail(input string message);
        errors++;
        $error("FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= ERROR_LIMIT) begin
            $display("FAIL tb_bridge_x: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // Register file
    always_comb begin
        reg_error = 1'b0;
        case (reg_address)
            CTRL0_ADDRESS: reg_read_data = CTRL0_VALUE;
            POWER0_ADDRESS: reg_read_data = POWER0_VALUE;
            STATUS_ADDRESS: reg_read_data = status_value;
            default: begin
                reg_read_data = '0;
                reg_error = 1'b1;
            end
        endcase
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_value <= STATUS_RESET;
        end else if (reg_request === 1'b1 && reg_write === 1'b1 && reg_address == STATUS_ADDRESS) begin
            status_value <= status_value & ~(reg_write_data & 32'h7);
        end
    end

    // Core accesses, counted on the edge that carries them out
    always @(posedge clk) begin
        if (checking && core_rst_n === 1'b1) begin
            if ($isunknown(reg_request)) begin
                fail("reg_request unknown");
            end else if (reg_request) begin
                if (!in_flight) begin
                    fail("core access with no APB access in flight");
                end else if (reg_write !== access_write || reg_address !== access_address
                             || (access_write && reg_write_data !== access_data)) begin
                    fail($sformatf("core access %0d %h %h, the bus asked for %0d %h %h", reg_write, reg_address,
                                   reg_write_data, access_write, access_address, access_data));
                end
                actions++;
                action_read_data = reg_read_data;
            end
        end
    end

    // Bus outputs after every pclk edge
    always @(negedge pclk) begin
        if (checking) begin
            if ($isunknown({pready, pslverr, prdata})) begin
                fail($sformatf("pready %b, pslverr %b, prdata %h", pready, pslverr, prdata));
            end else if (!pready && (pslverr || prdata != '0)) begin
                fail($sformatf("pslverr %b, prdata %h without pready", pslverr, prdata));
            end else if (pready && !(psel && penable)) begin
                fail("pready outside an access phase");
            end
        end
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] read_data, output int waits,
                              output bit completed);
        @(posedge pclk);
        setup_edge = $realtime;
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        access_write = write;
        access_address = address;
        access_data = data;
        actions = 0;
        action_read_data = 'x;
        in_flight = 1'b1;
        ->setup_started;
        @(posedge pclk);
        #1;
        penable = 1'b1;

        waits = 0;
        completed = 1'b0;
        forever begin
            @(negedge pclk);
            if (pready === 1'b1) begin
                completed = 1'b1;
                pready_time = $realtime - PCLK_HALF;
                pready_edge = edges_since_fall;
                break;
            end
            waits++;
            if (waits > 60) begin
                fail($sformatf("access to %h not completed after 60 pclk cycles", address));
                break;
            end
        end
        error = pslverr;
        read_data = prdata;

        // Outcome, on the edge that completes the access
        @(posedge pclk);
        in_flight = 1'b0;
        if (completed) begin
            if ($isunknown(error)) begin
                fail("pslverr unknown with pready");
            end else if (error && read_data !== '0) begin
                fail($sformatf("prdata %h with pslverr", read_data));
            end else if (!error && actions != 1) begin
                fail($sformatf("access to %h completed without pslverr, carried out %0d times", address, actions));
            end else if (!error && !write && read_data !== action_read_data) begin
                fail($sformatf("read of %h gave %h, the core answered %h", address, read_data, action_read_data));
            end
        end
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // An access with no reset near it
    task automatic served_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
        bit          error;
        logic [31:0] read_data;
        int          waits;
        bit          completed;
        apb_access(write, address, data, error, read_data, waits, completed);
        if (completed && error !== 1'b0) begin
            fail($sformatf("access to %h ended with pslverr %b", address, error));
        end else if (completed && !write && read_data !== expected) begin
            fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
        end
    endtask

    task automatic fall_at(input realtime edge_time);
        #(edge_time - FALL_LEAD - $realtime);
        ready_unknown = 1'b1;
        rst_n = 1'b0;
        fall_time = $realtime;
        edges_since_fall = 0;
        #(2.0 * FALL_LEAD);
        ready_unknown = 1'b0;
    endtask

    // P1 at a number of pclk edges from the setup edge: 1 is the first edge
    // of the access phase, 2 the first at which the bus side sees it
    task automatic fall_by_edges(input int edge_count);
        @(setup_started);
        fall_at(setup_edge + PCLK_PERIOD * edge_count);
    endtask

    // The acknowledge rises just before a pclk edge Q, found by delaying the
    // rising edge of clk that the core answers on, and P1 is Q or a later edge
    task automatic fall_near_answer(input int later_edges, input realtime lead);
        realtime natural;
        realtime edge_q;
        @(setup_started);
        wait (reg_request === 1'b1);
        natural = $realtime + 2.0 * CLK_HALF;
        edge_q = pclk_rise;
        while (edge_q - lead < natural) begin
            edge_q += PCLK_PERIOD;
        end
        clk_extra = edge_q - lead - natural;
        fall_at(edge_q + PCLK_PERIOD * later_edges);
    endtask

    // One access that rst_n meets, then the next access after the release
    task automatic fault_iteration(input int mode);
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        bit          error;
        logic [31:0] read_data;
        int          waits;
        bit          completed;
        int          choice;

        choice = $urandom_range(0, 3);
        write = choice >= 2;
        address = (choice == 0) ? CTRL0_ADDRESS : (choice == 1) ? POWER0_ADDRESS : STATUS_ADDRESS;
        data = $urandom;
        mode_count[mode]++;

        // A random phase of clk for each access
        clk_extra = $urandom_range(0, 6221) * 0.001;
        fork
            apb_access(write, address, data, error, read_data, waits, completed);
            if (mode == 0) begin
                fall_by_edges($urandom_range(1, 6));
            end else begin
                fall_near_answer($urandom_range(0, 3), $urandom_range(0, 400) * 0.001);
            end
        join
        faults++;

        if (completed && pready_time > fall_time) begin
            if (error === 1'b1) begin
                refused++;
            end else begin
                answered++;
                answer_edges[pready_edge > 8 ? 8 : pready_edge]++;
                latest_answer_edge = pready_edge > latest_answer_edge ? pready_edge : latest_answer_edge;
            end
            latest_edge = pready_edge > latest_edge ? pready_edge : latest_edge;
        end else begin
            before_fall++;
        end

        // Release at a random phase, then an access with the core out of reset
        repeat ($urandom_range(1, 6)) @(posedge pclk);
        #($urandom_range(100, 19900) * 0.001);
        rst_n = 1'b1;
        wait (core_rst_n === 1'b1 && core_ready_pclk === 1'b1);
        repeat (3) @(posedge pclk);
        served_access(1'b0, CTRL0_ADDRESS, '0, CTRL0_VALUE);
        served_access(1'b1, STATUS_ADDRESS, 32'h1, '0);
        served_access(1'b0, STATUS_ADDRESS, '0, STATUS_RESET & ~32'h1);
    endtask

    initial begin
        int iterations;

        if (!$value$plusargs("iterations=%d", iterations)) begin
            iterations = 200;
        end
        errors = 0;
        checking = 1'b0;
        in_flight = 1'b0;
        faults = 0;
        refused = 0;
        answered = 0;
        before_fall = 0;
        latest_edge = 0;
        latest_answer_edge = 0;
        foreach (answer_edges[k]) begin
            answer_edges[k] = 0;
        end
        mode_count[0] = 0;
        mode_count[1] = 0;
        fall_time = 0.0;
        pready_time = 0.0;
        pready_edge = 0;
        edges_since_fall = 0;
        ready_unknown = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;

        // Reset from the start, released and asserted once more
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #50;
        rst_n = 1'b1;
        presetn = 1'b1;
        wait (core_rst_n === 1'b1 && core_ready_pclk === 1'b1);
        repeat (3) @(posedge pclk);
        checking = 1'b1;

        // Plain accesses
        served_access(1'b0, CTRL0_ADDRESS, '0, CTRL0_VALUE);
        served_access(1'b0, POWER0_ADDRESS, '0, POWER0_VALUE);
        served_access(1'b1, STATUS_ADDRESS, 32'h2, '0);
        served_access(1'b0, STATUS_ADDRESS, '0, STATUS_RESET & ~32'h2);

        // rst_n near each edge of an access, and next to the answer
        for (int k = 0; k < iterations; k++) begin
            fault_iteration(k % 2);
        end

        $display("rst_n met %0d accesses (%0d by edge, %0d next to the answer): %0d ended with pslverr, %0d with %s",
                 faults, mode_count[0], mode_count[1], refused, answered,
                 $sformatf("the answer, %0d had completed before", before_fall));
        $display("pready rose at most on pclk edge %0d after the fall, with the answer at most on edge %0d",
                 latest_edge, latest_answer_edge);
        for (int k = 1; k <= 8; k++) begin
            if (answer_edges[k] != 0) begin
                $display("  completed with the answer, pready rising on edge %0d: %0d", k, answer_edges[k]);
            end
        end
        if (errors != 0) begin
            $display("FAIL tb_bridge_x: %0d errors", errors);
        end else begin
            $display("PASS tb_bridge_x");
        end
        $finish;
    end

endmodule
