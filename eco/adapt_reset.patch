diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=registers,drops",
       "+test=repeat",
       "+test=phase,capture",
-      "+test=settings",
+      "+test=settings,adapt_reset",
       "+test=random"
     ],
     "timescale": "1ns/1ps"
diff -ruN a/model/hrc_lanes.py b/model/hrc_lanes.py
--- a/model/hrc_lanes.py
+++ b/model/hrc_lanes.py
@@ -81,7 +81,8 @@
         self.lanes = Lanes(lanes, **maps)
         self.channels = [model.Channel() for _ in range(2 * lanes)]
 
-    def step(self, channel, i, q, step=10, adapt=True, freeze=False):
+    def step(self, channel, i, q, step=model.RESET_STEP, adapt=model.RESET_ADAPT,
+             freeze=model.RESET_FREEZE):
         state = self.channels[channel]
         replica = state.front_end(i, q)
         delayed = state.composite[state.count % model.DELAY]
diff -ruN a/model/hrc_model.py b/model/hrc_model.py
--- a/model/hrc_model.py
+++ b/model/hrc_model.py
@@ -22,6 +22,12 @@
 STEP_MAX = 14
 POWER_SHIFT = 6
 
+# CTRL after reset: step 2^-10, adapt off, not frozen
+RESET_STEP = 10
+RESET_ADAPT = False
+RESET_FREEZE = False
+RESET_SETTINGS = (RESET_STEP, RESET_ADAPT, RESET_FREEZE)
+
 
 def wrap(value, bits):
     value &= (1 << bits) - 1
@@ -149,7 +155,7 @@
         self.phase = (self.phase + smoothed) & 0xFFFFFF
         return cordic_rotate(self.phase >> 8)
 
-    def step(self, i, q, step=10, adapt=True, freeze=False):
+    def step(self, i, q, step=RESET_STEP, adapt=RESET_ADAPT, freeze=RESET_FREEZE):
         """One composite sample in, one residual out."""
         replica = self.front_end(i, q)
         self.replica = [replica] + self.replica[:-1]
@@ -208,11 +214,15 @@
 
 
 def run(samples, channels=8, settings=None):
-    """Residuals for a stream of (channel, i, q); settings[c] = (step, adapt, freeze)."""
+    """Residuals for a stream of (channel, i, q); settings[c] = (step, adapt, freeze).
+
+    A channel missing from settings keeps its CTRL reset value, which has adapt
+    off, so its residual is d[n-32].
+    """
     state = [Channel() for _ in range(channels)]
     settings = settings or {}
     outputs = []
     for channel, i, q in samples:
-        step, adapt, freeze = settings.get(channel, (10, True, False))
+        step, adapt, freeze = settings.get(channel, RESET_SETTINGS)
         outputs.append((channel,) + state[channel].step(i, q, step, adapt, freeze))
     return outputs, state
