// Reports a bound signal that is unknown on a falling clock edge after reset

module reset_probe #(
    parameter string NAME = "",
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic [WIDTH-1:0] value
);

    bit reported = 1'b0;

    initial reset_x_tb.count_probe(NAME);

    always @(negedge clk) begin
        if (reset_x_tb.checking && !reported && $isunknown(value)) begin
            reported = 1'b1;
            reset_x_tb.unknown_count++;
            $display("unknown at %0t: %m (%s) = %b", $time, NAME, value);
        end
    end

endmodule
