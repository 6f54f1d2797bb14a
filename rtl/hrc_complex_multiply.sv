// Two-stage complex multiply, a*b or a*conj(b), at full width

module hrc_complex_multiply #(
    parameter bit CONJUGATE = 1'b0
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               stall,
    input  logic               product_enable,
    input  logic               sum_enable,

    input  logic signed [15:0] a_i,
    input  logic signed [15:0] a_q,
    input  logic signed [15:0] b_i,
    input  logic signed [15:0] b_q,

    output logic signed [32:0] result_i,
    output logic signed [32:0] result_q
);

    logic               product_clk;
    logic               sum_clk;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    hrc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (~stall & product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    hrc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (~stall & sum_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // Real products
    always_ff @(posedge product_clk) begin
        product_ii <= a_i * b_i;
        product_qq <= a_q * b_q;
        product_iq <= a_i * b_q;
        product_qi <= a_q * b_i;
    end

    // Real and imaginary parts
    always_ff @(posedge sum_clk) begin
        if (CONJUGATE) begin
            result_i <= 33'(product_ii) + 33'(product_qq);
            result_q <= 33'(product_qi) - 33'(product_iq);
        end else begin
            result_i <= 33'(product_ii) - 33'(product_qq);
            result_q <= 33'(product_iq) + 33'(product_qi);
        end
    end

endmodule
