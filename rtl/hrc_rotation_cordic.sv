// Rotation CORDIC for the replica, one step per cycle

module hrc_rotation_cordic (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        load,
    input  logic        iterate,
    input  logic [3:0]  step,
    input  logic [15:0] phase,

    output logic [15:0] replica_i,
    output logic [15:0] replica_q
);

    // Amplitude about 32763 after the CORDIC gain and the final division by four
    localparam logic signed [19:0] START_X = 20'sd79580;

    logic               cordic_enable;
    logic               cordic_clk;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [15:0] z;
    logic        [1:0]  quadrant;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic signed [15:0] angle;
    logic signed [19:0] x_biased;
    logic signed [19:0] y_biased;
    logic signed [15:0] x_rounded;
    logic signed [15:0] y_rounded;

    assign cordic_enable = !stall && (load || iterate);

    hrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (cordic_enable),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    // Arctangent of 2^-step in 2^-16 turn
    always_comb begin
        case (step)
            4'd0: angle = 16'sd8192;
            4'd1: angle = 16'sd4836;
            4'd2: angle = 16'sd2555;
            4'd3: angle = 16'sd1297;
            4'd4: angle = 16'sd651;
            4'd5: angle = 16'sd326;
            4'd6: angle = 16'sd163;
            4'd7: angle = 16'sd81;
            4'd8: angle = 16'sd41;
            4'd9: angle = 16'sd20;
            4'd10: angle = 16'sd10;
            4'd11: angle = 16'sd5;
            4'd12: angle = 16'sd3;
            4'd13: angle = 16'sd1;
            default: angle = 16'sd0;
        endcase
    end

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    // Quadrant and remainder of phase + 8192. The remainder is bits 13:0 of
    // the phase read as a signed number, and the quadrant is bits 15:14 plus
    // bit 13. As in the vectoring CORDIC, a clock edge without iterate is a
    // load.
    always_ff @(posedge cordic_clk) begin
        if (!iterate) begin
            x <= START_X;
            y <= 20'sd0;
            z <= {{2{phase[13]}}, phase[13:0]};
            quadrant <= phase[15:14] + {1'b0, phase[13]};
        end else if (!z[15]) begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - angle;
        end else begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + angle;
        end
    end

    // Divide by four, to nearest with ties away from zero
    assign x_biased = x + (x[19] ? 20'sd1 : 20'sd2);
    assign y_biased = y + (y[19] ? 20'sd1 : 20'sd2);
    assign x_rounded = x_biased[17:2];
    assign y_rounded = y_biased[17:2];

    // Quadrant turn. Rounding is symmetric about zero, so the rounded values
    // can be negated.
    always_comb begin
        case (quadrant)
            2'd0: begin
                replica_i = x_rounded;
                replica_q = y_rounded;
            end
            2'd1: begin
                replica_i = -y_rounded;
                replica_q = x_rounded;
            end
            2'd2: begin
                replica_i = -x_rounded;
                replica_q = -y_rounded;
            end
            default: begin
                replica_i = y_rounded;
                replica_q = -x_rounded;
            end
        endcase
    end

endmodule
