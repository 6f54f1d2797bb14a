// APB to core register bridge, four-phase request and acknowledge

module hrc_apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        core_ready_pclk,

    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_request,
    output logic        reg_write,
    output logic [11:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic [31:0] reg_read_data,
    input  logic        reg_error
);

    logic        request;
    logic        acknowledge;
    logic [31:0] answer_read_data;
    logic        answer_error;

    hrc_apb_pclk_half u_pclk_half (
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
        .request         (request),
        .acknowledge     (acknowledge),
        .held_write      (reg_write),
        .held_address    (reg_address),
        .held_write_data (reg_write_data),
        .core_read_data  (answer_read_data),
        .core_error      (answer_error)
    );

    hrc_apb_core_half u_core_half (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (request),
        .acknowledge      (acknowledge),
        .reg_request      (reg_request),
        .reg_read_data    (reg_read_data),
        .reg_error        (reg_error),
        .answer_read_data (answer_read_data),
        .answer_error     (answer_error)
    );

endmodule
