// Eight registers, two of them behind a gate enabled through the ready copy: the gating check must reject it

module hrc (clk, out_ready, in_valid, scan_en, d, q);
  input clk;
  input out_ready;
  input in_valid;
  input scan_en;
  input [1:0] d;
  output [1:0] q;

  wire \u_output.ready_upper_q ;
  wire clk_buffered;
  wire stall_enable;
  wire stall_clk;
  wire setting_clk;
  wire \u_control.enable_q ;
  wire late_clk;
  wire \u_lane.data_q[0] ;
  wire \u_lane.data_q[1] ;
  wire \u_registers.setting_q ;
  wire \u_input.in_q[0] ;
  wire \u_input.in_q[1] ;
  wire \u_control.late_q ;

  // Ready copy on the free clock
  sg13g2_dfrbpq_1 \u_output.ready_upper_q$_DFF_PP0_  (.CLK(clk), .D(out_ready), .RESET_B(1'b1), .Q(\u_output.ready_upper_q ));
  sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buffered));

  // Gate enabled through the ready copy: counts
  sg13g2_and2_1 enable_and (.A(\u_output.ready_upper_q ), .B(in_valid), .X(stall_enable));
  sg13g2_slgcp_1 \u_lane.u_gate.u_cell  (.CLK(clk_buffered), .GATE(stall_enable), .SCE(scan_en), .GCLK(stall_clk));
  sg13g2_dfrbpq_1 \u_lane.data_q[0]$_DFF_P_  (.CLK(stall_clk), .D(d[0]), .RESET_B(1'b1), .Q(\u_lane.data_q[0] ));
  sg13g2_dfrbpq_1 \u_lane.data_q[1]$_DFF_P_  (.CLK(stall_clk), .D(d[1]), .RESET_B(1'b1), .Q(\u_lane.data_q[1] ));

  // Gate without the ready copy: does not count
  sg13g2_slgcp_1 \u_registers.u_gate.u_cell  (.CLK(clk), .GATE(in_valid), .SCE(scan_en), .GCLK(setting_clk));
  sg13g2_dfrbpq_1 \u_registers.setting_q$_DFF_P_  (.CLK(setting_clk), .D(d[0]), .RESET_B(1'b1), .Q(\u_registers.setting_q ));

  // Gate whose enable sees the ready copy only through another flop: does not count
  sg13g2_dfrbpq_1 \u_control.enable_q$_DFF_P_  (.CLK(clk), .D(\u_output.ready_upper_q ), .RESET_B(1'b1), .Q(\u_control.enable_q ));
  sg13g2_slgcp_1 \u_control.u_gate.u_cell  (.CLK(clk), .GATE(\u_control.enable_q ), .SCE(scan_en), .GCLK(late_clk));
  sg13g2_dfrbpq_1 \u_control.late_q$_DFF_P_  (.CLK(late_clk), .D(d[1]), .RESET_B(1'b1), .Q(\u_control.late_q ));

  // Free clock
  sg13g2_dfrbpq_1 \u_input.in_q[0]$_DFF_P_  (.CLK(clk), .D(\u_lane.data_q[0] ), .RESET_B(1'b1), .Q(\u_input.in_q[0] ));
  sg13g2_dfrbpq_1 \u_input.in_q[1]$_DFF_P_  (.CLK(clk), .D(\u_lane.data_q[1] ), .RESET_B(1'b1), .Q(\u_input.in_q[1] ));

  assign q[0] = \u_input.in_q[0] ;
  assign q[1] = \u_input.in_q[1] ;
endmodule
