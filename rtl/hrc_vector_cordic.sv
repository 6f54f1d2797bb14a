// Vectoring CORDIC for the composite phase, one step per cycle

module hrc_vector_cordic (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        load,
    input  logic        iterate,
    input  logic [3:0]  step,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,

    output logic [15:0] phase
);

    logic               cordic_enable;
    logic               cordic_clk;
    logic signed [19:0] start_x;
    logic signed [19:0] start_y;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [15:0] z;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic        [15:0] angle;

    assign cordic_enable = !stall && (load || iterate);

    hrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (cordic_enable),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    // Start vector, four times the sample
    assign start_x = {{2{sample_i[15]}}, sample_i, 2'b00};
    assign start_y = {{2{sample_q[15]}}, sample_q, 2'b00};

    // Arctangent of 2^-step in 2^-16 turn
    always_comb begin
        case (step)
            4'd0: angle = 16'd8192;
            4'd1: angle = 16'd4836;
            4'd2: angle = 16'd2555;
            4'd3: angle = 16'd1297;
            4'd4: angle = 16'd651;
            4'd5: angle = 16'd326;
            4'd6: angle = 16'd163;
            4'd7: angle = 16'd81;
            4'd8: angle = 16'd41;
            4'd9: angle = 16'd20;
            4'd10: angle = 16'd10;
            4'd11: angle = 16'd5;
            4'd12: angle = 16'd3;
            4'd13: angle = 16'd1;
            default: angle = 16'd0;
        endcase
    end

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    // The left half plane is turned by half a turn before the first step.
    // The phase wraps modulo 2^16 like the angle it stands for. The clock
    // runs only to load or to iterate, so the load is selected by the short
    // iterate term rather than by the late load.
    always_ff @(posedge cordic_clk) begin
        if (!iterate) begin
            if (sample_i[15]) begin
                x <= -start_x;
                y <= -start_y;
                z <= 16'h8000;
            end else begin
                x <= start_x;
                y <= start_y;
                z <= 16'h0000;
            end
        end else if (!y[19]) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + angle;
        end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - angle;
        end
    end

    assign phase = z;

endmodule
