// Two-flop synchronizer, one pair of flops per bit. With RESET at 0 the flops have
// no reset and settle within two edges of a defined input.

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

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    generate
        if (RESET) begin : g_reset
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_stage <= RESET_VALUE;
                    second_stage <= RESET_VALUE;
                end else begin
                    first_stage <= d;
                    second_stage <= first_stage;
                end
            end
        end else begin : g_free
            always_ff @(posedge clk) begin
                first_stage <= d;
                second_stage <= first_stage;
            end
        end
    endgenerate

    assign q = second_stage;

endmodule
