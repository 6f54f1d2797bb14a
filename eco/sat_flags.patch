diff --git a/rtl/hrc.sv b/rtl/hrc.sv
index c7bd21a..2c96d9c 100644
--- a/rtl/hrc.sv
+++ b/rtl/hrc.sv
@@ -84,6 +84,7 @@ module hrc #(
     logic [2:0]  residual_chan;
     logic [15:0] residual_i;
     logic [15:0] residual_q;
+    logic        residual_saturated;
 
     // Lanes
     logic [LANES-1:0]    lane_valid;
@@ -256,22 +257,23 @@ module hrc #(
     hrc_subtractor #(
         .LANES (LANES)
     ) u_subtractor (
-        .clk            (clk),
-        .rst_n          (core_rst_n),
-        .scan_en        (scan_en),
-        .stall          (stall_corner),
-        .launch         (launch),
-        .launch_chan    (launch_chan),
-        .launch_delayed (launch_delayed),
-        .lane_valid     (lane_valid),
-        .lane_sum_i     (lane_sum_i),
-        .lane_sum_q     (lane_sum_q),
-        .error_chan     (error_chan),
-        .error          (error),
-        .residual_valid (residual_valid),
-        .residual_chan  (residual_chan),
-        .residual_i     (residual_i),
-        .residual_q     (residual_q)
+        .clk                (clk),
+        .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
+        .stall              (stall_corner),
+        .launch             (launch),
+        .launch_chan        (launch_chan),
+        .launch_delayed     (launch_delayed),
+        .lane_valid         (lane_valid),
+        .lane_sum_i         (lane_sum_i),
+        .lane_sum_q         (lane_sum_q),
+        .error_chan         (error_chan),
+        .error              (error),
+        .residual_valid     (residual_valid),
+        .residual_chan      (residual_chan),
+        .residual_i         (residual_i),
+        .residual_q         (residual_q),
+        .residual_saturated (residual_saturated)
     );
 
     hrc_output u_output (
@@ -318,27 +320,28 @@ module hrc #(
     hrc_registers #(
         .LANES (LANES)
     ) u_registers (
-        .clk            (clk),
-        .rst_n          (core_rst_n),
-        .scan_en        (scan_en),
-        .reg_request    (reg_request),
-        .reg_write      (reg_write),
-        .reg_address    (reg_address),
-        .reg_write_data (reg_write_data),
-        .reg_read_data  (reg_read_data),
-        .reg_error      (reg_error),
-        .drop_overflow  (drop_overflow),
-        .drop_clearing  (drop_clearing),
-        .drop_unserved  (drop_unserved),
-        .clearing       (clearing),
-        .stall          (stall_corner),
-        .residual_valid (residual_valid),
-        .residual_chan  (residual_chan),
-        .residual_i     (residual_i),
-        .residual_q     (residual_q),
-        .step           (step),
-        .adapt          (adapt),
-        .freeze         (freeze)
+        .clk                (clk),
+        .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
+        .reg_request        (reg_request),
+        .reg_write          (reg_write),
+        .reg_address        (reg_address),
+        .reg_write_data     (reg_write_data),
+        .reg_read_data      (reg_read_data),
+        .reg_error          (reg_error),
+        .drop_overflow      (drop_overflow),
+        .drop_clearing      (drop_clearing),
+        .drop_unserved      (drop_unserved),
+        .clearing           (clearing),
+        .stall              (stall_corner),
+        .residual_valid     (residual_valid),
+        .residual_chan      (residual_chan),
+        .residual_i         (residual_i),
+        .residual_q         (residual_q),
+        .residual_saturated (residual_saturated),
+        .step               (step),
+        .adapt              (adapt),
+        .freeze             (freeze)
     );
 
 endmodule
diff --git a/rtl/hrc_registers.sv b/rtl/hrc_registers.sv
index 9ab4150..5fa5e54 100644
--- a/rtl/hrc_registers.sv
+++ b/rtl/hrc_registers.sv
@@ -27,6 +27,7 @@ module hrc_registers #(
     input  logic [2:0]       residual_chan,
     input  logic [15:0]      residual_i,
     input  logic [15:0]      residual_q,
+    input  logic             residual_saturated,
 
     output logic [8*4-1:0]   step,
     output logic [7:0]       adapt,
@@ -56,6 +57,7 @@ module hrc_registers #(
     logic [2:0]  drop_flags;
     logic [2:0]  drop_pulses;
     logic [2:0]  flag_clear;
+    logic [7:0]  saturation_flags;
 
     logic        capture;
     logic        capture_clk;
@@ -109,6 +111,7 @@ module hrc_registers #(
             reg_read_data[2:0] = drop_flags;
             reg_read_data[8] = clearing;
             reg_read_data[18:16] = 3'(LANES);
+            reg_read_data[31:24] = saturation_flags;
         end
     end
 
@@ -165,6 +168,27 @@ module hrc_registers #(
         end
     end
 
+    // Sticky saturation flags, set on the edge that takes the residual for the
+    // power. A saturation in the cycle of the clearing write wins.
+    for (genvar c = 0; c < 8; c++) begin : g_saturation
+        if (c < CHANNELS) begin : g_served
+            logic flag_q;
+
+            always_ff @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    flag_q <= 1'b0;
+                end else begin
+                    flag_q <= (capture && residual_saturated && (residual_chan == 3'(c)))
+                        || (flag_q && !(status_write && reg_write_data[24 + c]));
+                end
+            end
+
+            assign saturation_flags[c] = flag_q;
+        end else begin : g_unserved
+            assign saturation_flags[c] = 1'b0;
+        end
+    end
+
     // Power, first stage: squares and the old value
     assign capture = residual_valid && !stall;
     assign error_i = residual_i;
diff --git a/rtl/hrc_subtractor.sv b/rtl/hrc_subtractor.sv
index b44932f..1e2f508 100644
--- a/rtl/hrc_subtractor.sv
+++ b/rtl/hrc_subtractor.sv
@@ -26,7 +26,8 @@ module hrc_subtractor #(
     output logic                 residual_valid,
     output logic [2:0]           residual_chan,
     output logic [15:0]          residual_i,
-    output logic [15:0]          residual_q
+    output logic [15:0]          residual_q,
+    output logic                 residual_saturated
 );
 
     localparam int CHANNELS = 2 * LANES;
@@ -82,6 +83,18 @@ module hrc_subtractor #(
         end
     endfunction
 
+    // A residual clips when its rounded value lies outside the 16-bit range
+    function automatic logic clips(input logic signed [40:0] difference);
+        logic signed [25:0] whole;
+        logic               round_up;
+        logic signed [25:0] rounded;
+
+        whole = difference[40:15];
+        round_up = difference[14] & ((|difference[13:0]) | ~difference[40]);
+        rounded = whole + 26'(round_up);
+        clips = (rounded > 26'sd32767) || (rounded < -26'sd32768);
+    endfunction
+
     // Clock gates
     hrc_clock_gate u_control_gate (
         .clk         (clk),
@@ -235,6 +248,7 @@ module hrc_subtractor #(
         residual_chan <= difference_chan;
         residual_i <= round_residual(difference_i);
         residual_q <= round_residual(difference_q);
+        residual_saturated <= clips(difference_i) || clips(difference_q);
     end
 
     // Error store, read by the channel's next pass
