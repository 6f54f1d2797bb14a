// Unit bench: register map, sticky flags, saturation flags and residual
// power, at four and two lanes

module tb_hrc_registers;

    logic        clk;
    logic        rst_n;
    logic        reg_request;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] read_data_4;
    logic        error_4;
    logic [31:0] read_data_2;
    logic        error_2;
    logic        drop_overflow;
    logic        drop_clearing;
    logic        drop_unserved;
    logic        clearing;
    logic        stall;
    logic        residual_valid;
    logic [2:0]  residual_chan;
    logic [15:0] residual_i;
    logic [15:0] residual_q;
    logic        residual_saturated;
    logic [31:0] step_4;
    logic [7:0]  adapt_4;
    logic [7:0]  freeze_4;
    logic [31:0] step_2;
    logic [7:0]  adapt_2;
    logic [7:0]  freeze_2;

    int          errors;
    longint      power_expected [8];
    logic [7:0]  saturation_expected;

    initial begin
        clk = 1'b0;
        forever #3 clk = ~clk;
    end

    // Saturation flag reference, at four lanes. The two-lane build serves
    // channels 0 to 3 only, so its flags are the low four bits.
    always @(posedge clk or negedge rst_n) begin
        logic [7:0] flags;
        if (!rst_n) begin
            saturation_expected <= '0;
        end else begin
            flags = saturation_expected;
            if (reg_request && reg_write && reg_address == 12'h080) begin
                flags = flags & ~reg_write_data[31:24];
            end
            if (residual_valid && !stall && residual_saturated) begin
                flags[residual_chan] = 1'b1;
            end
            saturation_expected <= flags;
        end
    end

    hrc_registers #(
        .LANES (4)
    ) u_dut_4 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (read_data_4),
        .reg_error          (error_4),
        .drop_overflow      (drop_overflow),
        .drop_clearing      (drop_clearing),
        .drop_unserved      (drop_unserved),
        .clearing           (clearing),
        .stall              (stall),
        .residual_valid     (residual_valid),
        .residual_chan      (residual_chan),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .residual_saturated (residual_saturated),
        .step               (step_4),
        .adapt              (adapt_4),
        .freeze             (freeze_4)
    );

    hrc_registers #(
        .LANES (2)
    ) u_dut_2 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (read_data_2),
        .reg_error          (error_2),
        .drop_overflow      (drop_overflow),
        .drop_clearing      (drop_clearing),
        .drop_unserved      (drop_unserved),
        .clearing           (clearing),
        .stall              (stall),
        .residual_valid     (residual_valid),
        .residual_chan      (residual_chan),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .residual_saturated (residual_saturated),
        .step               (step_2),
        .adapt              (adapt_2),
        .freeze             (freeze_2)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // One access, answered in the request cycle
    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] data_4, output logic fault_4,
                          output logic [31:0] data_2, output logic fault_2);
        reg_request = 1'b1;
        reg_write = write;
        reg_address = address;
        reg_write_data = data;
        #1;
        data_4 = read_data_4;
        fault_4 = error_4;
        data_2 = read_data_2;
        fault_2 = error_2;
        @(negedge clk);
        reg_request = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected_data, input logic expected_fault_4,
                                 input logic expected_fault_2);
        expect_both(write, address, data, expected_data, expected_fault_4, expected_data, expected_fault_2);
    endtask

    task automatic expect_both(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] expected_data_4, input logic expected_fault_4,
                               input logic [31:0] expected_data_2, input logic expected_fault_2);
        logic [31:0] data_4;
        logic [31:0] data_2;
        logic        fault_4;
        logic        fault_2;

        // STATUS flags come from the reference as it stands before the edge
        if (address == 12'h080) begin
            expected_data_4[31:24] = saturation_expected;
            expected_data_2[31:24] = {4'd0, saturation_expected[3:0]};
        end

        access(write, address, data, data_4, fault_4, data_2, fault_2);
        check(fault_4 == expected_fault_4, $sformatf("error %0d at four lanes, address %h", fault_4, address));
        check(fault_2 == expected_fault_2, $sformatf("error %0d at two lanes, address %h", fault_2, address));
        if (!write) begin
            if (!expected_fault_4) begin
                check(data_4 == expected_data_4, $sformatf("read %h at four lanes, address %h, expected %h", data_4, address, expected_data_4));
            end else begin
                check(data_4 == 32'd0, $sformatf("read data %h with an error at four lanes", data_4));
            end
            if (!expected_fault_2) begin
                check(data_2 == expected_data_2, $sformatf("read %h at two lanes, address %h, expected %h", data_2, address, expected_data_2));
            end
        end
    endtask

    // Reference power update, with the rounding written out by sign
    function automatic longint power_reference(input longint power, input int i, input int q);
        longint energy;
        longint difference;
        longint rounded;
        energy = longint'(i) * i + longint'(q) * q;
        difference = energy - power;
        if (difference >= 0) begin
            rounded = (difference + 32) >>> 6;
        end else begin
            rounded = -((-difference + 32) >>> 6);
        end
        return power + rounded;
    endfunction

    // Leave the saturated input high once valid drops, to catch a flag that
    // is taken without valid
    task automatic residual(input logic [2:0] chan, input int i, input int q, input int stalled_cycles,
                            input bit saturated = 1'b0);
        residual_valid = 1'b1;
        residual_chan = chan;
        residual_i = 16'(i);
        residual_q = 16'(q);
        residual_saturated = saturated;
        stall = stalled_cycles > 0;
        repeat (stalled_cycles) @(negedge clk);
        stall = 1'b0;
        @(negedge clk);
        residual_valid = 1'b0;
        residual_i = 16'hDEAD;
        residual_q = 16'hBEEF;
        residual_saturated = 1'b1;
        power_expected[chan] = power_reference(power_expected[chan], i, q);
        repeat (2) @(negedge clk);
    endtask

    // Full STATUS word with literal flags, drop flags and clearing at 0
    task automatic expect_saturation(input logic [7:0] flags_4, input logic [7:0] flags_2, input string step);
        logic [31:0] data_4;
        logic [31:0] data_2;
        logic        fault_4;
        logic        fault_2;
        check(saturation_expected == flags_4,
              $sformatf("%s: reference flags %h, expected %h", step, saturation_expected, flags_4));
        access(1'b0, 12'h080, 32'd0, data_4, fault_4, data_2, fault_2);
        check(data_4 == {flags_4, 24'h04_0000} && !fault_4,
              $sformatf("%s: STATUS %h at four lanes, expected flags %h", step, data_4, flags_4));
        check(data_2 == {flags_2, 24'h02_0000} && !fault_2,
              $sformatf("%s: STATUS %h at two lanes, expected flags %h", step, data_2, flags_2));
    endtask

    function automatic logic [31:0] ctrl_word(input int s, input bit adapt, input bit freeze);
        return {22'd0, freeze, adapt, 4'd0, 4'(s)};
    endfunction

    // Hand values from the model's power_update, one channel in sequence:
    // i, q, power after the update
    int hand_values [18][3] = '{
        '{4, 4, 1},
        '{1000, 0, 15626},
        '{0, 1, 15382},
        '{0, 2, 15142},
        '{0, 3, 14906},
        '{0, 4, 14673},
        '{0, -121, 14672},
        '{63, -103, 14671},
        '{0, 1, 14442},
        '{45, -111, 14440},
        '{61, -104, 14442},
        '{28, -117, 14442},
        '{0, 0, 14216},
        '{74, -94, 14218},
        '{-32768, -32768, 33568428},
        '{32767, -32768, 66597329},
        '{-1, 1, 65556746},
        '{0, 0, 64532422}
    };

    initial begin
        logic [31:0] data_4;
        logic [31:0] data_2;
        logic        fault_4;
        logic        fault_2;

        errors = 0;
        for (int c = 0; c < 8; c++) begin
            power_expected[c] = 0;
        end
        rst_n = 1'b0;
        reg_request = 1'b0;
        reg_write = 1'b0;
        reg_address = '0;
        reg_write_data = '0;
        drop_overflow = 1'b0;
        drop_clearing = 1'b0;
        drop_unserved = 1'b0;
        clearing = 1'b0;
        stall = 1'b0;
        residual_valid = 1'b0;
        residual_chan = '0;
        residual_i = '0;
        residual_q = '0;
        residual_saturated = 1'b0;
        // Reset from the start, and once more, so that a two-state simulator
        // also sees a falling edge at the registers behind clock gates
        #1;
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check(!$isunknown({step_4, adapt_4, freeze_4, step_2, adapt_2, freeze_2}), "unknown settings after reset");

        // Reset values
        for (int c = 0; c < 8; c++) begin
            expect_access(1'b0, 12'(4 * c), 32'd0, ctrl_word(10, 0, 0), 1'b0, c >= 4);
            expect_access(1'b0, 12'(12'h040 + 4 * c), 32'd0, 32'd0, 1'b0, c >= 4);
        end
        check(step_4 == {8{4'd10}} && adapt_4 == 8'h00 && freeze_4 == 8'h00, "settings outputs after reset");
        check(step_2 == {8{4'd10}} && adapt_2 == 8'h00 && freeze_2 == 8'h00, "settings outputs after reset at two lanes");
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0, 32'h0002_0000, 1'b0);

        // Step range and fields
        expect_access(1'b1, 12'h004, ctrl_word(6, 0, 1), 32'd0, 1'b0, 1'b0);
        expect_access(1'b0, 12'h004, 32'd0, ctrl_word(6, 0, 1), 1'b0, 1'b0);
        check(step_4[7:4] == 4'd6 && !adapt_4[1] && freeze_4[1], "channel 1 settings outputs");
        expect_access(1'b1, 12'h004, 32'hFFFF_FF0E, 32'd0, 1'b0, 1'b0);
        expect_access(1'b0, 12'h004, 32'd0, ctrl_word(14, 1, 1), 1'b0, 1'b0);
        for (int s = 0; s < 16; s++) begin
            if (s < 6 || s > 14) begin
                expect_access(1'b1, 12'h008, ctrl_word(s, 0, 1), 32'd0, 1'b1, 1'b1);
            end
        end
        expect_access(1'b0, 12'h008, 32'd0, ctrl_word(10, 0, 0), 1'b0, 1'b0);

        // Channels beyond 2*LANES
        expect_access(1'b1, 12'h014, ctrl_word(7, 1, 0), 32'd0, 1'b0, 1'b1);
        expect_access(1'b0, 12'h014, 32'd0, ctrl_word(7, 1, 0), 1'b0, 1'b1);
        check(step_2[23:20] == 4'd10 && step_4[23:20] == 4'd7, "unserved channel setting changed");

        // Errors
        expect_access(1'b1, 12'h040, 32'd5, 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'h002, 32'd0, 32'd0, 1'b1, 1'b1);
        expect_access(1'b1, 12'h001, ctrl_word(8, 1, 0), 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'h084, 32'd0, 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'h060, 32'd0, 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'h100, 32'd0, 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'hFFC, 32'd0, 32'd0, 1'b1, 1'b1);
        expect_access(1'b1, 12'h020, ctrl_word(8, 1, 0), 32'd0, 1'b1, 1'b1);
        expect_access(1'b0, 12'h000, 32'd0, ctrl_word(10, 0, 0), 1'b0, 1'b0);

        // Status: clearing bit, sticky flags, write 1 to clear, drop wins
        residual(3'd1, 32767, 12, 0, 1'b1);
        residual(3'd6, -32768, -32768, 0, 1'b1);
        clearing = 1'b1;
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0100, 1'b0, 32'h0002_0100, 1'b0);
        clearing = 1'b0;
        drop_overflow = 1'b1;
        @(negedge clk);
        drop_overflow = 1'b0;
        drop_unserved = 1'b1;
        @(negedge clk);
        drop_unserved = 1'b0;
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0005, 1'b0, 32'h0002_0005, 1'b0);
        expect_access(1'b1, 12'h080, 32'hFFFF_FFF8, 32'd0, 1'b0, 1'b0);
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0005, 1'b0, 32'h0002_0005, 1'b0);
        expect_access(1'b1, 12'h080, 32'd1, 32'd0, 1'b0, 1'b0);
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0004, 1'b0, 32'h0002_0004, 1'b0);
        drop_clearing = 1'b1;
        drop_unserved = 1'b1;
        expect_access(1'b1, 12'h080, 32'd6, 32'd0, 1'b0, 1'b0);
        drop_clearing = 1'b0;
        drop_unserved = 1'b0;
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0006, 1'b0, 32'h0002_0006, 1'b0);
        expect_access(1'b1, 12'h080, 32'd7, 32'd0, 1'b0, 1'b0);
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0, 32'h0002_0000, 1'b0);

        // Power against hand values, on channel 3, with stalls in front of
        // some residuals
        for (int k = 0; k < 18; k++) begin
            residual(3'd3, hand_values[k][0], hand_values[k][1], (k % 3 == 1) ? 5 : 0);
            expect_access(1'b0, 12'h04C, 32'd0, 32'(hand_values[k][2]), 1'b0, 1'b0);
        end
        expect_access(1'b0, 12'h048, 32'd0, 32'd0, 1'b0, 1'b0);

        // Random residuals on every channel against the reference, with
        // saturation and some W1C writes on the residual's own edge
        for (int k = 0; k < 2000; k++) begin
            int c;
            int i;
            int q;
            c = $urandom % 4;
            i = int'(16'($urandom)) - 32768;
            q = ($urandom % 4 == 0) ? int'(16'($urandom)) - 32768 : int'($urandom % 64) - 32;
            residual_valid = 1'b1;
            residual_chan = 3'(c);
            residual_i = 16'(i);
            residual_q = 16'(q);
            residual_saturated = $urandom % 8 == 0;
            if ($urandom % 4 == 0) begin
                access(1'b1, 12'h080, {8'($urandom), 24'd0}, data_4, fault_4, data_2, fault_2);
            end else begin
                @(negedge clk);
            end
            residual_valid = 1'b0;
            residual_saturated = 1'($urandom);
            @(negedge clk);
            power_expected[c] = power_reference(power_expected[c], i, q);
            #1;
            for (int other = 0; other < 4; other++) begin
                access(1'b0, 12'(12'h040 + 4 * other), 32'd0, data_4, fault_4, data_2, fault_2);
                check(data_4 == 32'(power_expected[other]) && data_2 == 32'(power_expected[other]),
                      $sformatf("power %0d is %0d, expected %0d", other, data_4, power_expected[other]));
            end
            if (k % 8 == 0) begin
                expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0, 32'h0002_0000, 1'b0);
            end
        end

        // Saturation, one channel at a time, as I, Q and both
        expect_access(1'b1, 12'h080, 32'hFF00_0000, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'h00, 8'h00, "cleared");
        for (int c = 0; c < 8; c++) begin
            logic [7:0] flags;
            flags = 8'((1 << (c + 1)) - 1);
            case (c % 3)
                0: residual(3'(c), 32767, -200, 0, 1'b1);
                1: residual(3'(c), 150, -32768, 0, 1'b1);
                default: residual(3'(c), -32768, 32767, 0, 1'b1);
            endcase
            expect_saturation(flags, flags & 8'h0F, $sformatf("saturation on channel %0d", c));
        end

        // Full scale without clipping sets nothing
        expect_access(1'b1, 12'h080, 32'hFF00_0000, 32'd0, 1'b0, 1'b0);
        for (int c = 0; c < 8; c++) begin
            residual(3'(c), 32767, -32768, 0, 1'b0);
        end
        expect_saturation(8'h00, 8'h00, "full scale, not clipped");

        // Write 0 leaves, write 1 clears
        for (int c = 0; c < 8; c++) begin
            residual(3'(c), -32768, 0, 0, 1'b1);
        end
        expect_saturation(8'hFF, 8'h0F, "all channels");
        expect_access(1'b1, 12'h080, 32'h00FF_FFFF, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'hFF, 8'h0F, "write of 0");
        expect_access(1'b1, 12'h080, 32'hAA00_0000, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'h55, 8'h05, "W1C of odd channels");
        expect_access(1'b1, 12'h080, 32'h0400_0000, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'h51, 8'h01, "W1C of channel 2");
        expect_access(1'b1, 12'h080, 32'hFF00_0000, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'h00, 8'h00, "W1C of all");

        // Unserved bits ignore writes of 1 at two lanes
        expect_access(1'b1, 12'h080, 32'hF000_0000, 32'd0, 1'b0, 1'b0);
        expect_saturation(8'h00, 8'h00, "W1C of unserved bits");

        // Held through a stall: W1C during the stall, flag on the first
        // non-stalled edge
        residual_valid = 1'b1;
        residual_chan = 3'd2;
        residual_i = 16'h7FFF;
        residual_q = 16'h0123;
        residual_saturated = 1'b1;
        stall = 1'b1;
        expect_saturation(8'h00, 8'h00, "stalled, first cycle");
        expect_access(1'b1, 12'h080, 32'h0400_0000, 32'd0, 1'b0, 1'b0);
        @(negedge clk);
        expect_saturation(8'h00, 8'h00, "stalled, after W1C");
        stall = 1'b0;

        // STATUS read on the setting edge may return either value
        access(1'b0, 12'h080, 32'd0, data_4, fault_4, data_2, fault_2);
        check(data_4[23:0] == 24'h04_0000 && (data_4[31:24] & 8'hFB) == 8'h00,
              $sformatf("STATUS %h at four lanes on the setting edge", data_4));
        check(data_2[23:0] == 24'h02_0000 && (data_2[31:24] & 8'hFB) == 8'h00,
              $sformatf("STATUS %h at two lanes on the setting edge", data_2));
        residual_valid = 1'b0;
        power_expected[2] = power_reference(power_expected[2], 32767, 291);
        @(negedge clk);
        expect_saturation(8'h04, 8'h04, "stall released");
        expect_access(1'b0, 12'h048, 32'd0, 32'(power_expected[2]), 1'b0, 1'b0);

        // W1C on the setting edge: the set wins, other bits still clear
        residual(3'd0, 20, 32767, 0, 1'b1);
        expect_saturation(8'h05, 8'h05, "channels 0 and 2");
        residual_valid = 1'b1;
        residual_chan = 3'd2;
        residual_i = 16'h8000;
        residual_q = 16'h8000;
        residual_saturated = 1'b1;
        expect_access(1'b1, 12'h080, 32'h0500_0000, 32'd0, 1'b0, 1'b0);
        residual_valid = 1'b0;
        power_expected[2] = power_reference(power_expected[2], -32768, -32768);
        @(negedge clk);
        expect_saturation(8'h04, 8'h04, "W1C on the setting edge");

        // Same with an unclipped residual: the write clears
        residual_valid = 1'b1;
        residual_saturated = 1'b0;
        residual_i = 16'h0000;
        residual_q = 16'h0000;
        expect_access(1'b1, 12'h080, 32'h0400_0000, 32'd0, 1'b0, 1'b0);
        residual_valid = 1'b0;
        residual_saturated = 1'b1;
        power_expected[2] = power_reference(power_expected[2], 0, 0);
        @(negedge clk);
        expect_saturation(8'h00, 8'h00, "W1C beside an unclipped residual");

        // rst_n while a clipped residual waits through a stall, then an
        // access in the first cycle after
        residual(3'd1, 32767, 32767, 0, 1'b1);
        residual(3'd7, 32767, 32767, 0, 1'b1);
        drop_overflow = 1'b1;
        @(negedge clk);
        drop_overflow = 1'b0;
        expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0001, 1'b0, 32'h0002_0001, 1'b0);
        residual_valid = 1'b1;
        residual_chan = 3'd3;
        residual_i = 16'h8000;
        residual_q = 16'h0000;
        residual_saturated = 1'b1;
        stall = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        residual_valid = 1'b0;
        stall = 1'b0;
        rst_n = 1'b1;
        expect_saturation(8'h00, 8'h00, "first cycle after rst_n");
        for (int c = 0; c < 4; c++) begin
            expect_access(1'b0, 12'(12'h040 + 4 * c), 32'd0, 32'd0, 1'b0, 1'b0);
        end

        // Settings back at their reset values, channels 1 and 5 included
        for (int c = 0; c < 8; c++) begin
            expect_access(1'b0, 12'(4 * c), 32'd0, ctrl_word(10, 0, 0), 1'b0, c >= 4);
        end
        check(step_4 == {8{4'd10}} && adapt_4 == 8'h00 && freeze_4 == 8'h00, "settings outputs after the last reset");
        check(step_2 == {8{4'd10}} && adapt_2 == 8'h00 && freeze_2 == 8'h00,
              "settings outputs after the last reset at two lanes");

        if (errors != 0) begin
            $fatal(1, "tb_hrc_registers: %0d errors", errors);
        end
        $display("PASS tb_hrc_registers");
        $finish;
    end

endmodule
