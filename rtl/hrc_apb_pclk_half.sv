// APB side of the register bridge.
// An access is captured in holding registers and handed to the core with a
// four-phase request and acknowledge. The handshake flops are reset only with
// the core domain, so presetn never cuts a request short, and the next access
// waits until request and acknowledge are both low. While the core domain is
// in reset an access ends at once with pslverr.

module hrc_apb_pclk_half (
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

    output logic        request,
    input  logic        acknowledge,
    output logic        held_write,
    output logic [11:0] held_address,
    output logic [31:0] held_write_data,
    input  logic [31:0] core_read_data,
    input  logic        core_error
);

    logic        acknowledge_synced;
    logic        request_q;
    logic        owned;
    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;

    logic        access;
    logic        idle;
    logic        start;
    logic        answer;
    logic        refuse;
    logic        abort;
    logic        complete;
    logic        error;

    hrc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (core_ready_pclk),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    // Handshake decisions
    assign access = psel && penable && !pready_q;
    assign idle = !request_q && !acknowledge_synced;
    assign start = access && !owned && idle && core_ready_pclk;
    assign answer = request_q && acknowledge_synced;
    assign refuse = access && !owned && !core_ready_pclk;
    assign abort = owned && !core_ready_pclk;
    assign complete = refuse || abort || (answer && owned);
    assign error = !core_ready_pclk || core_error;

    // Handshake, reset with the core domain
    always_ff @(posedge pclk or negedge core_ready_pclk) begin
        if (!core_ready_pclk) begin
            request_q <= 1'b0;
        end else if (start) begin
            request_q <= 1'b1;
        end else if (answer) begin
            request_q <= 1'b0;
        end
    end

    // Bus side, reset with presetn
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            owned <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= '0;
        end else begin
            if (start) begin
                owned <= 1'b1;
            end else if (complete) begin
                owned <= 1'b0;
            end
            pready_q <= complete;
            pslverr_q <= complete && error;
            if (complete && !error && !held_write) begin
                prdata_q <= core_read_data;
            end else begin
                prdata_q <= '0;
            end
        end
    end

    // Holding registers. They have no reset and load only while the
    // handshake is idle, so the core always reads a whole access.
    always_ff @(posedge pclk) begin
        if (start) begin
            held_write <= pwrite;
            held_address <= paddr;
            held_write_data <= pwdata;
        end
    end

    assign request = request_q;
    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign prdata = prdata_q;

endmodule