diff -ruN a/model/no_host.py b/model/no_host.py
--- a/model/no_host.py
+++ b/model/no_host.py
@@ -0,0 +1,118 @@
+#!/usr/bin/env python3
+"""What adaptation does to a channel that carries no analog host."""
+
+import math
+import random
+import sys
+
+import hrc_model as model
+import make_vectors
+
+SEED = 7
+SAMPLES = 4096
+BLOCK = 512
+STEP = 10
+
+# Sideband amplitude of GENERAL_PLAN channel 7, so the composite power is 3000^2 LSB^2.
+SIDEBAND = 3000
+
+# White noise 10 dB below the sidebands, split equally between I and Q
+NOISE_BELOW_SIDEBANDS_DB = 10
+NOISE_SIGMA = SIDEBAND / math.sqrt(2 * 10 ** (NOISE_BELOW_SIDEBANDS_DB / 10))
+
+
+def sidebands():
+    rng = random.Random(SEED)
+    return make_vectors.composite(rng, "fm", 0, 40000, SIDEBAND, SAMPLES)
+
+
+def noise():
+    rng = random.Random(SEED + 1)
+    return [(rng.gauss(0, NOISE_SIGMA), rng.gauss(0, NOISE_SIGMA)) for _ in range(SAMPLES)]
+
+
+def add(first, second):
+    return [(make_vectors.clip16(a + c), make_vectors.clip16(b + d))
+            for (a, b), (c, d) in zip(first, second)]
+
+
+def power(samples):
+    return sum(i * i + q * q for i, q in samples) / len(samples)
+
+
+def decibels(numerator, denominator):
+    if numerator == 0:
+        return "-inf"
+    return f"{10 * math.log10(numerator / denominator):.1f}"
+
+
+def run_channel(samples, adapt):
+    state = model.Channel()
+    residuals = []
+    largest_tap = 0.0
+    for i, q in samples:
+        residuals.append(state.step(i, q, STEP, adapt, False))
+        largest_tap = max(largest_tap, max(math.hypot(wi, wq) for wi, wq in state.weights))
+    return residuals, largest_tap / 32768
+
+
+def measure(samples):
+    """Per-block and overall (residual/d, change/d) in dB for the adapting run."""
+    delayed = [(0, 0)] * model.DELAY + samples[:-model.DELAY]
+
+    bypassed, _ = run_channel(samples, adapt=False)
+    exact = bypassed == delayed
+
+    adapted, largest_tap = run_channel(samples, adapt=True)
+    change = [(ri - di, rq - dq) for (ri, rq), (di, dq) in zip(adapted, delayed)]
+
+    spans = [(start, start + BLOCK) for start in range(0, SAMPLES, BLOCK)] + [(0, SAMPLES)]
+    rows = []
+    for start, end in spans:
+        reference = power(delayed[start:end])
+        rows.append((decibels(power(adapted[start:end]), reference),
+                     decibels(power(change[start:end]), reference)))
+    return rows, largest_tap, exact
+
+
+def main():
+    pure = sidebands()
+    cases = [
+        ("sidebands", pure),
+        ("sidebands+noise", add(pure, noise())),
+        ("noise only", add([(0, 0)] * SAMPLES, noise())),
+    ]
+
+    print(f"No host, first {SAMPLES} samples after reset, adapt at step 2^-{STEP} against adapt off")
+    print(f"Sidebands {SIDEBAND} LSB rms, noise {NOISE_BELOW_SIDEBANDS_DB} dB below them "
+          f"({NOISE_SIGMA:.0f} LSB rms per component), seed {SEED}")
+    print("res = residual power / d power, chg = (residual - d[n-32]) power / d power, dB")
+    print()
+
+    results = [(name, *measure(samples)) for name, samples in cases]
+
+    header = f"{'samples':>11}"
+    for name, *_ in results:
+        header += f" | {name:^17}"
+    print(header)
+    print(f"{'':>11}" + " | {:>8} {:>8}".format("res", "chg") * len(results))
+    spans = [f"{start}-{start + BLOCK - 1}" for start in range(0, SAMPLES, BLOCK)] + [f"0-{SAMPLES - 1}"]
+    for index, span in enumerate(spans):
+        line = f"{span:>11}"
+        for _, rows, _, _ in results:
+            line += " | {:>8} {:>8}".format(*rows[index])
+        print(line)
+    print()
+
+    failed = False
+    for name, rows, largest_tap, exact in results:
+        print(f"{name}: largest tap magnitude {largest_tap:.4f} ({largest_tap * 32768:.0f} LSB), "
+              f"adapt off gives d[n-32] bit for bit: {'yes' if exact else 'NO'}")
+        failed |= not exact
+
+    if failed:
+        sys.exit("adapt off did not pass d[n-32] unchanged")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/test_hrc_model.py b/model/test_hrc_model.py
--- a/model/test_hrc_model.py
+++ b/model/test_hrc_model.py
@@ -78,7 +78,7 @@
             state = model.Channel()
             clips[step] = []
             for n in range(260):
-                residual = state.step(24000, 0, step)
+                residual = state.step(24000, 0, step, adapt=True)
                 if state.clipped:
                     clips[step].append(n)
                     self.assertIn(residual[0], (32767, -32768))
@@ -211,6 +211,16 @@
         self.assertEqual(residuals[40], (1000 + 8, -8))
         self.assertEqual(residuals[31], (0, 0))
 
+    def test_reset_settings_pass_the_composite(self):
+        stream = host_stream(8, 200, seed=5)
+        outputs, state = model.run(stream)
+        for channel in range(8):
+            inputs = [(i, q) for c, i, q in stream if c == channel]
+            residuals = [(i, q) for c, i, q in outputs if c == channel]
+            expected = [(0, 0)] * model.DELAY + inputs[:-model.DELAY]
+            self.assertEqual(residuals, expected, channel)
+            self.assertEqual(state[channel].weights, [(0, 0)] * model.TAPS)
+
 
 class MemoryMaps(unittest.TestCase):
     samples = 230
