// Reference of one hrc channel for the testbench, and the test signal source

package hrc_ref_pkg;

  localparam int TAPS = 96;
  localparam int DELAY = 32;
  localparam int CORDIC_STEPS = 14;
  localparam int LOWPASS_TAPS = 15;
  localparam int ROTATION_START = 79580;
  localparam int POWER_SHIFT = 6;

  function automatic int atan_table(int step);
    case (step)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int lowpass_table(int tap);
    case (tap)
      0, 14: return -3;
      1, 13: return -7;
      2, 12: return -10;
      3, 11: return 4;
      4, 10: return 54;
      5, 9: return 135;
      6, 8: return 214;
      default: return 250;
    endcase
  endfunction

  // Nearest, ties away from zero
  function automatic longint round_shift(longint value, int shift);
    longint half;
    if (shift == 0)
      return value;
    half = longint'(1) <<< (shift - 1);
    if (value < 0)
      return -((half - value) >>> shift);
    return (value + half) >>> shift;
  endfunction

  function automatic bit is_tie(longint value, int shift);
    longint mask;
    mask = (longint'(1) <<< shift) - 1;
    return (value & mask) == (longint'(1) <<< (shift - 1));
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int wrap16(int value);
    return int'(shortint'(value));
  endfunction

  function automatic int cordic_vector(int i, int q);
    int x;
    int y;
    int z;
    int next_x;
    int next_y;

    if (i < 0) begin
      x = -4 * i;
      y = -4 * q;
      z = 32768;
    end else begin
      x = 4 * i;
      y = 4 * q;
      z = 0;
    end

    for (int step = 0; step < CORDIC_STEPS; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        next_y = y - (x >>> step);
        z = z + atan_table(step);
      end else begin
        next_x = x - (y >>> step);
        next_y = y + (x >>> step);
        z = z - atan_table(step);
      end
      x = next_x;
      y = next_y;
    end
    return z & 32'hFFFF;
  endfunction

  function automatic void cordic_rotate(int phase, output int out_i, output int out_q);
    int quadrant;
    int x;
    int y;
    int z;
    int next_x;
    int next_y;

    quadrant = ((phase + 8192) >> 14) & 3;
    z = ((phase + 8192) & 32'h3FFF) - 8192;
    x = ROTATION_START;
    y = 0;

    for (int step = 0; step < CORDIC_STEPS; step++) begin
      if (z >= 0) begin
        next_x = x - (y >>> step);
        next_y = y + (x >>> step);
        z = z - atan_table(step);
      end else begin
        next_x = x + (y >>> step);
        next_y = y - (x >>> step);
        z = z + atan_table(step);
      end
      x = next_x;
      y = next_y;
    end

    case (quadrant)
      1: begin
        next_x = -y;
        next_y = x;
      end
      2: begin
        next_x = -x;
        next_y = -y;
      end
      3: begin
        next_x = y;
        next_y = -x;
      end
      default: begin
        next_x = x;
        next_y = y;
      end
    endcase
    out_i = int'(round_shift(next_x, 2));
    out_q = int'(round_shift(next_y, 2));
  endfunction

  class hrc_channel_model;
    int previous_phase;
    int frequency[LOWPASS_TAPS];
    int phase;
    int composite_i[DELAY];
    int composite_q[DELAY];
    int replica_i[TAPS + 1];
    int replica_q[TAPS + 1];
    int weight_i[TAPS];
    int weight_q[TAPS];
    int error_i;
    int error_q;
    longint power;
    int count;

    // Last residual: clipped in I or Q, and the filter sums it came from
    bit saturated;
    int saturated_residuals;
    longint filter_i;
    longint filter_q;

    // Events seen at the two saturating roundings
    int subtract_ties;
    int subtract_saturations;
    int update_ties;
    int update_saturations;
    int large_sums;
    int largest_replica;

    function new();
      clear();
    endfunction

    function void clear();
      previous_phase = 0;
      phase = 0;
      error_i = 0;
      error_q = 0;
      power = 0;
      count = 0;
      saturated = 1'b0;
      saturated_residuals = 0;
      filter_i = 0;
      filter_q = 0;
      foreach (frequency[j])
        frequency[j] = 0;
      foreach (composite_i[j]) begin
        composite_i[j] = 0;
        composite_q[j] = 0;
      end
      foreach (replica_i[j]) begin
        replica_i[j] = 0;
        replica_q[j] = 0;
      end
      foreach (weight_i[j]) begin
        weight_i[j] = 0;
        weight_q[j] = 0;
      end
      subtract_ties = 0;
      subtract_saturations = 0;
      update_ties = 0;
      update_saturations = 0;
      large_sums = 0;
      largest_replica = 0;
    endfunction

    function void front_end(int i, int q, output int out_i, output int out_q);
      int current;
      int difference;
      longint smoothed;

      current = cordic_vector(i, q);
      difference = wrap16(current - previous_phase);
      previous_phase = current;
      for (int j = LOWPASS_TAPS - 1; j > 0; j--)
        frequency[j] = frequency[j - 1];
      frequency[0] = difference;

      smoothed = 0;
      for (int j = 0; j < LOWPASS_TAPS; j++)
        smoothed += lowpass_table(j) * frequency[j];
      smoothed = round_shift(smoothed, 2);
      phase = int'((phase + smoothed) & 32'hFFFFFF);
      cordic_rotate(phase >> 8, out_i, out_q);
    endfunction

    function int subtract(int delayed, longint sum, output bit clipped);
      longint difference;
      longint rounded;
      difference = (longint'(delayed) <<< 15) - sum;
      if (is_tie(difference, 15))
        subtract_ties++;
      if (sum > (longint'(1) <<< 30) || sum < -(longint'(1) <<< 30))
        large_sums++;
      rounded = round_shift(difference, 15);
      clipped = rounded != saturate16(rounded);
      if (clipped)
        subtract_saturations++;
      return saturate16(rounded);
    endfunction

    function int update(int weight, longint product, int step);
      longint total;
      longint rounded;
      total = (longint'(weight) <<< (15 + step)) + product;
      if (is_tie(total, 15 + step))
        update_ties++;
      rounded = round_shift(total, 15 + step);
      if (rounded != saturate16(rounded))
        update_saturations++;
      return saturate16(rounded);
    endfunction

    // One composite sample in, one residual out
    function void process(int i, int q, int step, bit adapt, bit freeze,
                          output int out_i, output int out_q);
      int new_i;
      int new_q;
      int delayed_i;
      int delayed_q;
      longint sum_i;
      longint sum_q;
      longint product_i;
      longint product_q;
      longint energy;
      bit clipped_i;
      bit clipped_q;

      front_end(i, q, new_i, new_q);
      if (new_i > largest_replica)
        largest_replica = new_i;
      if (new_q > largest_replica)
        largest_replica = new_q;
      for (int k = TAPS; k > 0; k--) begin
        replica_i[k] = replica_i[k - 1];
        replica_q[k] = replica_q[k - 1];
      end
      replica_i[0] = new_i;
      replica_q[0] = new_q;

      delayed_i = composite_i[count % DELAY];
      delayed_q = composite_q[count % DELAY];
      composite_i[count % DELAY] = i;
      composite_q[count % DELAY] = q;
      count++;

      // Filter with the coefficients as read
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        sum_i += longint'(weight_i[k]) * replica_i[k] - longint'(weight_q[k]) * replica_q[k];
        sum_q += longint'(weight_i[k]) * replica_q[k] + longint'(weight_q[k]) * replica_i[k];
      end

      // Delayed update with the previous residual
      if (!adapt) begin
        foreach (weight_i[k]) begin
          weight_i[k] = 0;
          weight_q[k] = 0;
        end
      end else if (!freeze) begin
        for (int k = 0; k < TAPS; k++) begin
          product_i = longint'(error_i) * replica_i[k + 1] + longint'(error_q) * replica_q[k + 1];
          product_q = longint'(error_q) * replica_i[k + 1] - longint'(error_i) * replica_q[k + 1];
          weight_i[k] = update(weight_i[k], product_i, step);
          weight_q[k] = update(weight_q[k], product_q, step);
        end
      end

      out_i = subtract(delayed_i, sum_i, clipped_i);
      out_q = subtract(delayed_q, sum_q, clipped_q);
      saturated = clipped_i || clipped_q;
      saturated_residuals += int'(saturated);
      filter_i = sum_i;
      filter_q = sum_q;
      error_i = out_i;
      error_q = out_q;
      energy = longint'(out_i) * out_i + longint'(out_q) * out_q;
      power = power + round_shift(energy - power, POWER_SHIFT);
    endfunction
  endclass

  // STATUS bits 31:24 as a testbench sees them. A set counts from the cycle
  // of the edge that shows its word. A flag whose W1C write may have met its
  // set is unknown until a read gives its value.
  class hrc_saturation_flags;
    bit flag[8];
    bit known[8];
    bit previous[8];
    bit previous_known[8];
    longint set_cycle[8];

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 8; c++) begin
        flag[c] = 1'b0;
        known[c] = 1'b1;
        previous[c] = 1'b0;
        previous_known[c] = 1'b1;
        set_cycle[c] = -1000;
      end
    endfunction

    function void set(int channel, longint cycle);
      previous[channel] = flag[channel];
      previous_known[channel] = known[channel];
      flag[channel] = 1'b1;
      known[channel] = 1'b1;
      set_cycle[channel] = cycle;
    endfunction

    // A set seen from the write's start on may have come before or after its clear
    function void clear(logic [7:0] bits, longint start, bit took_effect);
      for (int c = 0; c < 8; c++) begin
        if (bits[c] && (!took_effect || set_cycle[c] >= start - 1)) begin
          known[c] = 1'b0;
        end else if (bits[c]) begin
          flag[c] = 1'b0;
          known[c] = 1'b1;
        end
      end
    endfunction

    // Empty when the read fits
    function string check(logic [7:0] bits, longint start);
      logic [7:0] expected;
      logic [7:0] either;
      expected = '0;
      either = '0;
      for (int c = 0; c < 8; c++) begin
        if (set_cycle[c] >= start - 1) begin
          // Read in the cycle of a set: old or new value
          expected[c] = 1'b1;
          either[c] = !previous_known[c] || !previous[c];
        end else if (known[c]) begin
          expected[c] = flag[c];
        end else begin
          either[c] = 1'b1;
          flag[c] = bits[c];
          known[c] = 1'b1;
        end
      end
      if ((bits & ~either) != (expected & ~either))
        return $sformatf("STATUS bits 31:24 read %02h, expected %02h (either way: %02h)", bits, expected, either);
      return "";
    endfunction

    // A STATUS access cut by presetn may have written or not
    function string access(bit write, bit completed, bit error, logic [7:0] bits, longint start);
      if (error)
        return "";
      if (write)
        clear(bits, start, completed);
      else if (completed)
        return check(bits, start);
      return "";
    endfunction
  endclass

  localparam real SAMPLE_RATE = 744187.5;
  localparam real TWO_PI = 6.283185307179586;

  // FM host with audio tones plus sideband tones, or an unmodulated host
  class hrc_signal;
    real host_amplitude;
    real host_phase;
    real deviation;
    real audio_frequency[2];
    real audio_level[2];
    real audio_phase[2];
    real sideband_amplitude;
    real sideband_frequency[6];
    real sideband_phase[6];
    longint index;

    function new();
      host_amplitude = 0.0;
      host_phase = 0.0;
      deviation = 0.0;
      sideband_amplitude = 0.0;
      index = 0;
      foreach (audio_frequency[j]) begin
        audio_frequency[j] = 0.0;
        audio_level[j] = 0.0;
        audio_phase[j] = 0.0;
      end
      foreach (sideband_frequency[j]) begin
        sideband_frequency[j] = 0.0;
        sideband_phase[j] = 0.0;
      end
    endfunction

    static function real uniform(real low, real high);
      return low + (high - low) * ($urandom_range(1000000) / 1000000.0);
    endfunction

    // Sideband tones sit 129 to 198 kHz either side of the carrier
    function void set_fm(real amplitude, real peak_deviation, real sideband);
      host_amplitude = amplitude;
      deviation = peak_deviation;
      sideband_amplitude = sideband / 2.45;
      audio_frequency[0] = uniform(300.0, 1800.0);
      audio_frequency[1] = uniform(2000.0, 5000.0);
      audio_level[0] = 0.65;
      audio_level[1] = 0.35;
      foreach (audio_phase[j])
        audio_phase[j] = uniform(0.0, TWO_PI);
      foreach (sideband_frequency[j]) begin
        sideband_frequency[j] = uniform(129000.0, 198000.0);
        if (j % 2 == 1)
          sideband_frequency[j] = -sideband_frequency[j];
        sideband_phase[j] = uniform(0.0, TWO_PI);
      end
    endfunction

    function void set_tone(real amplitude, real phase, real sideband);
      set_fm(amplitude, 0.0, sideband);
      host_phase = phase;
    endfunction

    static function int clip16(real value);
      if (value > 32767.0)
        return 32767;
      if (value < -32768.0)
        return -32768;
      return $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
    endfunction

    function void next(output int out_i, output int out_q);
      real audio;
      real angle;
      real value_i;
      real value_q;

      audio = 0.0;
      foreach (audio_level[j])
        audio += audio_level[j] * $sin(TWO_PI * audio_frequency[j] * index / SAMPLE_RATE + audio_phase[j]);
      host_phase += TWO_PI * deviation * audio / SAMPLE_RATE;
      if (host_phase > TWO_PI)
        host_phase -= TWO_PI;
      if (host_phase < -TWO_PI)
        host_phase += TWO_PI;

      value_i = host_amplitude * $cos(host_phase);
      value_q = host_amplitude * $sin(host_phase);
      foreach (sideband_frequency[j]) begin
        angle = TWO_PI * sideband_frequency[j] * index / SAMPLE_RATE + sideband_phase[j];
        value_i += sideband_amplitude * $cos(angle);
        value_q += sideband_amplitude * $sin(angle);
      end
      index++;
      out_i = clip16(value_i);
      out_q = clip16(value_q);
    endfunction
  endclass

endpackage
