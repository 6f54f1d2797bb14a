// Bench model of hrc_sync whose first stage resolves at random

`timescale 1ns / 1ps

module hrc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Setup and hold window of the first stage
    localparam realtime SETUP = 0.1;
    localparam realtime HOLD = 0.05;

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;
    realtime          last_change[WIDTH];
    realtime          last_edge;

    initial begin
        last_edge = -1.0e6;
        for (int i = 0; i < WIDTH; i++) begin
            last_change[i] = -1.0e6;
        end
    end

    function automatic logic coin();
        return 1'($urandom);
    endfunction

    // Input changes near an edge
    always @(d) begin
        for (int i = 0; i < WIDTH; i++) begin
            last_change[i] = $realtime;
        end
        if ($realtime - last_edge < HOLD) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (coin()) begin
                    first_stage[i] <= (d[i] === 1'b1);
                end
            end
        end
    end

    // A reset that falls while unknown leaves each flop reset or as it was
    always @(posedge clk or negedge rst_n) begin
        if (RESET && rst_n === 1'b0) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else if (RESET && rst_n !== 1'b1) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (coin()) begin
                    first_stage[i] <= RESET_VALUE[i];
                end
                if (coin()) begin
                    second_stage[i] <= RESET_VALUE[i];
                end
            end
        end else if (clk === 1'b1) begin
            last_edge = $realtime;
            second_stage <= first_stage;
            for (int i = 0; i < WIDTH; i++) begin
                if ($isunknown(d[i]) || $realtime - last_change[i] < SETUP) begin
                    first_stage[i] <= coin();
                end else begin
                    first_stage[i] <= d[i];
                end
            end
        end
    end

    assign q = second_stage;

endmodule