diff -ruN a/rtl/hrc_registers.sv b/rtl/hrc_registers.sv
--- a/rtl/hrc_registers.sv
+++ b/rtl/hrc_registers.sv
@@ -133,7 +133,7 @@
             always_ff @(posedge settings_clk or negedge rst_n) begin
                 if (!rst_n) begin
                     step_q <= STEP_RESET;
-                    adapt_q <= 1'b1;
+                    adapt_q <= 1'b0;
                     freeze_q <= 1'b0;
                 end else begin
                     step_q <= reg_write_data[3:0];
@@ -147,7 +147,7 @@
             assign freeze_value[c] = freeze_q;
         end else begin : g_unserved
             assign step_value[c] = STEP_RESET;
-            assign adapt_value[c] = 1'b1;
+            assign adapt_value[c] = 1'b0;
             assign freeze_value[c] = 1'b0;
         end
 
diff -ruN a/tb/hrc_tb.sv b/tb/hrc_tb.sv
--- a/tb/hrc_tb.sv
+++ b/tb/hrc_tb.sv
@@ -18,11 +18,12 @@
   localparam int FRAME_CYCLES_LIMIT = 200;
   localparam int ERROR_LIMIT = 20;
   localparam int VECTOR_DEPTH = 1024;
+  localparam int COMPOSITE_DELAY = 32;
 
   // Register map
   localparam logic [11:0] POWER_BASE = 12'h040;
   localparam logic [11:0] STATUS_ADDRESS = 12'h080;
-  localparam logic [31:0] CTRL_RESET = 32'h0000_010A;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_000A;
   localparam logic [31:0] CTRL_FIELDS = 32'h0000_030F;
   localparam int OVERFLOW_DROP = 0;
   localparam int CLEARING_DROP = 1;
@@ -100,6 +101,7 @@
   int setting_step[8];
   bit setting_adapt[8];
   bit setting_freeze[8];
