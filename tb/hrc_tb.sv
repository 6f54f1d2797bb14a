// Self-checking top-level testbench of hrc

`timescale 1ns / 1ps

module hrc_tb;
  import hrc_ref_pkg::*;

`ifdef HRC_LANES
  localparam int LANES = `HRC_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int SERVED = 2 * LANES;
  localparam int PASS_CYCLES = 96 / LANES;
  localparam int FRAME_PERIOD = 216;
  localparam int FIFO_DEPTH = 8;
  localparam int STALL_BUDGET = 16;
  localparam int FRAME_CYCLES_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;
  localparam int VECTOR_DEPTH = 1024;
  localparam int COMPOSITE_DELAY = 32;

  // Register map
  localparam logic [11:0] POWER_BASE = 12'h040;
  localparam logic [11:0] STATUS_ADDRESS = 12'h080;
  localparam logic [31:0] CTRL_RESET = 32'h0000_000A;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_030F;
  localparam int OVERFLOW_DROP = 0;
  localparam int CLEARING_DROP = 1;
  localparam int UNSERVED_DROP = 2;
  localparam int CLEARING = 8;
  localparam int SATURATED = 24;
  localparam logic [31:0] STATUS_IDLE = 32'(LANES) << 16;
  localparam logic [31:0] STATUS_LOW = 32'h00FF_FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [2:0] in_chan = '0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [2:0] out_chan;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

`ifdef HRC_LANES
  hrc #(.LANES(`HRC_LANES)) dut (.*);
