// Core side of the register bridge.
// A rising synchronized request starts one register access with the held
// address and data, and the answer is kept until the acknowledge has been
// seen. The request synchronizer and its edge detector reset to 1, so a
// request still high when rst_n ends is not taken as a new access.

module hrc_apb_core_half (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    output logic        acknowledge,

    output logic        reg_request,
    input  logic [31:0] reg_read_data,
    input  logic        reg_error,

    output logic [31:0] answer_read_data,
    output logic        answer_error
);

    logic        request_synced;
    logic        request_previous;
    logic        acknowledge_q;
    logic [31:0] answer_read_data_q;
    logic        answer_error_q;

    hrc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // Request edge and acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_previous <= 1'b1;
            acknowledge_q <= 1'b0;
        end else begin
            request_previous <= request_synced;
            if (reg_request) begin
                acknowledge_q <= 1'b1;
            end else if (!request_synced) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    assign reg_request = request_synced && !request_previous;
    assign acknowledge = acknowledge_q;

    // Answer
    always_ff @(posedge clk) begin
        if (reg_request) begin
            answer_read_data_q <= reg_read_data;
            answer_error_q <= reg_error;
        end
    end

    assign answer_read_data = answer_read_data_q;
    assign answer_error = answer_error_q;

    no_request_during_acknowledge : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(reg_request && acknowledge_q)
    );

endmodule
