// Two-port 256x32 macro with registered read data

module hrc_sram (
    input  logic        clk,
    input  logic        register_clk,
    input  logic        scan_en,

    input  logic        a_enable,
    input  logic        a_write,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_write_data,
    output logic [31:0] a_read_data,

    input  logic        b_enable,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [31:0] b_write_data,
    output logic [31:0] b_read_data
);

    logic        a_macro_enable;
    logic        b_macro_enable;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic [31:0] a_read_q;
    logic [31:0] b_read_q;

    // Scan shift must not disturb the array contents
    assign a_macro_enable = a_enable & ~scan_en;
    assign b_macro_enable = b_enable & ~scan_en;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_macro_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_macro_enable),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read registers at the macro pins. They have no reset, because every
    // word is cleared before it is read.
    always_ff @(posedge register_clk) begin
        a_read_q <= a_dout;
        b_read_q <= b_dout;
    end

    assign a_read_data = a_read_q;
    assign b_read_data = b_read_q;

    // Port collision, judged only once both enables are known after reset
    no_address_collision : assert property (
        @(posedge clk) disable iff (scan_en !== 1'b0)
        (a_enable === 1'b1 && b_enable === 1'b1 && (a_write || b_write)) |-> (a_address != b_address)
    );

endmodule