`else
  hrc dut (.*);
`endif

  // Clocks
  real period_ns = 6.221;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  localparam real PCLK_PERIOD_NS = 20.0;

  initial begin
    #3.7;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Power-up. Both resets fall at 0.1 ns instead of starting low, because a
  // flop takes its asynchronous reset only from an edge, and with random start
  // values the core would otherwise run until the first clk edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Run state
  string test_name = "";
  string test_list = "";
  longint cycle = 0;
  longint active_cycle = 0;
  longint watchdog_start = 0;
  longint watchdog_cycles = 0;
  int errors = 0;
  bit reset_seen = 1'b0;

  hrc_channel_model reference[8];
  hrc_signal source[8];
  int setting_step[8];
  bit setting_adapt[8];
  bit setting_freeze[8];
  bit ctrl_written[8];

  typedef struct {
    int channel;
    int value_i;
    int value_q;
    bit accepted;
    bit has_file;
    int file_i;
    int file_q;
    int frame;
  } sample_t;

  typedef struct {
    int channel;
    int value_i;
    int value_q;
    int frame;
    int index;
    bit saturated;
  } expected_t;

  sample_t input_queue[$];
  expected_t expected[$];
  int sample_count[8];
  int driven_count = 0;
  int accepted_count = 0;
  int received_count = 0;
  int file_mismatches = 0;
  longint first_output[int];

  // Composite history of each channel since the last core reset, for the
  // bypass check
  bit bypass_check = 1'b0;
  int history_i[8][$];
  int history_q[8][$];
  int output_index[8];
  int bypass_end[8];
  int bypass_checked[8];
  int adapted_outputs[8];

  // Frame figure
  bit measure_frames = 1'b0;
  int last_frame = -1;
  longint last_output_active = 0;
  longint largest_gap = 0;

  // Stall budget
  bit budget_check = 1'b0;
  bit ready_history[FRAME_PERIOD];
  int history_index = 0;
  int ready_low_count = 0;
  bit budget_broken = 1'b0;

  // Vectors from the model
  logic [31:0] vector_control[8];
  logic [35:0] vector_input[VECTOR_DEPTH];
  logic [35:0] vector_output[VECTOR_DEPTH];

  // Saturation flags as the bench expects them
  hrc_saturation_flags saturation = new();
  longint last_drive_cycle = 0;
  longint last_access_start = 0;
  longint last_access_end = 0;
  longint last_load_cycle = 0;
  realtime clk_rise_time = 0.0;

  // Errors and the end of a run
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d samples driven, %0d accepted, %0d outputs checked, %0d cycles, %0d errors", test_name,
             driven_count, accepted_count, received_count, cycle, errors);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
    if (watchdog_cycles > 0 && cycle - watchdog_start > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d with %0d outputs outstanding", cycle, expected.size());
      $display("BENCH FAIL: %s watchdog", test_name);
      $finish;
    end
  end

  // A clipped residual sets its flag on the edge that loads its word
  function automatic void note_word_loaded(int channel);
    last_load_cycle = cycle;
    foreach (expected[k]) begin
      if (expected[k].channel == channel) begin
        if (expected[k].saturated)
          saturation.set(channel, cycle);
        return;
      end
    end
  endfunction

  // Reference and settings
  function automatic void restart_references();
    accepted_count -= expected.size();
    saturation.reset();
    for (int c = 0; c < 8; c++) begin
      reference[c] = new();
      setting_step[c] = 10;
      setting_adapt[c] = 1'b0;
      setting_freeze[c] = 1'b0;
      ctrl_written[c] = 1'b0;
      sample_count[c] = 0;
      history_i[c].delete();
      history_q[c].delete();
      output_index[c] = 0;
      bypass_end[c] = 32'h7FFF_FFFF;
      bypass_checked[c] = 0;
      adapted_outputs[c] = 0;
    end
    expected.delete();
    first_output.delete();
    last_frame = -1;
  endfunction

  function automatic logic [31:0] ctrl_word(int step, bit adapt, bit freeze);
    return 32'(step) | (32'(adapt) << 8) | (32'(freeze) << 9);
  endfunction

  function automatic logic [31:0] ctrl_shadow(int channel);
    return ctrl_word(setting_step[channel], setting_adapt[channel], setting_freeze[channel]);
  endfunction

  function automatic void predict(sample_t sample);
    expected_t entry;
    int c;
    c = sample.channel;
    reference[c].process(sample.value_i, sample.value_q, setting_step[c], setting_adapt[c],
                         setting_freeze[c], entry.value_i, entry.value_q);
    if (sample.has_file && (entry.value_i != sample.file_i || entry.value_q != sample.file_q)) begin
      file_mismatches++;
      fail($sformatf("reference differs from the model vectors: channel %0d sample %0d gives (%0d, %0d), file (%0d, %0d)",
                     c, sample_count[c], entry.value_i, entry.value_q, sample.file_i, sample.file_q));
    end
    entry.channel = c;
    entry.saturated = reference[c].saturated;
    entry.frame = sample.frame;
    entry.index = sample_count[c];
    sample_count[c]++;
    expected.push_back(entry);
    accepted_count++;
  endfunction

  // Input driver: one queued sample per cycle, driven on the falling edge
  always @(negedge clk) begin
    sample_t sample;
    if (input_queue.size() > 0) begin
      sample = input_queue.pop_front();
      in_valid = 1'b1;
      in_chan = 3'(sample.channel);
      in_i = 16'(sample.value_i);
      in_q = 16'(sample.value_q);
      last_drive_cycle = cycle;
      driven_count++;
      if (sample.accepted && rst_n === 1'b1) begin
        predict(sample);
        history_i[sample.channel].push_back(sample.value_i);
        history_q[sample.channel].push_back(sample.value_q);
      end
    end else begin
      in_valid = 1'b0;
      in_chan = '0;
      in_i = '0;
      in_q = '0;
    end
  end

  function automatic void queue_sample(int channel, int value_i, int value_q, bit accepted, int frame);
    sample_t sample;
    sample.channel = channel;
    sample.value_i = value_i;
    sample.value_q = value_q;
    sample.accepted = accepted;
    sample.has_file = 1'b0;
    sample.file_i = 0;
    sample.file_q = 0;
    sample.frame = frame;
    input_queue.push_back(sample);
  endfunction

  function automatic void queue_source(int channel, bit accepted, int frame);
    int value_i;
    int value_q;
    source[channel].next(value_i, value_q);
    queue_sample(channel, value_i, value_q, accepted, frame);
  endfunction

  // One sample of every served channel in consecutive cycles, starting at channel first
  function automatic void queue_frame(int first, int frame);
    for (int k = 0; k < SERVED; k++)
      queue_source((first + k) % SERVED, 1'b1, frame);
  endfunction

  function automatic int outstanding();
    return expected.size() + input_queue.size();
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding() > 0)
      fail($sformatf("%0d outputs still missing after %0d cycles", outstanding(), limit));
  endtask

  // Output monitor
  function automatic void take_output(int channel, int value_i, int value_q);
    expected_t entry;
    int position;

    received_count++;
    position = -1;
    foreach (expected[k]) begin
      if (position < 0 && expected[k].channel == channel)
        position = k;
    end
    if (position < 0) begin
      fail($sformatf("unexpected output: channel %0d (%0d, %0d)", channel, value_i, value_q));
      return;
    end
    if (position > 0)
      fail($sformatf("output of channel %0d overtook %0d earlier samples (first: channel %0d)",
                     channel, position, expected[0].channel));
    entry = expected[position];
    expected.delete(position);
    if (entry.value_i != value_i || entry.value_q != value_q)
      fail($sformatf("channel %0d sample %0d: expected (%0d, %0d), got (%0d, %0d)", channel,
                     entry.index, entry.value_i, entry.value_q, value_i, value_q));

    if (!first_output.exists(entry.frame))
      first_output[entry.frame] = cycle;

    if (measure_frames) begin
      if (entry.frame == last_frame && active_cycle - last_output_active > largest_gap)
        largest_gap = active_cycle - last_output_active;
      last_frame = entry.frame;
      last_output_active = active_cycle;
    end
  endfunction

  // A channel with adapt at 0 since the reset gives d[n-32]. After its
  // bypass ends, outputs that differ from d[n-32] are counted.
  function automatic void check_bypass(int channel, int value_i, int value_q);
    int index;
    int delayed_i;
    int delayed_q;

    index = output_index[channel];
    output_index[channel]++;
    if (index >= history_i[channel].size()) begin
      fail($sformatf("bypass check: channel %0d sample %0d has no accepted input", channel, index));
      return;
    end
    delayed_i = 0;
    delayed_q = 0;
    if (index >= COMPOSITE_DELAY) begin
      delayed_i = history_i[channel][index - COMPOSITE_DELAY];
      delayed_q = history_q[channel][index - COMPOSITE_DELAY];
    end
    if (index < bypass_end[channel]) begin
      bypass_checked[channel]++;
      if (value_i != delayed_i || value_q != delayed_q)
        fail($sformatf("bypass: channel %0d sample %0d gives (%0d, %0d), d[n-32] is (%0d, %0d)", channel, index,
                       value_i, value_q, delayed_i, delayed_q));
    end else if (value_i != delayed_i || value_q != delayed_q) begin
      adapted_outputs[channel]++;
    end
  endfunction

  logic held_valid = 1'b0;
  logic [34:0] held_word = '0;

  // A reset pulse between two clock edges discards the offered word, and
  // neither edge sees rst_n low, so the held-word checks skip the next edges.
  int pulse_edges = 0;

  always @(negedge rst_n)
    pulse_edges = 2;

  always @(posedge clk) begin
    if (pulse_edges > 0 && rst_n === 1'b1)
      pulse_edges <= pulse_edges - 1;
  end

  always @(posedge clk) begin
    if (out_ready === 1'b1)
      active_cycle <= active_cycle + 1;

    if (rst_n !== 1'b1) begin
      if (reset_seen && out_valid !== 1'b0)
        fail("out_valid is not low while rst_n is low");
      held_valid <= 1'b0;
    end else if (reset_seen) begin
      if ($isunknown(out_valid))
        fail("out_valid is unknown after reset");
      if (held_valid && pulse_edges == 0 && (out_valid !== 1'b1 || {out_chan, out_i, out_q} !== held_word))
        fail($sformatf("offered word %h changed before it was taken", held_word));
      if (out_valid === 1'b1 && !held_valid)
        note_word_loaded(int'(out_chan));
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        take_output(int'(out_chan), int'($signed(out_i)), int'($signed(out_q)));
        if (bypass_check)
          check_bypass(int'(out_chan), int'($signed(out_i)), int'($signed(out_q)));
      end
      held_valid <= out_valid === 1'b1 && out_ready !== 1'b1;
      held_word <= {out_chan, out_i, out_q};
    end
  end

  // The output register is never overwritten while it holds an untaken word
  property output_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || pulse_edges != 0)
      out_valid && !out_ready |=> out_valid && $stable({out_chan, out_i, out_q});
  endproperty

  output_held_check: assert property (output_held);

  // Stall budget of the stimulus itself
  always @(posedge clk) begin
    bit low;
    low = out_ready !== 1'b1;
    ready_low_count = ready_low_count + int'(low) - int'(ready_history[history_index]);
    ready_history[history_index] = low;
    history_index = (history_index + 1) % FRAME_PERIOD;
    if (budget_check && ready_low_count > STALL_BUDGET && !budget_broken) begin
      budget_broken = 1'b1;
      fail($sformatf("stimulus held ready low for %0d cycles in one window", ready_low_count));
    end
  end

  task automatic stall(int length);
    @(negedge clk);
    out_ready = 1'b0;
    repeat (length) @(negedge clk);
    out_ready = 1'b1;
  endtask

  // APB master, driven 1 ns after the pclk edge. A presetn pulse counts up
  // apb_resets, which ends the access in flight without touching the bus.
  int apb_resets = 0;

  // Wait states at the rated clocks, checked by what the bench knows of each
  // access. One that rst_n may meet and that ends with pslverr has no bound
  // and is only counted.
  typedef enum int {
    ORDINARY_ACCESS,
    APB_RESET_ACCESS,
    CORE_RELEASE_ACCESS,
    CORE_RESET_ACCESS,
    SKIPPED_ACCESS
  } access_kind_t;

  localparam real RATED_PERIOD_NS = 6.221;
  localparam int ORDINARY_WAITS_MIN = 5;
  localparam int ORDINARY_WAITS_MAX = 6;
  localparam int APB_RESET_WAITS_MAX = 11;
  localparam int CORE_RELEASE_WAITS_MAX = ORDINARY_WAITS_MAX + 3;
  localparam int CORE_RESET_WAITS = 4;

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit apb_released = 1'b0;
  int access_count[SKIPPED_ACCESS + 1];
  int fewest_waits[SKIPPED_ACCESS + 1];
  int most_waits[SKIPPED_ACCESS + 1];
  int abandoned_accesses = 0;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(posedge rst_n)
    core_rise_time = $realtime;

  always @(posedge presetn)
    apb_released = 1'b1;

  function automatic bit rated_clocks();
    return period_ns > RATED_PERIOD_NS - 0.0005 && period_ns < RATED_PERIOD_NS + 0.0005;
  endfunction

  // The bus side sees rst_n up to three pclk edges late, so a fall within three
  // periods before the setup edge may still meet the access. Such an access
  // that ends without pslverr was answered before the fall or taken after the
  // release, and is held to the release bound.
  function automatic void check_wait_states(logic [11:0] address, int waits, realtime setup_time,
                                            bit after_apb_reset, bit error);
    access_kind_t kind;
    bit core_fall_near;
    bit broken;
    string rule;

    core_fall_near = core_fall_time > setup_time - 3.0 * PCLK_PERIOD_NS;
    if (!rated_clocks() || (core_fall_near && error))
      kind = SKIPPED_ACCESS;
    else if (after_apb_reset)
      kind = APB_RESET_ACCESS;
    else if (core_fall_near)
      kind = CORE_RELEASE_ACCESS;
    else if (rst_n !== 1'b1)
      kind = CORE_RESET_ACCESS;
    else if (core_rise_time > setup_time - 6.0 * PCLK_PERIOD_NS)
      kind = CORE_RELEASE_ACCESS;
    else
      kind = ORDINARY_ACCESS;

    if (access_count[kind] == 0 || waits < fewest_waits[kind])
      fewest_waits[kind] = waits;
    if (access_count[kind] == 0 || waits > most_waits[kind])
      most_waits[kind] = waits;
    access_count[kind]++;

    case (kind)
      ORDINARY_ACCESS: begin
        broken = waits < ORDINARY_WAITS_MIN || waits > ORDINARY_WAITS_MAX;
        rule = $sformatf("an ordinary access takes %0d to %0d", ORDINARY_WAITS_MIN, ORDINARY_WAITS_MAX);
      end
      APB_RESET_ACCESS: begin
        broken = waits > APB_RESET_WAITS_MAX;
        rule = $sformatf("the first access after presetn takes at most %0d", APB_RESET_WAITS_MAX);
      end
      CORE_RELEASE_ACCESS: begin
        broken = waits > CORE_RELEASE_WAITS_MAX;
        rule = $sformatf("an access that meets the rst_n release takes at most %0d", CORE_RELEASE_WAITS_MAX);
      end
      CORE_RESET_ACCESS: begin
        broken = waits != CORE_RESET_WAITS;
        rule = $sformatf("an access in the core reset is refused after %0d", CORE_RESET_WAITS);
      end
      default: begin
        broken = 1'b0;
        rule = "";
      end
    endcase
    if (broken)
      fail($sformatf("access to %h took %0d wait states, %s", address, waits, rule));
  endfunction

  function automatic string wait_range(access_kind_t kind);
    if (access_count[kind] == 0)
      return "0";
    return $sformatf("%0d (%0d to %0d wait states)", access_count[kind], fewest_waits[kind], most_waits[kind]);
  endfunction

  function automatic void report_wait_states();
    $display("APB accesses: ordinary %s, first after presetn %s, meeting the rst_n release %s, in the core reset %s",
             wait_range(ORDINARY_ACCESS), wait_range(APB_RESET_ACCESS), wait_range(CORE_RELEASE_ACCESS),
             wait_range(CORE_RESET_ACCESS));
    $display("APB accesses with wait states unchecked: %0d skipped%s, %0d abandoned at presetn",
             access_count[SKIPPED_ACCESS], rated_clocks() ? " (rst_n may meet them)" : " (clocks not rated)",
             abandoned_accesses);
    if (rated_clocks() && access_count[ORDINARY_ACCESS] == 0)
      fail("no ordinary APB access had its wait states checked");
  endfunction

  // The bus cycles of one access. A class method is compiled once, where a
  // task would be copied into every caller.
  class apb_port;
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit now, output logic [31:0] read_data, output bit error,
                          output bit completed, output longint start);
      int waited;
      int resets;
      bit after_apb_reset;
      realtime setup_time;
      resets = apb_resets;
      read_data = '0;
      error = 1'b0;
      completed = 1'b0;
      if (!now) begin
        @(posedge pclk);
        #1;
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      start = cycle;
      last_access_start = start;
      @(posedge pclk);
      setup_time = $realtime;
      #1;
      if (presetn !== 1'b1 || apb_resets != resets) begin
        abandoned_accesses++;
        return;
      end
      after_apb_reset = apb_released;
      apb_released = 1'b0;
      penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1 || apb_resets != resets) begin
          abandoned_accesses++;
          return;
        end
        if (pready === 1'b1) begin
          completed = 1'b1;
          read_data = prdata;
          error = pslverr === 1'b1;
          if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
            fail($sformatf("unknown pslverr or prdata from address %h", address));
          last_access_end = cycle;
          check_wait_states(address, waited, setup_time, after_apb_reset, error);
          break;
        end
        if ($isunknown(pready))
          fail($sformatf("pready unknown during an access to %h", address));
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %h not completed after 400 pclk cycles", address));
          break;
        end
      end
      #1;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    endtask
  endclass

  apb_port port = new();

  // Every STATUS access also goes to the saturation flag model
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now, output logic [31:0] read_data, output bit error,
                            output bit completed);
    longint start;
    string message;
    port.access(write, address, data, now, read_data, error, completed, start);
    if (address == STATUS_ADDRESS) begin
      message = saturation.access(write, completed, error, write ? data[31:SATURATED] : read_data[31:SATURATED],
                                  start);
      if (message != "")
        fail(message);
    end
  endtask

  function automatic void note_ctrl_write(logic [11:0] address, logic [31:0] data);
    int channel;
    if (address < POWER_BASE && address[1:0] == 2'b00) begin
      channel = int'(address >> 2);
      setting_step[channel] = int'(data[3:0]);
      setting_adapt[channel] = data[8];
      setting_freeze[channel] = data[9];
      ctrl_written[channel] = 1'b1;
    end
  endfunction

  // With now set, the access follows the last one with no idle cycle
  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error, bit now = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, now, read_data, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    if (completed && !error)
      note_ctrl_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error,
                          input bit now = 1'b0);
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, now, data, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask, bit now = 1'b0);
    logic [31:0] data;
    apb_read(address, data, 1'b0, now);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  // Bits 31:24 are held to the flag model by every STATUS read
  task automatic check_status(logic [31:0] value, bit now = 1'b0);
    check_read(STATUS_ADDRESS, value, STATUS_LOW, now);
  endtask

  task automatic check_error_access(logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data, 1'b1);
    if (data !== '0)
      fail($sformatf("rejected read of %h returned %h, not 0", address, data));
    apb_write(address, 32'h0000_0107, 1'b1);
  endtask

  task automatic write_settings(int channel, int step, bit adapt, bit freeze);
    apb_write(12'(4 * channel), ctrl_word(step, adapt, freeze), 1'b0);
  endtask

  // Adapt resets to 0. Channels not written since the last core reset are
  // set to step 10 with adapt on, the settings these runs were written for.
  task automatic enable_adaptation();
    for (int c = 0; c < SERVED; c++) begin
      if (!ctrl_written[c])
        write_settings(c, 10, 1'b1, 1'b0);
    end
  endtask

  task automatic check_power(int channel);
    check_read(POWER_BASE + 12'(4 * channel), 32'(reference[channel].power), '1);
  endtask

  task automatic check_ctrl_all();
    for (int c = 0; c < SERVED; c++)
      check_read(12'(4 * c), ctrl_shadow(c), CTRL_FIELDS);
  endtask

  // Both resets are low from power-up, released briefly and asserted again, so
  // that the synchronized resets inside see a falling edge. In a simulation
  // that starts at zero, a flop on a gated clock takes its asynchronous reset
  // only from that edge.
  task automatic reset_core_and_apb();
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    restart_references();
    repeat (8) @(posedge clk);
    reset_seen = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_clearing_done();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(STATUS_ADDRESS, status, 1'b0);
      reads++;
    end while (status[CLEARING] !== 1'b0 && reads < 100);
    if (status[CLEARING] !== 1'b0)
      fail("memory clearing did not end");
  endtask

  task automatic start_run();
    reset_core_and_apb();
    wait_clearing_done();
  endtask

  task automatic end_run(logic [31:0] status_expected);
    wait_drained(4000);
    wait_cycles(3 * PASS_CYCLES);
    if (accepted_count != received_count)
      fail($sformatf("%0d samples accepted but %0d outputs taken", accepted_count, received_count));
    check_status(status_expected);
    for (int c = 0; c < SERVED; c++)
      check_power(c);
    finish_run();
  endtask

  function automatic void use_fm_sources(real amplitude, real deviation, real sideband);
    for (int c = 0; c < 8; c++) begin
      source[c] = new();
      source[c].set_fm(amplitude * (0.75 + 0.05 * c), deviation * (0.6 + 0.1 * c), sideband);
    end
  endfunction

  function automatic real decibels(real power);
    return 10.0 * $log10(power + 1.0e-3);
  endfunction

  // Workload: one frame of every served channel per 216 cycles, ready high
  localparam int WORKLOAD_FRAMES = 120;

  task automatic run_workload();
    longint start;
    real composite;
    real value_i;
    real value_q;

    watchdog_cycles = 40000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 7 + c % 3, 1'b1, 1'b0);
    use_fm_sources(20000.0, 35000.0, 2000.0);
    budget_check = 1'b1;
    measure_frames = 1'b1;

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
      queue_frame(frame % SERVED, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    wait_drained(2000);

    $display("FIGURE frame_cycles %0d", SERVED * largest_gap);
    if (SERVED * largest_gap > FRAME_CYCLES_LIMIT)
      fail($sformatf("frame_cycles %0d is over %0d", SERVED * largest_gap, FRAME_CYCLES_LIMIT));
    if (largest_gap == 0)
      fail("no two outputs of one frame were seen");

    // Convergence, for information
    for (int c = 0; c < SERVED; c++) begin
      composite = 0.0;
      for (int k = 0; k < DELAY; k++) begin
        value_i = reference[c].composite_i[k];
        value_q = reference[c].composite_q[k];
        composite += (value_i * value_i + value_q * value_q) / DELAY;
      end
      $display("channel %0d, step %0d: composite %0.1f dB, residual power %0.1f dB", c, setting_step[c],
               decibels(composite), decibels(real'(reference[c].power)));
    end
    end_run(STATUS_IDLE);
  endtask

  // Model vectors
  task automatic load_vectors(string name, output int count);
    foreach (vector_input[k]) begin
      vector_input[k] = '1;
      vector_output[k] = '1;
    end
    foreach (vector_control[k])
      vector_control[k] = '1;
    $readmemh({"tests/cases/hrc_", name, "_ctrl.hex"}, vector_control);
    $readmemh({"tests/cases/hrc_", name, "_in.hex"}, vector_input);
    $readmemh({"tests/cases/hrc_", name, "_out.hex"}, vector_output);
    count = 0;
    while (count < VECTOR_DEPTH && vector_input[count][35:32] != 4'hF)
      count++;
    if (count == 0)
      fail({"no vectors read for ", name});
    for (int k = 0; k < count; k++) begin
      if (vector_output[k][35:32] !== vector_input[k][35:32])
        fail($sformatf("vector file %s: output %0d does not match its input", name, k));
    end
    for (int c = 0; c < SERVED; c++) begin
      if ($isunknown(vector_control[c]) || vector_control[c] == '1)
        fail($sformatf("vector file %s: no CTRL for channel %0d", name, c));
    end
  endtask

  function automatic void queue_vector(int k, int frame);
    sample_t sample;
    sample.channel = int'(vector_input[k][35:32]);
    sample.value_i = int'($signed(vector_input[k][31:16]));
    sample.value_q = int'($signed(vector_input[k][15:0]));
    sample.accepted = 1'b1;
    sample.has_file = 1'b1;
    sample.file_i = int'($signed(vector_output[k][31:16]));
    sample.file_q = int'($signed(vector_output[k][15:0]));
    sample.frame = frame;
    input_queue.push_back(sample);
  endfunction

  task automatic report_rounding(int channels);
    int subtract_ties;
    int subtract_saturations;
    int update_ties;
    int update_saturations;
    int large_sums;
    subtract_ties = 0;
    subtract_saturations = 0;
    update_ties = 0;
    update_saturations = 0;
    large_sums = 0;
    for (int c = 0; c < channels; c++) begin
      subtract_ties += reference[c].subtract_ties;
      subtract_saturations += reference[c].subtract_saturations;
      update_ties += reference[c].update_ties;
      update_saturations += reference[c].update_saturations;
      large_sums += reference[c].large_sums;
    end
    $display("subtractor: %0d ties, %0d saturations, %0d filter sums beyond 1.0", subtract_ties,
             subtract_saturations, large_sums);
    $display("coefficient write: %0d ties, %0d saturations", update_ties, update_saturations);
  endtask

  // General vector set: frames of eight lines, one frame per 216 cycles
  task automatic run_vectors();
    int count;
    longint start;

    watchdog_cycles = 20000;
    load_vectors("vectors", count);
    start_run();
    for (int c = 0; c < SERVED; c++)
      apb_write(12'(4 * c), vector_control[c], 1'b0);

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame * 8 < count; frame++) begin
      for (int k = frame * 8; k < frame * 8 + 8 && k < count; k++) begin
        if (int'(vector_input[k][35:32]) < SERVED)
          queue_vector(k, frame);
      end
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    report_rounding(SERVED);
    $display("%0d outputs of the reference compared with the model vectors, %0d differ", accepted_count,
             file_mismatches);
    if (reference[2].subtract_ties == 0)
      fail("channel 2 of the vectors met no tie at the subtractor");
    end_run(STATUS_IDLE);
  endtask

  // Saturation set: two channels at step 6, at most four samples outstanding
  task automatic run_saturate();
    int count;

    watchdog_cycles = 60000;
    load_vectors("saturate", count);
    start_run();
    for (int c = 0; c < SERVED; c++)
      apb_write(12'(4 * c), vector_control[c], 1'b0);

    for (int k = 0; k < count; k++) begin
      while (outstanding() >= 4)
        @(posedge clk);
      queue_vector(k, k);
      @(posedge clk);
    end
    wait_drained(4000);
    report_rounding(2);
    if (reference[0].update_saturations == 0 || reference[1].update_saturations == 0)
      fail("the coefficients of channels 0 and 1 did not both saturate");
    if (reference[0].subtract_saturations == 0 || reference[1].subtract_saturations == 0)
      fail("the residuals of channels 0 and 1 did not both saturate");
    if (reference[0].update_ties + reference[1].update_ties == 0)
      fail("no tie at the coefficient write");
    end_run(STATUS_IDLE);
  endtask

  // Stall: one stretch per window, swept over the pass phases, then started on offered words
  task automatic run_stall();
    longint start;
    longint stall_start;
    longint last_stall;
    int frames;
    int swept;
    int triggered;
    int length;
    int skip;
    bit phase_seen[PASS_CYCLES];
    int phases;
    bit stalls_done;
    longint latency;

    swept = PASS_CYCLES;
    triggered = 16;
    frames = swept + 2 * triggered;
    watchdog_cycles = longint'(frames + 10) * FRAME_PERIOD + 4000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 8, 1'b1, 1'b0);
    use_fm_sources(22000.0, 40000.0, 2500.0);
    budget_check = 1'b1;
    foreach (phase_seen[k])
      phase_seen[k] = 1'b0;

    @(posedge clk);
    start = cycle;
    stalls_done = 1'b0;
    fork
      begin
        for (int frame = 0; frame < frames && !stalls_done; frame++) begin
          queue_frame(0, frame);
          wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
        end
        if (!stalls_done)
          fail("the traffic ended before the stall stretches");
      end
      begin
        // Frame 1 runs without a stall and gives the latency to its first output
        wait_until_cycle(start + 2 * FRAME_PERIOD);
        if (!first_output.exists(1)) begin
          fail("frame 1 gave no output");
          first_output[1] = start + FRAME_PERIOD;
        end
        latency = first_output[1] - (start + FRAME_PERIOD);

        // One stretch a frame, each starting one cycle later in the frame than
        // the last, while the frame's passes and outputs are running
        last_stall = 0;
        for (int k = 0; k < swept; k++) begin
          stall_start = start + longint'(k + 2) * FRAME_PERIOD + latency + PASS_CYCLES / 2 + k;
          wait_until_cycle(stall_start);
          phase_seen[(stall_start - start - latency) % PASS_CYCLES] = 1'b1;
          length = (k % 4 == 3) ? 1 + (k % STALL_BUDGET) : STALL_BUDGET;
          stall(length);
          last_stall = stall_start;
        end

        // Ready falls in the same cycle as an offered word
        for (int k = 0; k < triggered; k++) begin
          wait_until_cycle(last_stall + FRAME_PERIOD + 1);
          skip = k % SERVED;
          @(negedge clk);
          while (out_valid !== 1'b1 || skip > 0) begin
            if (out_valid === 1'b1)
              skip--;
            @(negedge clk);
          end
          last_stall = cycle;
          out_ready = 1'b0;
          length = 1 + (k * 5) % STALL_BUDGET;
          if (k % 2 == 0)
            length = STALL_BUDGET;
          repeat (length) @(negedge clk);
          out_ready = 1'b1;
        end
        stalls_done = 1'b1;
      end
    join

    phases = 0;
    foreach (phase_seen[k])
      phases += int'(phase_seen[k]);
    $display("stall stretches: %0d swept over %0d of %0d pass phases from %0d cycles after a frame, %0d started on an offered word",
             swept, phases, PASS_CYCLES, latency + PASS_CYCLES / 2, triggered);
    if (phases != PASS_CYCLES)
      fail("the stall stretches missed a pass phase");
    end_run(STATUS_IDLE);
  endtask

  // rst_n alone in mid-traffic
  task automatic run_core_reset();
    longint start;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit completed;
    bit stop_traffic;

    watchdog_cycles = 30000;
    start_run();
    write_settings(1, 7, 1'b1, 1'b0);
    write_settings(2, 9, 1'b1, 1'b1);
    enable_adaptation();
    use_fm_sources(18000.0, 30000.0, 1800.0);

    @(posedge clk);
    start = cycle;
    stop_traffic = 1'b0;
    fork
      begin
        for (int frame = 0; !stop_traffic; frame++) begin
          queue_frame(frame % SERVED, frame);
          wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
        end
      end
      begin
        // The reset also falls in the middle of a register write
        wait_until_cycle(start + 6 * FRAME_PERIOD + 80);
        fork
          apb_access(1'b1, 12'h000, ctrl_word(13, 1'b1, 1'b0), 1'b0, data, error, completed);
          begin
            wait_until_cycle(start + 6 * FRAME_PERIOD + 90);
            #(period_ns * 0.37);
            rst_n = 1'b0;
            restart_references();
            $display("rst_n asserted at cycle %0d with samples in flight", cycle);
          end
        join
        if (!completed || !error)
          fail($sformatf("the write cut by rst_n: completed %0d, pslverr %0d", completed, error));

        // Accesses while the core is in reset
        apb_write(12'h000, ctrl_word(12, 1'b1, 1'b0), 1'b1);
        apb_read(12'h004, data, 1'b1);
        if (data !== '0)
          fail($sformatf("read during the core reset returned %h", data));
        apb_read(STATUS_ADDRESS, data, 1'b1);
        if (data !== '0)
          fail($sformatf("read during the core reset returned %h", data));
        wait_until_cycle(cycle + FRAME_PERIOD);
        stop_traffic = 1'b1;
      end
    join
    wait_cycles(20);

    // Release, with an access in the first pclk cycle after it
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    value = ctrl_word(12, 1'b0, 1'b1);
    apb_access(1'b1, 12'h00C, value, 1'b1, data, error, completed);
    if (!completed)
      fail("the access right after the core reset did not complete");
    else if (!error)
      note_ctrl_write(12'h00C, value);
    $display("write in the first pclk cycle after rst_n: %s", error ? "rejected" : "served");

    // Served normally while the memories clear
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[CLEARING] !== 1'b1)
      fail($sformatf("STATUS %h during clearing does not show it", data));
    if (data[2:0] !== 3'b000)
      fail($sformatf("STATUS %h shows a drop after a reset without input", data));
    check_read(12'h004, CTRL_RESET, '1);

    // A sink that holds ready low after the reset: clearing waits for it,
    // while register accesses are still served
    @(posedge clk);
    #1;
    out_ready = 1'b0;
    wait_cycles(400);
    value = ctrl_word(11, 1'b1, 1'b0);
    apb_write(12'h008, value, 1'b0);
    note_ctrl_write(12'h008, value);
    check_read(12'h008, value, '1);
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[CLEARING] !== 1'b1)
      fail($sformatf("STATUS %h: clearing ended while ready was low", data));
    @(posedge clk);
    #1;
    out_ready = 1'b1;
    wait_clearing_done();

    check_ctrl_all();
    for (int c = 0; c < SERVED; c++)
      check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
    check_status(STATUS_IDLE);
    enable_adaptation();

    // Fresh traffic after the reset
    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 20; frame++) begin
      queue_frame(0, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    end_run(STATUS_IDLE);
  endtask

  // presetn alone in mid-handshake while the core is stalled
  task automatic run_apb_reset();
    longint start;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] third_value;
    logic [31:0] unused;
    bit error;
    bit completed;
    bit write_error;
    bit write_completed;
    int target;
    int other;
    real delay_ns;

    watchdog_cycles = 30000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 8, 1'b1, 1'b0);
    use_fm_sources(18000.0, 30000.0, 1800.0);

    // Traffic on channels 2 and up, then hold ready low with passes in flight
    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 6; frame++) begin
      for (int c = 2; c < SERVED; c++)
        queue_source(c, 1'b1, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    for (int c = 2; c < SERVED; c++)
      queue_source(c, 1'b1, 6);
    wait_cycles(SERVED + 30);
    @(negedge clk);
    out_ready = 1'b0;

    // Pulses alternate between two pclk edges long and 4 ns short
    for (int k = 0; k < 28; k++) begin
      target = k % 2;
      other = 1 - target;
      old_value = ctrl_shadow(target);
      new_value = ctrl_word(6 + (k % 9), 1'b1, 1'(k % 3 == 1));
      if (new_value == old_value)
        new_value = ctrl_word(14, 1'b1, 1'b0);
      delay_ns = 3.0 + 4.9 * k;
      write_completed = 1'b0;
      write_error = 1'b0;
      completed = 1'b0;

      fork
        apb_access(1'b1, 12'(4 * target), new_value, 1'b0, unused, write_error, write_completed);
        begin
          @(posedge pclk);
          #(1.0 + delay_ns);
          presetn = 1'b0;
          apb_resets++;
          psel = 1'b0;
          penable = 1'b0;
          if (k % 2 == 0) begin
            repeat (2) @(posedge pclk);
            if (pready !== 1'b0 || pslverr !== 1'b0)
              fail("pready or pslverr is not low while presetn is low");
            #1;
          end else begin
            #4.0;
          end

          // The next access starts in the first pclk cycle after presetn ends
          presetn = 1'b1;
          apb_access(1'b0, 12'(4 * target), '0, 1'b1, data, error, completed);
        end
      join
      if (!completed || error)
        fail($sformatf("read after presetn: completed %0d, pslverr %0d", completed, error));
      else if (write_completed && !write_error && (data & CTRL_FIELDS) != new_value)
        fail($sformatf("CTRL %0d reads %h after a completed write of %h", target, data, new_value));
      else if ((data & CTRL_FIELDS) != old_value && (data & CTRL_FIELDS) != new_value)
        fail($sformatf("CTRL %0d reads %h after presetn, neither old %h nor new %h", target, data,
                       old_value, new_value));
      else
        note_ctrl_write(12'(4 * target), data);
      $display("presetn %0.1f ns into a write, %s: CTRL %0d %s", delay_ns, k % 2 == 0 ? "long" : "short",
               target, (data & CTRL_FIELDS) == new_value ? "written once" : "unchanged");

      third_value = ctrl_word(6 + ((k + 4) % 9), 1'b1, 1'b0);
      apb_write(12'(4 * target), third_value, 1'b0, 1'b1);
      check_read(12'(4 * target), third_value, '1, 1'b1);
      check_read(12'(4 * other), ctrl_shadow(other), '1, 1'b1);
    end

    // Core settings untouched by the APB resets
    for (int c = 2; c < SERVED; c++)
      check_read(12'(4 * c), ctrl_shadow(c), '1);
    @(negedge clk);
    out_ready = 1'b1;
    wait_drained(3000);

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 8; frame++) begin
      queue_frame(0, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    end_run(STATUS_IDLE);
  endtask

  // presetn rises between two pclk edges P0 and P1, and a STATUS write starts at
  // once: psel alone at P1, psel and penable from P2 on. The bus side leaves its
  // reset only after P2, and the write must still complete without pslverr. The
  // number of register accesses it causes is counted in the bridge's unit bench.
  task automatic run_apb_release();
    logic [31:0] data;
    bit error;
    bit completed;
    real offset_ns;
    real clk_offset_ns;

    watchdog_cycles = 20000;
    start_run();
    for (int k = 0; k < 20; k++) begin
      offset_ns = 0.1 + 1.04 * k;
      wait_cycles(k % 5);
      @(posedge pclk);
      #(1.0 + 0.31 * k);
      assert_apb_reset();
      repeat (1 + k % 2) @(posedge pclk);
      #(offset_ns);
      clk_offset_ns = $realtime - clk_rise_time;
      presetn = 1'b1;
      apb_access(1'b1, STATUS_ADDRESS, 32'h1, 1'b1, data, error, completed);
      wait_cycles(40);
      $display("presetn rose %0.2f ns after pclk and %0.2f ns after clk: completed %0d, pslverr %0d", offset_ns,
               clk_offset_ns, completed, error);
      if (!completed || error)
        fail($sformatf("STATUS write right after presetn: completed %0d, pslverr %0d", completed, error));
      check_status(STATUS_IDLE);
    end
    finish_run();
  endtask

  // Short resets. A pulse of a few ns between two clock edges is the shortest
  // reset, because both are asserted asynchronously.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    restart_references();
    #0.1;
    if (out_valid !== 1'b0)
      fail("out_valid did not fall with rst_n");
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_resets++;
    #0.1;
    if (pready !== 1'b0 || pslverr !== 1'b0)
      fail("pready or pslverr did not fall with presetn");
  endtask

  // An access that may meet the core reset: either rejected with no effect, or served
  task automatic apb_write_either(logic [11:0] address, logic [31:0] data, bit now, output bit served);
    logic [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, now, unused, error, completed);
    if (!completed)
      fail($sformatf("write of %h to %h did not complete", data, address));
    served = completed && !error;
    if (served)
      note_ctrl_write(address, data);
  endtask

  task automatic apb_read_either(logic [11:0] address, logic [31:0] value, bit now, output bit served);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, now, data, error, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    served = completed && !error;
    if (completed && error && data !== '0)
      fail($sformatf("rejected read of %h returned %h, not 0", address, data));
    if (served && data !== value)
      fail($sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  // After a release: clearing is shown and ends, then a frame is checked bit-exact
  task automatic check_restart(int frame, bit registers);
    logic [31:0] data;
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[CLEARING] !== 1'b1)
      fail($sformatf("STATUS %h does not show clearing after the release", data));
    if (data[OVERFLOW_DROP] !== 1'b0 || data[UNSERVED_DROP] !== 1'b0 || data[18:16] !== 3'(LANES))
      fail($sformatf("STATUS %h after the release", data));
    wait_clearing_done();
    apb_write(STATUS_ADDRESS, 32'h7, 1'b0);
    check_status(STATUS_IDLE);
    if (registers) begin
      check_ctrl_all();
      for (int c = 0; c < SERVED; c++)
        check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
    end
    enable_adaptation();

    @(posedge clk);
    queue_frame(frame % SERVED, frame);
    wait_drained(2000);
    if (registers) begin
      for (int c = 0; c < SERVED; c++)
        check_power(c);
    end
  endtask

  // Reset edges: release orders, short pulses in traffic and during clearing,
  // and presetn early in a handshake, each followed by an access or a sample in
  // the first cycle after it
  task automatic run_reset_edges();
    int order;
    real gap_ns;
    real offset_ns;
    int ready_delay;
    int ready_dip;
    string outcome;
    int channel;
    int other;
    int target;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    bit served;
    bit read_served;
    bit error;
    bit completed;
    bit write_error;
    bit write_completed;
    real delay_ns;
    int frame;

    watchdog_cycles = 200000;
    use_fm_sources(18000.0, 30000.0, 1800.0);
    start_run();
    enable_adaptation();
    frame = 0;

    // Both resets from mid-traffic, released together or one 0.5 ns or one
    // pclk period after the other, at phases swept over the pclk period. Ready
    // is low through some of the resets and returns around the release.
    for (int k = 0; k < 24; k++) begin
      order = k % 3;
      gap_ns = (order == 0) ? 0.0 : (((k / 3) % 2 == 0) ? 0.5 : 20.0);
      offset_ns = 0.1 + (k * 2.9) - 20.0 * $floor((k * 2.9) / 20.0);
      ready_delay = (k % 4 == 3) ? (k / 4) % 4 : -1;
      ready_dip = (k % 4 == 1) ? (k / 4) % 4 : -1;
      channel = k % SERVED;
      value = ctrl_word(6 + k % 9, 1'(k % 5 != 4), 1'(k % 7 == 3));

      queue_frame(k % SERVED, frame++);
      wait_cycles(40 + 7 * k % 150);
      @(posedge pclk);
      #(offset_ns);
      if (ready_delay >= 0)
        out_ready = 1'b0;
      assert_core_reset();
      assert_apb_reset();
      #3.0;

      fork
        begin
          if (order == 2)
            presetn = 1'b1;
          else
            rst_n = 1'b1;
          #(gap_ns);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
        begin
          // The write and its read-back start in the first pclk cycle after presetn ends
          wait (presetn === 1'b1);
          apb_write_either(12'(4 * channel), value, 1'b1, served);
          apb_read_either(12'(4 * channel), ctrl_shadow(channel), 1'b1, read_served);
        end
        begin
          // Samples in the first cycles after rst_n ends are ignored or dropped
          wait (rst_n === 1'b1);
          @(negedge clk);
          for (int j = 0; j < 3; j++)
            queue_sample(j, 1000 * j, -500, 1'b0, frame);
          if (ready_delay >= 0) begin
            repeat (ready_delay) @(negedge clk);
            out_ready = 1'b1;
          end

          // Or ready high through the reset and low for one cycle soon after it
          if (ready_dip >= 0) begin
            repeat (ready_dip) @(negedge clk);
            out_ready = 1'b0;
            @(negedge clk);
            out_ready = 1'b1;
          end
        end
      join
      if (order == 0)
        outcome = "together";
      else if (order == 1)
        outcome = "rst_n first";
      else
        outcome = "presetn first";
      $display("resets %s, gap %0.1f ns, %0.1f ns after a pclk edge, ready from %0d, dip at %0d: write %0d, read %0d served",
               outcome, gap_ns, offset_ns, ready_delay, ready_dip, served, read_served);
      check_restart(frame++, 1'(k % 4 == 0));
    end

    // rst_n alone for 2.5 ns in mid-traffic, swept cycle by cycle over two passes.
    // Every other pulse falls at the end of a short stall, with the pipeline frozen.
    for (int k = 0; k < 2 * PASS_CYCLES; k++) begin
      queue_frame(k % SERVED, frame++);
      wait_cycles(70 + k);
      if (k % 2 == 1) begin
        @(negedge clk);
        out_ready = 1'b0;
        wait_cycles(2 + k % 3);
      end
      @(posedge clk);
      #(period_ns * 0.3);
      assert_core_reset();
      #2.4;
      rst_n = 1'b1;
      out_ready = 1'b1;
      @(negedge clk);
      queue_sample(k % SERVED, 2000, 2000, 1'b0, frame);
      check_restart(frame++, 1'(k % 8 == 0));
    end

    // rst_n again while the memories clear, from the first cycles to just past the end
    for (int k = 0; k < 10; k++) begin
      queue_frame(k % SERVED, frame++);
      wait_cycles(100);
      @(posedge clk);
      #(period_ns * 0.3);
      assert_core_reset();
      #2.4;
      rst_n = 1'b1;
      wait_cycles((k < 5) ? k : 250 + k);
      @(posedge clk);
      #(period_ns * 0.6);
      assert_core_reset();
      #2.4;
      rst_n = 1'b1;
      check_restart(frame++, 1'(k % 4 == 0));
    end

    // presetn for 4 ns early in a CTRL write's handshake. The next access, in the
    // first pclk cycle after presetn ends, reads another channel's CTRL, which
    // holds a value that the cut write could not have returned.
    for (int k = 0; k < 48; k++) begin
      target = k % SERVED;
      other = (k + 1) % SERVED;
      old_value = ctrl_shadow(target);
      new_value = ctrl_word(6 + k % 9, 1'b1, 1'(k % 2));
      if (new_value == old_value)
        new_value = ctrl_word(14, 1'b0, 1'b0);
      value = ctrl_word(6 + (k + 4) % 9, 1'(k % 3 != 0), 1'b1);
      if (value == old_value || value == new_value)
        value = ctrl_word(13, 1'b0, 1'b1);
      apb_write(12'(4 * other), value, 1'b0);
      delay_ns = 40.5 + 1.7 * (k % 30);
      write_completed = 1'b0;
      write_error = 1'b0;
      completed = 1'b0;

      fork
        apb_access(1'b1, 12'(4 * target), new_value, 1'b0, unused, write_error, write_completed);
        begin
          @(posedge pclk);
          #(1.0 + delay_ns);
          assert_apb_reset();
          psel = 1'b0;
          penable = 1'b0;
          #3.9;
          presetn = 1'b1;
          apb_access(1'b0, 12'(4 * other), '0, 1'b1, data, error, completed);
        end
      join
      if (!completed || error)
        fail($sformatf("read after presetn: completed %0d, pslverr %0d", completed, error));
      else if (data != value)
        fail($sformatf("CTRL %0d reads %h after presetn cut a write to CTRL %0d, expected %h", other, data,
                       target, value));
      apb_read(12'(4 * target), data, 1'b0, 1'b1);
      if (write_completed && !write_error && data != new_value)
        fail($sformatf("CTRL %0d reads %h after a completed write of %h", target, data, new_value));
      else if (data != old_value && data != new_value)
        fail($sformatf("CTRL %0d reads %h after presetn, neither old %h nor new %h", target, data, old_value,
                       new_value));
      else
        note_ctrl_write(12'(4 * target), data);
      check_read(12'(4 * other), value, '1, 1'b1);
      check_status(STATUS_IDLE, 1'b1);
    end

    // Traffic with the last settings
    @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      queue_frame(k % SERVED, frame++);
      wait_cycles(FRAME_PERIOD);
    end
    end_run(STATUS_IDLE);
  endtask

  // Captures of the phase accumulator: one channel twice in a row, two
  // channels alternating, and ready low for one or two cycles at each offset
  // from the samples, over the front end's filter stage
  task automatic run_capture();
    int first;
    int second;
    int burst[$];

    watchdog_cycles = 60000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 8, 1'b1, 1'b0);
    use_fm_sources(22000.0, 75000.0, 2000.0);
    budget_check = 1'b1;

    for (int frame = 0; frame < 4; frame++) begin
      queue_frame(0, frame);
      wait_cycles(FRAME_PERIOD);
    end

    for (int k = 0; k < 3 * 40; k++) begin
      first = (k / 3) % SERVED;
      second = (first + 1 + k % 2) % SERVED;
      burst.delete();
      case (k % 3)
        0: burst = {first, first};
        1: burst = {first, second, first};
        default: burst = {first, second};
      endcase
      foreach (burst[j])
        queue_source(burst[j], 1'b1, 100 + k);
      wait_cycles(10 + (k / 3));
      stall(1 + k % 2);
      wait_drained(2000);
      wait_cycles(k % 4);
    end
    end_run(STATUS_IDLE);
  endtask

  // Register map, with ready held low during the accesses
  task automatic run_registers();
    longint start;
    logic [31:0] data;
    logic [31:0] first;

    watchdog_cycles = 30000;
    reset_core_and_apb();

    // Samples during clearing set the clearing drop
    wait_cycles(30);
    for (int k = 0; k < 4; k++)
      queue_sample(k % SERVED, 1000, -1000, 1'b0, 0);
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[CLEARING] !== 1'b1)
      fail($sformatf("STATUS %h does not show clearing", data));
    wait_clearing_done();
    check_status(STATUS_IDLE | (32'h1 << CLEARING_DROP));

    @(negedge clk);
    out_ready = 1'b0;
    check_ctrl_all();
    for (int c = 0; c < SERVED; c++) begin
      write_settings(c, 6 + (c * 5) % 9, 1'(c % 3 != 2), 1'(c % 2));
      check_read(12'(4 * c), ctrl_shadow(c), '1);
    end

    // Back-to-back accesses, each setup phase right after the last access phase
    check_read(12'h000, ctrl_shadow(0), '1);
    for (int c = 1; c < SERVED; c++)
      check_read(12'(4 * c), ctrl_shadow(c), '1, 1'b1);
    for (int c = 0; c < SERVED; c++) begin
      apb_write(12'(4 * c), ctrl_word(14 - c, 1'b1, 1'b0), 1'b0, 1'b1);
      check_read(12'(4 * c), ctrl_shadow(c), '1, 1'b1);
      check_status(STATUS_IDLE | (32'h1 << CLEARING_DROP), 1'b1);
    end

    // Undefined bits are dropped on write
    apb_write(12'h000, 32'hFFFF_FFF7, 1'b0);
    check_read(12'h000, 32'h0000_0307, '1);
    apb_write(12'h000, ctrl_word(14, 1'b1, 1'b0), 1'b0);
    check_read(12'h000, ctrl_word(14, 1'b1, 1'b0), '1);

    // Steps outside 6 to 14 are rejected and change nothing
    apb_write(12'h004, ctrl_word(5, 1'b0, 1'b1), 1'b1);
    apb_write(12'h004, ctrl_word(15, 1'b1, 1'b1), 1'b1);
    apb_write(12'h004, ctrl_word(0, 1'b0, 1'b0), 1'b1);
    check_read(12'h004, ctrl_shadow(1), '1);

    // Unmapped, unaligned and read-only
    check_error_access(12'h020);
    check_error_access(12'h03C);
    check_error_access(12'h060);
    check_error_access(12'h07C);
    check_error_access(12'h084);
    check_error_access(12'h0FC);
    check_error_access(12'h400);
    check_error_access(12'hFFC);
    check_error_access(12'h001);
    check_error_access(12'h042);
    check_error_access(12'h083);
    for (int c = SERVED; c < 8; c++) begin
      check_error_access(12'(4 * c));
      check_error_access(POWER_BASE + 12'(4 * c));
    end
    apb_write(POWER_BASE, 32'h1234_5678, 1'b1);
    check_read(POWER_BASE, 32'h0, '1);

    // Drop flags clear on a written 1 only
    apb_write(STATUS_ADDRESS, 32'h0000_0000, 1'b0);
    apb_write(STATUS_ADDRESS, 32'h0000_0005, 1'b0);
    check_status(STATUS_IDLE | (32'h1 << CLEARING_DROP));
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b0);
    check_status(STATUS_IDLE);
    @(negedge clk);
    out_ready = 1'b1;

    // Residual power against the reference, read while the channels are idle
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 7 + c % 4, 1'b1, 1'b0);
    use_fm_sources(24000.0, 30000.0, 3000.0);
    for (int block = 0; block < 3; block++) begin
      @(posedge clk);
      start = cycle;
      for (int frame = 0; frame < 8; frame++) begin
        queue_frame(frame % SERVED, 8 * block + frame);
        wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
      end
      wait_drained(1000);
      for (int c = 0; c < SERVED; c++)
        check_power(c);
    end
    apb_read(POWER_BASE, first, 1'b0);
    wait_cycles(50);
    check_read(POWER_BASE, first, '1);
    end_run(STATUS_IDLE);
  endtask

  // Drops, each alone with its own flag
  task automatic run_drops();
    longint start;
    logic [31:0] data;

    watchdog_cycles = 30000;
    use_fm_sources(18000.0, 30000.0, 1800.0);
    reset_core_and_apb();

    // Clearing drop
    wait_cycles(20);
    for (int k = 0; k < 3; k++)
      queue_source(k % SERVED, 1'b0, 0);
    wait_clearing_done();
    check_status(STATUS_IDLE | (32'h1 << CLEARING_DROP));
    apb_write(STATUS_ADDRESS, 32'h1 << CLEARING_DROP, 1'b0);
    check_status(STATUS_IDLE);
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 8, 1'b1, 1'b0);

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 4; frame++) begin
      queue_frame(0, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    wait_drained(1000);
    check_status(STATUS_IDLE);

    // Overflow: with the block stalled nothing leaves the FIFO, so of sixteen
    // samples in a row the first eight are kept
    @(negedge clk);
    out_ready = 1'b0;
    wait_cycles(6);
    for (int k = 0; k < 2 * FIFO_DEPTH; k++)
      queue_source(k % SERVED, 1'(k < FIFO_DEPTH), 4);
    wait_cycles(2 * FIFO_DEPTH + 6);
    @(negedge clk);
    out_ready = 1'b1;
    wait_drained(2000);
    check_status(STATUS_IDLE | (32'h1 << OVERFLOW_DROP));
    apb_write(STATUS_ADDRESS, 32'h1 << OVERFLOW_DROP, 1'b0);
    check_status(STATUS_IDLE);

    // Unserved tag
    if (SERVED < 8) begin
      @(posedge clk);
      start = cycle;
      for (int frame = 0; frame < 3; frame++) begin
        queue_frame(0, 10 + frame);
        queue_sample(SERVED + frame % (8 - SERVED), 1234, 4321, 1'b0, 10 + frame);
        wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
      end
      wait_drained(1000);
      check_status(STATUS_IDLE | (32'h1 << UNSERVED_DROP));
      apb_write(STATUS_ADDRESS, 32'h1 << UNSERVED_DROP, 1'b0);
    end else begin
      // Every tag is served at LANES = 4, so no unserved-tag drop can be provoked
      $display("unserved-tag drop not reachable: LANES %0d serves every tag", LANES);
    end
    check_status(STATUS_IDLE);

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 4; frame++) begin
      queue_frame(frame % SERVED, 20 + frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    end_run(STATUS_IDLE);
  endtask

  // One channel twice or three times in quick succession
  task automatic run_repeat();
    int burst[$];
    int gap;

    watchdog_cycles = 30000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 7, 1'b1, 1'b0);
    use_fm_sources(20000.0, 35000.0, 2500.0);

    // Fill the delay lines first, so the repeats meet adapted coefficients
    for (int frame = 0; frame < 34; frame++) begin
      queue_frame(0, frame);
      wait_cycles(FRAME_PERIOD);
    end

    for (int k = 0; k < 24; k++) begin
      burst.delete();
      case (k % 6)
        0: burst = {k % SERVED, k % SERVED};
        1: burst = {k % SERVED, k % SERVED, k % SERVED};
        2: burst = {0, 1, 0, 1, (k + 2) % SERVED, (k + 2) % SERVED};
        3: burst = {k % SERVED, (k + 1) % SERVED, (k + 1) % SERVED, (k + 1) % SERVED, k % SERVED};
        4: burst = {SERVED - 1, SERVED - 1, 0, 0, SERVED - 1};
        default: burst = {k % SERVED, (k + 3) % SERVED, k % SERVED, (k + 3) % SERVED, k % SERVED, k % SERVED};
      endcase
      gap = (k / 6) % 3;
      foreach (burst[j]) begin
        queue_source(burst[j], 1'b1, 100 + k);
        wait_cycles(1 + gap * (j % 2) * 2);
      end
      wait_drained(2000);
      wait_cycles(k % 5);
    end
    end_run(STATUS_IDLE);
  endtask

  // Unmodulated host with the replica at phase 0, pi/2, pi and 3pi/2
  task automatic run_phase();
    longint start;

    watchdog_cycles = 20000;
    start_run();
    for (int c = 0; c < 8; c++) begin
      source[c] = new();
      source[c].set_tone(c == 0 ? 32767.0 : 20000.0, 1.5707963267948966 * (c % 4), c < 4 ? 0.0 : 1500.0);
    end
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 8, 1'b1, 1'b0);

    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < 44; frame++) begin
      queue_frame(0, frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    wait_drained(2000);
    for (int c = 0; c < SERVED && c < 4; c++)
      $display("channel %0d: replica (%0d, %0d), largest component %0d", c, reference[c].replica_i[0],
               reference[c].replica_q[0], reference[c].largest_replica);
    end_run(STATUS_IDLE);
  endtask

  // Adapt, freeze and step changed between a channel's samples
  task automatic run_settings();
    int step;
    bit adapt;
    bit freeze;

    watchdog_cycles = 30000;
    start_run();
    enable_adaptation();
    use_fm_sources(20000.0, 35000.0, 2500.0);
    for (int frame = 0; frame < 34; frame++) begin
      queue_frame(0, frame);
      wait_cycles(SERVED + 2);
      wait_drained(2000);

      // Every channel is idle now
      for (int c = 0; c < SERVED; c++) begin
        if ((frame + c) % 3 == 0) begin
          step = 6 + (frame * 3 + c) % 9;
          adapt = (frame + c) % 7 != 3 && (frame + c) % 7 != 4;
          freeze = (frame + 2 * c) % 5 == 1;
          write_settings(c, step, adapt, freeze);
        end
      end
    end
    end_run(STATUS_IDLE);
  endtask

  // Random order, gaps, repeats and ready within the stall budget
  task automatic run_random();
    int channel;
    int samples;
    bit done;

    watchdog_cycles = 40000;
    start_run();
    for (int c = 0; c < SERVED; c++)
      write_settings(c, 6 + $urandom_range(8), 1'b1, 1'(c == 3));
    use_fm_sources(20000.0, 40000.0, 3000.0);
    budget_check = 1'b1;
    samples = 40 * SERVED;
    done = 1'b0;
    channel = 0;

    fork
      begin
        for (int k = 0; k < samples; k++) begin
          if ($urandom_range(9) != 0)
            channel = $urandom_range(SERVED - 1);
          while (outstanding() >= FIFO_DEPTH)
            @(posedge clk);
          queue_source(channel, 1'b1, k);
          wait_cycles(1 + ($urandom_range(3) == 0 ? 0 : $urandom_range(50)));
        end
        wait_drained(3000);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(negedge clk);
          if (ready_low_count < STALL_BUDGET - 1 && $urandom_range(40) == 0) begin
            out_ready = 1'b0;
            repeat (1 + $urandom_range(STALL_BUDGET - 2 - ready_low_count)) @(negedge clk);
            out_ready = 1'b1;
          end
        end
      end
    join
    end_run(STATUS_IDLE);
  endtask

  // Saturation flags. Channels low and high diverge at step 6 on a constant
  // host on the I axis and are then frozen. The replica stays constant, so each
  // later residual is its composite of 32 samples before minus a fixed filter
  // sum, and the amplitude chooses whether it clips. Channel overload is
  // converged on a host when an overloaded composite arrives.
  localparam int AXIS_LEVEL = 24000;
  localparam int LOW_FREEZE = 107;
  localparam int HIGH_FREEZE = 110;
  localparam int OVERLOAD_HOST = 20000;
  localparam int OVERLOAD_FRAME = 80;
  localparam int SATURATION_FRAMES = 118;
  localparam int LOW_CLIP = 1024;
  localparam int HIGH_CLIP = 32000;

  function automatic logic [31:0] flag_bit(int channel);
    return 32'h1 << (SATURATED + channel);
  endfunction

  // Composite amplitude whose residual rounds to target against a fixed filter sum
  function automatic int amplitude_for(longint sum, int target);
    int amplitude;
    amplitude = int'(sum >>> 15) + target - 2;
    while (round_shift((longint'(amplitude) <<< 15) - sum, 15) < longint'(target))
      amplitude++;
    return amplitude;
  endfunction

  // The sample is driven at the negedge at which cycle reads target. The task
  // returns a quarter period later, once the driver has taken it.
  task automatic drive_at(longint target, int channel, int value_i, int value_q);
    @(negedge clk);
    while (cycle < target - 1)
      @(negedge clk);
    #(period_ns / 4.0);
    queue_sample(channel, value_i, value_q, 1'b1, 0);
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_pclk_phase(real low_ns, real high_ns, output longint edge_cycle);
    real phase;
    do begin
      @(posedge pclk);
      phase = $realtime - clk_rise_time;
    end while (phase < low_ns || phase >= high_ns);
    edge_cycle = cycle;
  endtask

  task automatic run_satflags();
    int low;
    int high;
    int overload;
    longint next_frame;
    int low_exact;
    int high_exact;
    int low_sample;
    int high_sample;
    int overload_clips;
    int amplitudes[6];
    int axis_phase;
    logic [31:0] data;
    longint latency;
    longint write_cycles;
    longint write_start;
    longint write_end;
    longint phase_edge;
    longint drive;
    longint set_edge;
    longint stall_edge;
    longint release_edge;
    longint clear_end;
    int lead;
    int base;
    int trials;
    bit outcome[$];
    longint offset[$];
    int first_set;
    int waited;

    low = 1;
    high = SERVED - 2;
    overload = SERVED - 1;
    watchdog_cycles = 120000;
    start_run();
    for (int c = 0; c < SERVED; c++) begin
      if (c == low || c == high)
        write_settings(c, 6, 1'b1, 1'b0);
      else if (c == overload)
        write_settings(c, 9, 1'b1, 1'b0);
      else
        write_settings(c, 11, 1'b1, 1'b0);
    end
    use_fm_sources(8000.0, 20000.0, 800.0);

    // Divergence, freeze and overload in frames
    for (int frame = 0; frame < SATURATION_FRAMES; frame++) begin
      if (frame == LOW_FREEZE || frame == HIGH_FREEZE) begin
        wait_drained(2000);
        write_settings(frame == LOW_FREEZE ? low : high, 6, 1'b1, 1'b1);
      end
      @(posedge clk);
      next_frame = cycle + FRAME_PERIOD;
      for (int c = 0; c < SERVED; c++) begin
        if (c == low || c == high)
          queue_sample(c, AXIS_LEVEL, 0, 1'b1, frame);
        else if (c == overload && frame < OVERLOAD_FRAME)
          queue_sample(c, OVERLOAD_HOST, 0, 1'b1, frame);
        else if (c == overload)
          queue_sample(c, -32768, -32768, 1'b1, frame);
        else
          queue_source(c, 1'b1, frame);
      end
      if (frame % 8 == 7)
        check_status(STATUS_IDLE);
      wait_until_cycle(next_frame);
    end
    wait_drained(2000);

    if (reference[high].saturated_residuals == 0)
      fail($sformatf("channel %0d did not clip at step 6", high));
    if (reference[overload].saturated_residuals == 0)
      fail($sformatf("channel %0d did not clip on the overloaded composite", overload));
    for (int c = 0; c < SERVED; c++) begin
      if (c != high && c != overload && reference[c].saturated_residuals != 0)
        fail($sformatf("channel %0d clipped %0d residuals, none planned", c, reference[c].saturated_residuals));
    end
    $display("clipped residuals: channel %0d %0d at step 6, channel %0d %0d on the overloaded composite", high,
             reference[high].saturated_residuals, overload, reference[overload].saturated_residuals);
    check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(high) | flag_bit(overload), '1);

    // W1C: a 1 clears, a 0 leaves
    apb_write(STATUS_ADDRESS, flag_bit(overload), 1'b0);
    check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(high), '1);
    apb_write(STATUS_ADDRESS, STATUS_LOW, 1'b0);
    check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(high), '1);

    // presetn alone keeps the flags, read in the first pclk cycle after it
    @(posedge pclk);
    #1;
    assert_apb_reset();
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1'b1;
    check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(high), '1, 1'b1);
    apb_write(STATUS_ADDRESS, 32'hFF00_0000, 1'b0);
    check_read(STATUS_ADDRESS, STATUS_IDLE, '1);

    // Residuals at full scale and one LSB beyond on the frozen channels, and
    // the overload channel bypassed with full-scale composites
    low_exact = amplitude_for(reference[low].filter_i, -32768);
    high_exact = amplitude_for(reference[high].filter_i, 32767);
    $display("frozen filter sums %0d and %0d: full-scale residuals from amplitudes %0d and %0d",
             reference[low].filter_i, reference[high].filter_i, low_exact, high_exact);
    // Each amplitude must keep the phase of AXIS_LEVEL, or the replica moves
    amplitudes = '{low_exact, low_exact - 1, high_exact, high_exact + 1, LOW_CLIP, HIGH_CLIP};
    axis_phase = cordic_vector(AXIS_LEVEL, 0);
    foreach (amplitudes[k]) begin
      if (amplitudes[k] <= 0 || amplitudes[k] > 32767 || cordic_vector(amplitudes[k], 0) != axis_phase)
        fail($sformatf("amplitude %0d is off the I axis of the frozen channels", amplitudes[k]));
    end
    if (LOW_CLIP >= low_exact - 1 || HIGH_CLIP <= high_exact + 1)
      fail("the clipping amplitudes do not clip on the frozen channels");
    write_settings(overload, 9, 1'b0, 1'b0);
    overload_clips = 0;
    for (int k = 0; k < DELAY + 2; k++) begin
      low_sample = (k == 0) ? low_exact : (k == 1) ? low_exact - 1 : LOW_CLIP;
      high_sample = (k == 0) ? high_exact : (k == 1) ? high_exact + 1 : HIGH_CLIP;
      queue_sample(low, low_sample, 0, 1'b1, k);
      queue_sample(high, high_sample, 0, 1'b1, k);
      queue_sample(overload, 32767, -32768, 1'b1, k);
      wait_drained(2000);

      // The first bypassed pass may still use the old coefficients
      if (k == 0) begin
        apb_write(STATUS_ADDRESS, flag_bit(overload), 1'b0);
        overload_clips = reference[overload].saturated_residuals;
      end
      if (k == DELAY - 1) begin
        apb_write(STATUS_ADDRESS, flag_bit(low) | flag_bit(high), 1'b0);
        check_read(STATUS_ADDRESS, STATUS_IDLE, '1);
      end
      if (k == DELAY) begin
        if (reference[low].error_i != -32768 || reference[low].saturated ||
            reference[high].error_i != 32767 || reference[high].saturated)
          fail("the full-scale residuals are not exact");
        check_read(STATUS_ADDRESS, STATUS_IDLE, '1);
      end
      if (k == DELAY + 1) begin
        if (reference[low].error_i != -32768 || !reference[low].saturated ||
            reference[high].error_i != 32767 || !reference[high].saturated)
          fail("the residuals one LSB beyond full scale did not clip");
        check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(low) | flag_bit(high), '1);
      end
    end
    if (reference[overload].saturated_residuals != overload_clips)
      fail($sformatf("bypassed channel %0d clipped after its first sample", overload));
    if (reference[overload].error_i != 32767 || reference[overload].error_q != -32768)
      fail($sformatf("bypassed channel %0d does not pass the full-scale composite", overload));

    // From here on every residual of channel low clips
    drive_at(cycle + 4, low, LOW_CLIP, 0);
    wait_drained(1000);
    latency = last_load_cycle - last_drive_cycle;
    apb_write(STATUS_ADDRESS, flag_bit(low), 1'b0);
    write_cycles = last_access_end - last_access_start;
    check_status(STATUS_IDLE);

    // A W1C write swept over the set of a new clipped residual, one cycle per
    // trial. The write starts at a fixed phase to clk, so its clearing edge
    // stands still while the set moves.
    lead = int'($ceil((latency + 8) * period_ns / 20.0)) + 1;
    base = int'($floor(lead * 20.0 / period_ns)) - int'(latency) - 4;
    trials = int'(write_cycles) + 10;
    for (int t = 0; t < trials; t++) begin
      apb_write(STATUS_ADDRESS, flag_bit(low), 1'b0);
      wait_pclk_phase(1.0, 1.3, phase_edge);
      fork
        begin
          repeat (lead - 1) @(posedge pclk);
          apb_write(STATUS_ADDRESS, flag_bit(low), 1'b0);
          write_start = last_access_start;
          write_end = last_access_end;
        end
        drive_at(phase_edge + base + t, low, LOW_CLIP, 0);
      join
      wait_drained(1000);
      apb_read(STATUS_ADDRESS, data, 1'b0);
      outcome.push_back(data[SATURATED + low]);
      offset.push_back(last_load_cycle - 1 - write_start);
    end
    first_set = -1;
    foreach (outcome[t]) begin
      if (outcome[t] && first_set < 0)
        first_set = t;
      if (!outcome[t] && first_set >= 0)
        fail($sformatf("W1C sweep: trial %0d clears the flag after trial %0d kept it", t, first_set));
    end
    if (first_set < 0)
      fail("W1C sweep: the flag was cleared in every trial");
    else if (first_set == 0)
      fail("W1C sweep: the first trial's set did not come before the write");
    else
      $display("W1C sweep: %0d trials, a set %0d to %0d cycles after the write's start; the flag survives from %0d on",
               trials, offset[0], offset[trials - 1], offset[first_set]);

    // A clipped residual held by a stall, the stall starting s edges after
    // the one that would take it. A W1C during the stall must leave the flag
    // clear until the residual is taken.
    waited = 0;
    for (int s = -2; s <= 2; s++) begin
      drive_at(cycle + 4, low, LOW_CLIP, 0);
      wait_drained(1000);
      check_status(STATUS_IDLE);
      drive_at(cycle + 4, low, LOW_CLIP, 0);
      drive = last_drive_cycle;
      set_edge = drive + latency - 1;
      while (cycle < set_edge + s - 1)
        @(negedge clk);
      out_ready = 1'b0;
      stall_edge = cycle;
      wait_cycles(4);
      apb_write(STATUS_ADDRESS, flag_bit(low), 1'b0);
      clear_end = last_access_end;
      check_status(STATUS_IDLE);
      @(negedge clk);
      out_ready = 1'b1;
      release_edge = cycle;
      wait_drained(1000);
      check_status(STATUS_IDLE);
      if (s <= 0 && last_load_cycle != drive + latency + (release_edge - stall_edge))
        fail($sformatf("stall from %0d: the residual was taken %0d cycles after the release", s,
                       last_load_cycle - release_edge));
      if (saturation.set_cycle[low] > clear_end)
        waited++;
    end
    if (waited == 0)
      fail("no clipped residual waited through a stall");
    for (int c = 0; c < SERVED; c++)
      check_power(c);

    // rst_n while a clipped residual waits, with two flags set
    drive_at(cycle + 4, low, LOW_CLIP, 0);
    wait_drained(1000);
    check_read(STATUS_ADDRESS, STATUS_IDLE | flag_bit(low) | flag_bit(high), '1);
    drive_at(cycle + 4, low, LOW_CLIP, 0);
    drive = last_drive_cycle;
    while (cycle < drive + latency - 2)
      @(negedge clk);
    out_ready = 1'b0;
    wait_cycles(6);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    #2.4;
    rst_n = 1'b1;
    wait_cycles(40);
    apb_read(STATUS_ADDRESS, data, 1'b0);
    if (data[CLEARING] !== 1'b1 || data[31:SATURATED] !== '0)
      fail($sformatf("STATUS %h after rst_n during a stall", data));
    @(negedge clk);
    out_ready = 1'b1;
    wait_clearing_done();
    check_read(STATUS_ADDRESS, STATUS_IDLE, '1);
    for (int c = 0; c < SERVED; c++)
      check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);
    enable_adaptation();

    @(posedge clk);
    queue_frame(0, 0);
    end_run(STATUS_IDLE);
  endtask

  // Adapt resets to 0, so every channel gives d[n-32] from rst_n until its
  // own CTRL write, and the reference from then on
  localparam int BYPASS_FRAMES = 48;
  localparam int ADAPT_FRAMES = 24;

  task automatic drive_frames(int count, int first_frame);
    longint start;
    @(posedge clk);
    start = cycle;
    for (int frame = 0; frame < count; frame++) begin
      queue_frame(frame % SERVED, first_frame + frame);
      wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
    end
    wait_drained(2000);
  endtask

  // Call with the channel idle, so that its next sample is the first with adapt on
  task automatic start_adaptation(int channel, int step);
    write_settings(channel, step, 1'b1, 1'b0);
    bypass_end[channel] = history_i[channel].size();
  endtask

  // Reads of CTRL back to back from now on. A read within a few cycles of the
  // rst_n release may be rejected, and the first one served must show the
  // reset value.
  task automatic check_first_ctrl_read(int channel);
    logic [31:0] data;
    bit error;
    bit completed;
    int rejected;

    rejected = 0;
    do begin
      apb_access(1'b0, 12'(4 * channel), '0, 1'b1, data, error, completed);
      if (!completed) begin
        fail($sformatf("read of CTRL %0d after rst_n did not complete", channel));
        return;
      end
      if (error && data !== '0)
        fail($sformatf("rejected read of CTRL %0d returned %h, not 0", channel, data));
      rejected += int'(error);
    end while (error && rejected < 20);
    if (error)
      fail($sformatf("no read of CTRL %0d served after rst_n", channel));
    else if (data !== CTRL_RESET)
      fail($sformatf("CTRL %0d reads %h in the first access served after rst_n, expected %h", channel, data,
                     CTRL_RESET));
    $display("CTRL %0d: first read served after rst_n reads %h, %0d rejected before it", channel, data, rejected);
  endtask

  task automatic check_ctrl_reset();
    for (int c = 0; c < SERVED; c++)
      check_read(12'(4 * c), CTRL_RESET, '1, 1'b1);
  endtask

  task automatic check_bypassed(string step, int count, bit written[8]);
    for (int c = 0; c < SERVED; c++) begin
      if (!written[c] && bypass_checked[c] != count)
        fail($sformatf("%s: channel %0d has %0d outputs checked against d[n-32], expected %0d", step, c,
                       bypass_checked[c], count));
      if (written[c] && adapted_outputs[c] == 0)
        fail($sformatf("%s: channel %0d still gives d[n-32] after adapt was written", step, c));
    end
  endtask

  task automatic report_bypass(string step);
    for (int c = 0; c < SERVED; c++)
      $display("%s: channel %0d, %0d outputs equal to d[n-32], %0d adapted outputs after it", step, c,
               bypass_checked[c], adapted_outputs[c]);
  endtask

  task automatic run_adapt_reset();
    bit written[8];
    bit stop_traffic;
    longint start;
    int in_flight;

    watchdog_cycles = 80000;
    use_fm_sources(20000.0, 35000.0, 2500.0);
    reset_core_and_apb();
    bypass_check = 1'b1;
    foreach (written[c])
      written[c] = 1'b0;

    // Reset value right after the release and after clearing
    check_first_ctrl_read(0);
    wait_clearing_done();
    check_ctrl_reset();

    // No CTRL write: every channel bypassed from its first sample
    drive_frames(BYPASS_FRAMES, 0);
    check_bypassed("after rst_n and presetn", BYPASS_FRAMES, written);
    report_bypass("after rst_n and presetn");

    // Every channel adapting, then rst_n alone with passes in flight
    for (int c = 0; c < SERVED; c++) begin
      start_adaptation(c, 7 + c % 3);
      written[c] = 1'b1;
    end
    @(posedge clk);
    start = cycle;
    stop_traffic = 1'b0;
    in_flight = 0;
    fork
      begin
        for (int frame = 0; !stop_traffic; frame++) begin
          queue_frame(frame % SERVED, 100 + frame);
          wait_until_cycle(start + longint'(frame + 1) * FRAME_PERIOD);
        end
      end
      begin
        wait_until_cycle(start + ADAPT_FRAMES * FRAME_PERIOD + 90);
        #(period_ns * 0.37);
        check_bypassed("adapting before rst_n", 0, written);
        report_bypass("adapting before rst_n");
        in_flight = expected.size();
        if (presetn !== 1'b1)
          fail("presetn is not high at the core reset");
        assert_core_reset();
        $display("rst_n asserted alone at cycle %0d with %0d samples in flight", cycle, in_flight);
        if (in_flight == 0)
          fail("no sample in flight at the core reset");
        wait_until_cycle(cycle + FRAME_PERIOD);
        stop_traffic = 1'b1;
      end
    join
    wait_cycles(20);

    // Release, with reads in the first pclk cycle after it
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    foreach (written[c])
      written[c] = 1'b0;
    check_first_ctrl_read(0);
    wait_clearing_done();
    check_ctrl_reset();
    for (int c = 0; c < SERVED; c++)
      check_read(POWER_BASE + 12'(4 * c), 32'h0, '1);

    // Bypassed again until the CTRL writes
    drive_frames(BYPASS_FRAMES, 200);
    check_bypassed("after rst_n alone", BYPASS_FRAMES, written);

    // Even channels adapt, odd channels stay bypassed
    for (int c = 0; c < SERVED; c += 2) begin
      start_adaptation(c, 8);
      written[c] = 1'b1;
    end
    drive_frames(ADAPT_FRAMES, 300);
    check_bypassed("even channels written", BYPASS_FRAMES + ADAPT_FRAMES, written);
    report_bypass("even channels written");

    // Then the odd channels
    for (int c = 1; c < SERVED; c += 2) begin
      start_adaptation(c, 9);
      written[c] = 1'b1;
    end
    drive_frames(ADAPT_FRAMES / 2, 400);
    check_bypassed("every channel written", 0, written);
    report_bypass("every channel written");
    end_run(STATUS_IDLE);
    bypass_check = 1'b0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "vectors": run_vectors();
      "saturate": run_saturate();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb_release": run_apb_release();
      "reset_edges": run_reset_edges();
      "registers": run_registers();
      "drops": run_drops();
      "repeat": run_repeat();
      "phase": run_phase();
      "capture": run_capture();
      "settings": run_settings();
      "random": run_random();
      "satflags": run_satflags();
      "adapt_reset": run_adapt_reset();
      default: begin
        $display("BENCH FAIL: unknown test %s", name);
        $finish;
      end
    endcase
  endtask

  // A run may name several tests, separated by commas, each from its own reset
  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    first = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        test_name = test_list.substr(first, k - 1);
        first = k + 1;
        $display("test %s, LANES %0d", test_name, LANES);
        foreach (ready_history[j])
          ready_history[j] = 1'b0;
        ready_low_count = 0;
        budget_check = 1'b0;
        measure_frames = 1'b0;
        watchdog_start = cycle;
        use_fm_sources(16000.0, 30000.0, 1600.0);
        restart_references();
        run_test(test_name);
      end
    end

    test_name = test_list;
    report_wait_states();
    if (errors == 0 && budget_broken == 1'b0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
