// APB side of the register bridge.
// An access is captured in holding registers on one edge and handed to the core
// on the next with a four-phase request and acknowledge. Every decision of the bus
// side is taken from signals that change on pclk edges: the core reset comes in
// through a synchronizer, and the handshake is cleared with that view of it.
// presetn never cuts a request short, the next access waits until request and
// acknowledge are both low, and no request is raised while the bus side itself
// is in reset.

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

    logic        core_ready;
    logic        acknowledge_synced;
    logic        request_next;
    logic        request_q;
    logic        request_line_q;
    logic        owned;
    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;
    logic [1:0]  core_wait_q;

    logic        access;
    logic        idle;
    logic        start;
    logic        raise;
    logic        answer;
    logic        waiting;
    logic        refuse;
    logic        abort;
    logic        complete;
    logic        error;

    // Core reset on pclk edges
    // core_ready_pclk falls at once with rst_n. These flops need no reset, because
    // they follow it within two edges of any rst_n.
    hrc_sync #(
        .WIDTH (1),
        .RESET (1'b0)
    ) u_core_ready_view (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_ready_pclk),
        .q     (core_ready)
    );

    // The core clears its acknowledge with rst_n, so this needs no reset either
    hrc_sync #(
        .WIDTH (1),
        .RESET (1'b0)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    // Handshake decisions
    assign access = psel && penable && !pready_q;
    assign idle = !request_q && !acknowledge_synced;
    assign start = access && !owned && idle && core_ready && presetn;
    assign answer = request_q && acknowledge_synced;
    // An access is raised one edge after its capture, and only while it is still
    // owned. A presetn that falls at the capture edge can tear the holding registers,
    // but it also clears owned, so such a capture is never raised.
    assign raise = owned && !request_q && !acknowledge_synced && core_ready;
    assign waiting = access && !owned && !core_ready;
    assign refuse = waiting && (core_wait_q == 2'd3);
    assign abort = owned && !core_ready;
    assign complete = refuse || abort || (answer && owned);
    assign error = !core_ready || core_error;

    always_comb begin
        request_next = request_q;
        if (raise) begin
            request_next = 1'b1;
        end else if (answer || !core_ready) begin
            request_next = 1'b0;
        end
    end

    // Handshake, cleared with the core view
    always_ff @(posedge pclk) begin
        request_q <= request_next;
    end

    // Request to the core
    // A request raised in the edges before the view shows a new rst_n must never reach
    // the core, which may already have left a short reset. The view lags rst_n by at
    // most two edges, and core_ready_pclk holds this copy clear for at least two edges
    // after rst_n, so a stale request never leaves. Only the core's synchronizer reads it.
    always_ff @(posedge pclk or negedge core_ready_pclk) begin
        if (!core_ready_pclk) begin
            request_line_q <= 1'b0;
        end else begin
            request_line_q <= request_next;
        end
    end

    // Bus side, reset with presetn
    // A new access waits up to three edges for the view to show the core out of reset
    // before it is refused. The view follows a release of rst_n four or five edges late,
    // so an access whose setup phase begins on the second edge after the release or
    // later is served.
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            owned <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= '0;
            core_wait_q <= '0;
        end else begin
            if (waiting && !refuse) begin
                core_wait_q <= core_wait_q + 2'd1;
            end else begin
                core_wait_q <= '0;
            end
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

    assign request = request_line_q;
    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign prdata = prdata_q;

endmodule