+  bit ctrl_written[8];
 
   typedef struct {
     int channel;
@@ -130,6 +132,16 @@
   int file_mismatches = 0;
   longint first_output[int];
 
+  // Composite history of each channel since the last core reset, for the
+  // bypass check
+  bit bypass_check = 1'b0;
+  int history_i[8][$];
+  int history_q[8][$];
+  int output_index[8];
+  int bypass_end[8];
+  int bypass_checked[8];
+  int adapted_outputs[8];
+
   // Frame figure
   bit measure_frames = 1'b0;
   int last_frame = -1;
@@ -200,9 +212,16 @@
     for (int c = 0; c < 8; c++) begin
       reference[c] = new();
       setting_step[c] = 10;
-      setting_adapt[c] = 1'b1;
+      setting_adapt[c] = 1'b0;
       setting_freeze[c] = 1'b0;
+      ctrl_written[c] = 1'b0;
       sample_count[c] = 0;
+      history_i[c].delete();
+      history_q[c].delete();
+      output_index[c] = 0;
+      bypass_end[c] = 32'h7FFF_FFFF;
+      bypass_checked[c] = 0;
+      adapted_outputs[c] = 0;
     end
     expected.delete();
     first_output.delete();
@@ -248,8 +267,11 @@
       in_q = 16'(sample.value_q);
       last_drive_cycle = cycle;
       driven_count++;
-      if (sample.accepted && rst_n === 1'b1)
+      if (sample.accepted && rst_n === 1'b1) begin
         predict(sample);
+        history_i[sample.channel].push_back(sample.value_i);
+        history_q[sample.channel].push_back(sample.value_q);
+      end
     end else begin
       in_valid = 1'b0;
       in_chan = '0;
@@ -343,6 +365,35 @@
     end
   endfunction
 
+  // A channel with adapt at 0 since the reset gives d[n-32]. After its
+  // bypass ends, outputs that differ from d[n-32] are counted.
+  function automatic void check_bypass(int channel, int value_i, int value_q);
+    int index;
+    int delayed_i;
+    int delayed_q;
+
+    index = output_index[channel];
+    output_index[channel]++;
+    if (index >= history_i[channel].size()) begin
+      fail($sformatf("bypass check: channel %0d sample %0d has no accepted input", channel, index));
+      return;
+    end
+    delayed_i = 0;
+    delayed_q = 0;
+    if (index >= COMPOSITE_DELAY) begin
+      delayed_i = history_i[channel][index - COMPOSITE_DELAY];
+      delayed_q = history_q[channel][index - COMPOSITE_DELAY];
+    end
+    if (index < bypass_end[channel]) begin
+      bypass_checked[channel]++;
+      if (value_i != delayed_i || value_q != delayed_q)
+        fail($sformatf("bypass: channel %0d sample %0d gives (%0d, %0d), d[n-32] is (%0d, %0d)", channel, index,
+                       value_i, value_q, delayed_i, delayed_q));
+    end else if (value_i != delayed_i || value_q != delayed_q) begin
+      adapted_outputs[channel]++;
+    end
+  endfunction
+
   logic held_valid = 1'b0;
   logic [34:0] held_word = '0;
 
@@ -373,8 +424,11 @@
         fail($sformatf("offered word %h changed before it was taken", held_word));
       if (out_valid === 1'b1 && !held_valid)
         note_word_loaded(int'(out_chan));
-      if (out_valid === 1'b1 && out_ready === 1'b1)
+      if (out_valid === 1'b1 && out_ready === 1'b1) begin
         take_output(int'(out_chan), int'($signed(out_i)), int'($signed(out_q)));
+        if (bypass_check)
+          check_bypass(int'(out_chan), int'($signed(out_i)), int'($signed(out_q)));
+      end
       held_valid <= out_valid === 1'b1 && out_ready !== 1'b1;
       held_word <= {out_chan, out_i, out_q};
     end
@@ -493,6 +547,7 @@
       setting_step[channel] = int'(data[3:0]);
       setting_adapt[channel] = data[8];
       setting_freeze[channel] = data[9];
+      ctrl_written[channel] = 1'b1;
     end
   endfunction
 
@@ -541,6 +596,15 @@
     apb_write(12'(4 * channel), ctrl_word(step, adapt, freeze), 1'b0);
   endtask
 
+  // Adapt resets to 0. Channels not written since the last core reset are
+  // set to step 10 with adapt on, the settings these runs were written for.
+  task automatic enable_adaptation();
+    for (int c = 0; c < SERVED; c++) begin
+      if (!ctrl_written[c])
+        write_settings(c, 10, 1'b1, 1'b0);
+    end
+  endtask
+
   task automatic check_power(int channel);
     check_read(POWER_BASE + 12'(4 * channel), 32'(reference[channel].power), '1);
   endtask
@@ -878,6 +942,7 @@
     start_run();
     write_settings(1, 7, 1'b1, 1'b0);
     write_settings(2, 9, 1'b1, 1'b1);
+    enable_adaptation();
     use_fm_sources(18000.0, 30000.0, 1800.0);
 
     @(posedge clk);
@@ -962,6 +1027,7 @@
     for (int c = 0; c < SERVED; c++)
       check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
     check_status(STATUS_IDLE);
+    enable_adaptation();
 
     // Fresh traffic after the reset
     @(posedge clk);
@@ -1140,6 +1206,7 @@
       for (int c = 0; c < SERVED; c++)
         check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
     end
+    enable_adaptation();
 
     @(posedge clk);
     queue_frame(frame % SERVED, frame);
@@ -1180,6 +1247,7 @@
     watchdog_cycles = 200000;
     use_fm_sources(18000.0, 30000.0, 1800.0);
     start_run();
+    enable_adaptation();
     frame = 0;
 
     // Both resets from mid-traffic, released together or one 0.5 ns or one
@@ -1628,6 +1696,7 @@
 
     watchdog_cycles = 30000;
     start_run();
+    enable_adaptation();
     use_fm_sources(20000.0, 35000.0, 2500.0);
     for (int frame = 0; frame < 34; frame++) begin
       queue_frame(0, frame);
@@ -1995,12 +2064,178 @@
     check_read(STATUS_ADDRESS, STATUS_IDLE, '1);
     for (int c = 0; c < SERVED; c++)
       check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
+    enable_adaptation();
 
     @(posedge clk);
     queue_frame(0, 0);
     end_run(STATUS_IDLE);
   endtask
 
+  // Adapt resets to 0, so every channel gives d[n-32] from rst_n until its
+  // own CTRL write, and the reference from then on
+  localparam int BYPASS_FRAMES = 48;
+  localparam int ADAPT_FRAMES = 24;
+
+  task automatic drive_frames(int count, int first_frame);
+    longint start;
+    @(posedge clk);
+    start = cycle;
+    for (int frame = 0; frame < count; frame++) begin
+      queue_frame(frame % SERVED, first_frame + frame);
+      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
+    end
+    wait_drained(2000);
+  endtask
+
+  // Call with the channel idle, so that its next sample is the first with adapt on
+  task automatic start_adaptation(int channel, int step);
+    write_settings(channel, step, 1'b1, 1'b0);
+    bypass_end[channel] = history_i[channel].size();
+  endtask
+
+  // Reads of CTRL back to back from now on. A read within a few cycles of the
+  // rst_n release may be rejected, and the first one served must show the
+  // reset value.
+  task automatic check_first_ctrl_read(int channel);
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    int rejected;
+
+    rejected = 0;
+    do begin
+      apb_access(1'b0, 12'(4 * channel), '0, 1'b1, data, error, completed);
+      if (!completed) begin
+        fail($sformatf("read of CTRL %0d after rst_n did not complete", channel));
+        return;
+      end
+      if (error && data !== '0)
+        fail($sformatf("rejected read of CTRL %0d returned %h, not 0", channel, data));
+      rejected += int'(error);
+    end while (error && rejected < 20);
+    if (error)
+      fail($sformatf("no read of CTRL %0d served after rst_n", channel));
+    else if (data !== CTRL_RESET)
+      fail($sformatf("CTRL %0d reads %h in the first access served after rst_n, expected %h", channel, data,
+                     CTRL_RESET));
+    $display("CTRL %0d: first read served after rst_n reads %h, %0d rejected before it", channel, data, rejected);
+  endtask
+
+  task automatic check_ctrl_reset();
+    for (int c = 0; c < SERVED; c++)
+      check_read(12'(4 * c), CTRL_RESET, '1, 1'b1);
+  endtask
+
+  task automatic check_bypassed(string step, int count, bit written[8]);
+    for (int c = 0; c < SERVED; c++) begin
+      if (!written[c] && bypass_checked[c] != count)
+        fail($sformatf("%s: channel %0d has %0d outputs checked against d[n-32], expected %0d", step, c,
+                       bypass_checked[c], count));
+      if (written[c] && adapted_outputs[c] == 0)
+        fail($sformatf("%s: channel %0d still gives d[n-32] after adapt was written", step, c));
+    end
+  endtask
+
+  task automatic report_bypass(string step);
+    for (int c = 0; c < SERVED; c++)
+      $display("%s: channel %0d, %0d outputs equal to d[n-32], %0d adapted outputs after it", step, c,
+               bypass_checked[c], adapted_outputs[c]);
+  endtask
+
+  task automatic run_adapt_reset();
+    bit written[8];
+    bit stop_traffic;
+    longint start;
+    int in_flight;
+
+    watchdog_cycles = 80000;
+    use_fm_sources(20000.0, 35000.0, 2500.0);
+    reset_core_and_apb();
+    bypass_check = 1'b1;
+    foreach (written[c])
+      written[c] = 1'b0;
+
+    // Reset value right after the release and after clearing
+    check_first_ctrl_read(0);
+    wait_clearing_done();
+    check_ctrl_reset();
+
+    // No CTRL write: every channel bypassed from its first sample
+    drive_frames(BYPASS_FRAMES, 0);
+    check_bypassed("after rst_n and presetn", BYPASS_FRAMES, written);
+    report_bypass("after rst_n and presetn");
+
+    // Every channel adapting, then rst_n alone with passes in flight
+    for (int c = 0; c < SERVED; c++) begin
+      start_adaptation(c, 7 + c % 3);
+      written[c] = 1'b1;
+    end
+    @(posedge clk);
+    start = cycle;
+    stop_traffic = 1'b0;
+    in_flight = 0;
+    fork
+      begin
+        for (int frame = 0; !stop_traffic; frame++) begin
+          queue_frame(frame % SERVED, 100 + frame);
+          wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
+        end
+      end
+      begin
+        wait_until_cycle(start + ADAPT_FRAMES * FRAME_PERIOD + 90);
+        #(period_ns * 0.37);
+        check_bypassed("adapting before rst_n", 0, written);
+        report_bypass("adapting before rst_n");
+        in_flight = expected.size();
+        if (presetn !== 1'b1)
+          fail("presetn is not high at the core reset");
+        assert_core_reset();
+        $display("rst_n asserted alone at cycle %0d with %0d samples in flight", cycle, in_flight);
+        if (in_flight == 0)
+          fail("no sample in flight at the core reset");
+        wait_until_cycle(cycle + FRAME_PERIOD);
+        stop_traffic = 1'b1;
+      end
+    join
+    wait_cycles(20);
+
+    // Release, with reads in the first pclk cycle after it
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+    foreach (written[c])
+      written[c] = 1'b0;
+    check_first_ctrl_read(0);
+    wait_clearing_done();
+    check_ctrl_reset();
+    for (int c = 0; c < SERVED; c++)
+      check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
+
+    // Bypassed again until the CTRL writes
+    drive_frames(BYPASS_FRAMES, 200);
+    check_bypassed("after rst_n alone", BYPASS_FRAMES, written);
+
+    // Even channels adapt, odd channels stay bypassed
+    for (int c = 0; c < SERVED; c += 2) begin
+      start_adaptation(c, 8);
+      written[c] = 1'b1;
+    end
+    drive_frames(ADAPT_FRAMES, 300);
+    check_bypassed("even channels written", BYPASS_FRAMES + ADAPT_FRAMES, written);
+    report_bypass("even channels written");
+
+    // Then the odd channels
+    for (int c = 1; c < SERVED; c += 2) begin
+      start_adaptation(c, 9);
+      written[c] = 1'b1;
+    end
+    drive_frames(ADAPT_FRAMES / 2, 400);
+    check_bypassed("every channel written", 0, written);
+    report_bypass("every channel written");
+    end_run(STATUS_IDLE);
+    bypass_check = 1'b0;
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": run_workload();
@@ -2018,6 +2253,7 @@
       "settings": run_settings();
       "random": run_random();
       "satflags": run_satflags();
+      "adapt_reset": run_adapt_reset();
       default: begin
         $display("BENCH FAIL: unknown test %s", name);
         $finish;
diff -ruN a/tb/run_lanes.sh b/tb/run_lanes.sh
--- a/tb/run_lanes.sh
+++ b/tb/run_lanes.sh
@@ -17,7 +17,7 @@
 sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v"
 bench="tb/hrc_ref_pkg.sv tb/hrc_tb.sv"
-tests="workload vectors saturate,satflags stall core_reset apb_reset reset_edges registers,drops repeat phase,capture settings random"
+tests="workload vectors saturate,satflags stall core_reset apb_reset reset_edges registers,drops repeat phase,capture settings random adapt_reset"
 
 failed=0
 for lanes in $lanes_list; do
diff -ruN a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -11,6 +11,7 @@
     localparam int OUTPUT_TIMEOUT = 3000;
     localparam logic [11:0] STATUS_ADDRESS = 12'h080;
     localparam int CLEARING_BIT = 8;
+    localparam logic [31:0] CTRL_RESET = 32'h0000_000A;
 
     logic        clk = 1'b0;
     logic        pclk = 1'b0;
@@ -80,6 +81,7 @@
     reset_probe #(.NAME ("pready, pslverr"), .WIDTH (2)) probe_apb (.clk (pclk), .value ({pready, pslverr}));
 
     bit status_clearing = 1'b0;
+    int ctrl_wrong = 0;
     int outputs_seen = 0;
     int data_unknown = 0;
 
@@ -155,6 +157,17 @@
         $display("status reads until clearing ended: %0d, last %h", reads, status);
         status_clearing = status[CLEARING_BIT] !== 1'b0;
 
+        // Every channel leaves reset bypassed: adapt 0, step 10, freeze 0
+        for (int channel = 0; channel < 2 * LANES; channel++) begin
+            logic [31:0] ctrl;
+            apb_read(12'(4 * channel), ctrl, error);
+            if (error !== 1'b0 || ctrl !== CTRL_RESET) begin
+                ctrl_wrong++;
+                $display("adapt of channel %0d after reset reads %b (CTRL %h, pslverr %b, expected %h)",
+                         channel, ctrl[8], ctrl, error, CTRL_RESET);
+            end
+        end
+
         // A few frames of samples, all channels back to back, with one short stall
         for (int frame = 0; frame < FRAMES; frame++) begin
             for (int channel = 0; channel < 2 * LANES; channel++) begin
@@ -204,6 +217,10 @@
             $display("memory clearing did not end");
             failed++;
         end
+        if (ctrl_wrong != 0) begin
+            $display("%0d channels leave reset with CTRL other than %h", ctrl_wrong, CTRL_RESET);
+            failed++;
+        end
         if (outputs_seen == 0) begin
             $display("no output word within the run");
             failed++;
diff -ruN a/tests/unit/tb_hrc_registers.sv b/tests/unit/tb_hrc_registers.sv
--- a/tests/unit/tb_hrc_registers.sv
+++ b/tests/unit/tb_hrc_registers.sv
@@ -287,10 +287,11 @@
 
         // Reset values
         for (int c = 0; c < 8; c++) begin
-            expect_access(1'b0, 12'(4 * c), 32'd0, ctrl_word(10, 1, 0), 1'b0, c >= 4);
+            expect_access(1'b0, 12'(4 * c), 32'd0, ctrl_word(10, 0, 0), 1'b0, c >= 4);
             expect_access(1'b0, 12'(12'h040 + 4 * c), 32'd0, 32'd0, 1'b0, c >= 4);
         end
-        check(step_4 == {8{4'd10}} && adapt_4 == 8'hFF && freeze_4 == 8'h00, "settings outputs after reset");
+        check(step_4 == {8{4'd10}} && adapt_4 == 8'h00 && freeze_4 == 8'h00, "settings outputs after reset");
+        check(step_2 == {8{4'd10}} && adapt_2 == 8'h00 && freeze_2 == 8'h00, "settings outputs after reset at two lanes");
         expect_both(1'b0, 12'h080, 32'd0, 32'h0004_0000, 1'b0, 32'h0002_0000, 1'b0);
 
         // Step range and fields
@@ -304,7 +305,7 @@
                 expect_access(1'b1, 12'h008, ctrl_word(s, 0, 1), 32'd0, 1'b1, 1'b1);
             end
         end
-        expect_access(1'b0, 12'h008, 32'd0, ctrl_word(10, 1, 0), 1'b0, 1'b0);
+        expect_access(1'b0, 12'h008, 32'd0, ctrl_word(10, 0, 0), 1'b0, 1'b0);
 
         // Channels beyond 2*LANES
         expect_access(1'b1, 12'h014, ctrl_word(7, 1, 0), 32'd0, 1'b0, 1'b1);
@@ -320,7 +321,7 @@
         expect_access(1'b0, 12'h100, 32'd0, 32'd0, 1'b1, 1'b1);
         expect_access(1'b0, 12'hFFC, 32'd0, 32'd0, 1'b1, 1'b1);
         expect_access(1'b1, 12'h020, ctrl_word(8, 1, 0), 32'd0, 1'b1, 1'b1);
-        expect_access(1'b0, 12'h000, 32'd0, ctrl_word(10, 1, 0), 1'b0, 1'b0);
+        expect_access(1'b0, 12'h000, 32'd0, ctrl_word(10, 0, 0), 1'b0, 1'b0);
 
         // Status: clearing bit, sticky flags, write 1 to clear, drop wins
         residual(3'd1, 32767, 12, 0, 1'b1);
@@ -506,6 +507,14 @@
             expect_access(1'b0, 12'(12'h040 + 4 * c), 32'd0, 32'd0, 1'b0, 1'b0);
         end
 
+        // Settings back at their reset values, channels 1 and 5 included
+        for (int c = 0; c < 8; c++) begin
+            expect_access(1'b0, 12'(4 * c), 32'd0, ctrl_word(10, 0, 0), 1'b0, c >= 4);
+        end
+        check(step_4 == {8{4'd10}} && adapt_4 == 8'h00 && freeze_4 == 8'h00, "settings outputs after the last reset");
+        check(step_2 == {8{4'd10}} && adapt_2 == 8'h00 && freeze_2 == 8'h00,
+              "settings outputs after the last reset at two lanes");
+
         if (errors != 0) begin
             $fatal(1, "tb_hrc_registers: %0d errors", errors);
         end
