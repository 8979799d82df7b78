`timescale 1ns/1ps

module lms_step_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic word_valid = 1'b0;
  logic [7:0] freeze = '0;
  logic [4:0] mu_skew = '0;
  logic [4:0] mu_gain = '0;
  logic [4:0] mu_offset = '0;
  logic [7:0] trim_lo = 8'd64;
  logic [7:0] trim_hi = 8'd192;
  logic [7:0] trim_back = 8'd32;
  logic update_valid = 1'b0;
  logic [2:0] update_channel = '0;
  logic [31:0] update_skew = '0;
  logic [31:0] update_gain = '0;
  logic [31:0] update_offset = '0;
  logic param_write = 1'b0;
  logic [2:0] param_channel = '0;
  logic [1:0] param_field = '0;
  logic [15:0] param_wdata = '0;
  logic [15:0] param_rdata;
  logic [7:0] trim_limit_clear = '0;
  logic [7:0] trim_limit;

  // expected registers, from the specification's rules
  longint delay [8];
  longint gain [8];
  longint offset [8];
  longint trim [8];
  logic [7:0] limit;
  int errors = 0;
  int cases = 0;
  bit back_above_hi;

  always #0.5 clk = ~clk;

  // visits of one settle word and one accumulated word, for the context case
  tsc_lms dut (
    .clk(clk), .root_clk(clk), .rst(rst), .test_en(1'b0), .word_valid(word_valid), .est_run(1'b1), .freeze(freeze),
    .half_rate(1'b0), .visit_log2_len(4'd0), .visit_settle(8'd1), .visit_duty(3'd0), .sequence_restart(1'b0),
    .clearing(1'b0), .mu_skew(mu_skew), .mu_gain(mu_gain), .mu_offset(mu_offset), .trim_lo(trim_lo),
    .trim_hi(trim_hi), .trim_back(trim_back), .trim_latency(4'd0), .tag_active(), .visit_part(), .tag_visit(), .tag_first(),
    .tag_last(), .tag_half_rate(), .tag_channel(), .tag_log2_len(), .update_valid(update_valid),
    .update_channel(update_channel), .update_skew(update_skew), .update_gain(update_gain),
    .update_offset(update_offset), .update_busy(), .visit_ending(), .mode_reload(1'b0), .mode_target(1'b0),
    .mode_switch(), .switch_half_rate(), .reload_busy(), .loader_busy(1'b0), .load_request(), .load_config(),
    .load_hold(), .load_channel(), .load_entry(), .load_gain(), .load_offset(), .load_wait(), .load_latency(),
    .trim_apply(8'd0), .param_write(param_write), .param_channel(param_channel), .param_field(param_field),
    .param_wdata(param_wdata), .param_rdata(param_rdata), .trim_limit_clear(trim_limit_clear),
    .trim_limit(trim_limit), .trim(), .ref_sel()
  );

  function automatic longint rnd(longint value, int shift);
    longint down;
    down = value < 0 ? 1 : 0;
    return shift == 0 ? value : (value + (64'sd1 <<< (shift - 1)) - down) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic longint limit16(longint value);
    return value > 65535 ? 65535 : (value < 0 ? 0 : value);
  endfunction

  // R shapes around the step exponent: limits, zero, ties and their neighbours, the 18-bit step clamp
  function automatic longint shape(int index, int shift);
    longint half;
    longint value;
    half = shift == 0 ? 0 : 64'sd1 <<< (shift - 1);
    case (index)
      0: value = -64'sd2147483648;
      1: value = 64'sd2147483647;
      2: value = 0;
      3: value = 1;
      4: value = -1;
      5: value = half;
      6: value = -half;
      7: value = half - 1;
      8: value = half + 1;
      9: value = -half - 1;
      10: value = -half + 1;
      11: value = 3 * half;
      12: value = -3 * half;
      13: value = 5 * half - 1;
      14: value = -5 * half + 1;
      15: value = (64'sd131071 <<< shift) + half;
      16: value = -(64'sd131072 <<< shift) - half;
      17: value = -(64'sd131072 <<< shift) - half + 1;
      default: value = longint'($signed($urandom)) >>> (index % 32);
    endcase
    return value > 64'sd2147483647 ? 64'sd2147483647 : (value < -64'sd2147483648 ? -64'sd2147483648 : value);
  endfunction

  task automatic write_field(int channel, int field, longint value);
    param_channel = 3'(channel);
    param_field = 2'(field);
    param_wdata = 16'(value);
    param_write = 1'b1;
    @(posedge clk);
    #0.1;
    param_write = 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  task automatic check_channel(int channel, string what);
    longint expected [4];
    expected = '{delay[channel], gain[channel], offset[channel], trim[channel]};
    for (int field = 0; field < 4; field++) begin
      param_channel = 3'(channel);
      param_field = 2'(field);
      #0.01;
      if (param_rdata != 16'(expected[field])) begin
        errors++;
        if (errors <= 20)
          $error("%s: channel %0d field %0d reads %0d, expected %0d", what, channel, field,
                 field == 0 || field == 3 ? longint'(param_rdata) : longint'($signed(param_rdata)), expected[field]);
      end
    end
  endtask

  // one LMS update through the pipeline, and the rule it must follow with the exponents given
  // A field given (0 to 3) is written to the same channel in the update's cycle, so the update starts from it.
  task automatic update(int channel, longint skew, longint gain_sum, longint offset_sum, int shift_skew,
                        int shift_gain, int shift_offset, string what, int field = -1, longint value = 0);
    longint moved;
    update_channel = 3'(channel);
    update_skew = 32'(skew);
    update_gain = 32'(gain_sum);
    update_offset = 32'(offset_sum);
    update_valid = 1'b1;
    if (field >= 0) begin
      param_channel = 3'(channel);
      param_field = 2'(field);
      param_wdata = 16'(value);
      param_write = 1'b1;
    end
    @(posedge clk);
    #0.1;
    update_valid = 1'b0;
    param_write = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;

    case (field)
      0: delay[channel] = value & 65535;
      1: gain[channel] = longint'($signed(16'(value)));
      2: offset[channel] = longint'($signed(16'(value)));
      3: trim[channel] = value & 63;
      default: ;
    endcase
    if (!freeze[channel]) begin
      moved = limit16(delay[channel] + rnd(skew, shift_skew));
      gain[channel] = sat16(gain[channel] - rnd(gain_sum, shift_gain));
      offset[channel] = sat16(offset[channel] + rnd(offset_sum, shift_offset));
      if (moved >> 8 > trim_hi) begin
        if (trim[channel] > 0) begin
          trim[channel]--;
          moved = limit16(moved - 256 * trim_back);
        end else begin
          limit[channel] = 1'b1;
        end
      end else if (moved >> 8 < trim_lo) begin
        if (trim[channel] < 63) begin
          trim[channel]++;
          moved = limit16(moved + 256 * trim_back);
        end else begin
          limit[channel] = 1'b1;
        end
      end
      delay[channel] = moved;
    end
    cases++;
    check_channel(channel, what);
    if (trim_limit != limit) begin
      errors++;
      if (errors <= 20)
        $error("%s: trim_limit %b, expected %b", what, trim_limit, limit);
    end
  endtask

  task automatic preset(int channel, longint new_delay, longint new_gain, longint new_offset, longint new_trim);
    write_field(channel, 0, new_delay);
    write_field(channel, 1, new_gain);
    write_field(channel, 2, new_offset);
    write_field(channel, 3, new_trim);
    delay[channel] = new_delay;
    gain[channel] = new_gain;
    offset[channel] = new_offset;
    trim[channel] = new_trim;
    trim_limit_clear = 8'hFF;
    @(posedge clk);
    #0.1;
    trim_limit_clear = 8'h00;
    limit = '0;
  endtask

  // the registers after an update against the values that the trim sequencer gives, read from the
  // specification case by case and not from the model's formula
  task automatic want(int channel, longint want_delay, longint want_trim, bit want_limit, string what);
    if (delay[channel] != want_delay || trim[channel] != want_trim || limit[channel] != want_limit) begin
      errors++;
      if (errors <= 20)
        $error("%s: model gives DELAY %0d TRIM %0d limit %b, the trim sequencer %0d, %0d and %b", what,
               delay[channel], trim[channel], limit[channel], want_delay, want_trim, want_limit);
    end
  endtask

  // steps down from the integer parts back - 1, back and back + 1, and from hi + 1, with no skew step:
  // DELAY becomes 0, its fraction, and 256 plus its fraction, or 0 below back; TRIM 0 takes no step
  task automatic step_down_parts();
    int back;
    int part;
    int fractions [3] = '{0, 77, 255};
    int trims [4] = '{32, 1, 63, 0};
    int parts [4];
    back = trim_back;
    parts = '{back - 1, back, back + 1, trim_hi + 1};
    foreach (parts[p]) begin
      part = parts[p];
      if (part > 255 || (p == 3 && part >= back - 1))
        continue;
      foreach (fractions[f])
        foreach (trims[t]) begin
          string what;
          longint want_delay;
          int channel;
          channel = (p + f + t) % 8;
          what = $sformatf("lo %0d hi %0d back %0d, DELAY %0d.%0d TRIM %0d", trim_lo, trim_hi, back, part,
                           fractions[f], trims[t]);
          if (trims[t] == 0)
            want_delay = part * 256 + fractions[f];
          else if (part < back)
            want_delay = 0;
          else
            want_delay = (part - back) * 256 + fractions[f];
          preset(channel, part * 256 + fractions[f], 0, 0, trims[t]);
          update(channel, 0, 0, 0, 19, 16, 12, what);
          want(channel, want_delay, trims[t] == 0 ? 0 : trims[t] - 1, trims[t] == 0, what);
        end
    end
  endtask

  // lo, hi and back: the finding's range, back at exactly hi + 2, back 255 at hi + 2 and above hi 0
  int back_ranges [4][3] = '{'{0, 100, 200}, '{0, 100, 102}, '{0, 253, 255}, '{0, 0, 255}};

  // register presets: both limits and their neighbours, mid-range, and codes at the trim range's edges
  longint delays [7] = '{0, 1, 65535, 65534, 32768, 49405, 16384};
  longint signed_limits [7] = '{-32768, -32767, 32767, 32766, 0, -1, 1};
  longint trims [5] = '{32, 0, 63, 1, 62};

  initial begin
    int channel;
    back_above_hi = $test$plusargs("back_above_hi");
    for (int c = 0; c < 8; c++) begin
      delay[c] = 32768;
      gain[c] = 0;
      offset[c] = 0;
      trim[c] = 32;
    end
    limit = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;

    // every step exponent against every shape, each field on another exponent, registers at their limits
    for (int mu = 0; mu < 32; mu++) begin
      for (int index = 0; index < 24; index++) begin
        int number;
        number = 24 * mu + index;
        channel = number % 8;
        mu_skew = 5'(mu);
        mu_gain = 5'(mu + 11);
        mu_offset = 5'(mu + 22);
        freeze = number % 5 == 4 ? 8'(1 << channel) | 8'h81 : 8'h00;
        repeat (2) @(posedge clk);
        #0.1;
        preset(channel, delays[number % 7], signed_limits[number % 7], signed_limits[(number + 3) % 7],
               trims[number % 5]);
        update(channel, shape(index, mu_skew), shape(index, mu_gain), shape((index + 5) % 24, mu_offset),
               mu_skew, mu_gain, mu_offset, $sformatf("mu %0d shape %0d", mu, index));
      end
    end

    // the trim decision where the rounded and the floor step differ by one code
    freeze = '0;
    mu_skew = 5'd19;
    mu_gain = 5'd16;
    mu_offset = 5'd12;
    repeat (2) @(posedge clk);
    #0.1;
    preset(3, 192 * 256 + 253, 0, 0, 32);
    update(3, 5 * (64'sd1 <<< 18), 0, 0, 19, 16, 12, "2.5 codes up to hi");
    preset(4, 64 * 256 + 1, 0, 0, 32);
    update(4, -5 * (64'sd1 <<< 17), 0, 0, 19, 16, 12, "1.25 codes down to lo");
    preset(5, 64 * 256, 0, 0, 32);
    update(5, -1, 0, 0, 19, 16, 12, "one count below zero at lo");

    // ties at the register limits and one code inside them, with no trim
    trim_lo = 8'd0;
    trim_hi = 8'd255;
    repeat (2) @(posedge clk);
    #0.1;
    preset(1, 65535, -32767, 32766, 32);
    update(1, 64'sd1 <<< 18, 64'sd1 <<< 15, 64'sd1 <<< 11, 19, 16, 12, "half a step up at the upper limits");
    preset(1, 1, -32768, 32767, 32);
    update(1, -1, 64'sd1 <<< 15, 64'sd1 <<< 11, 19, 16, 12, "one count below zero at DELAY 1");
    preset(1, 0, 32767, -32768, 32);
    update(1, -(64'sd1 <<< 18), -(64'sd1 <<< 15), -(64'sd1 <<< 11), 19, 16, 12, "half a step down at the lower limits");
    trim_lo = 8'd64;
    trim_hi = 8'd192;

    // trim steps with back at least hi + 2 (+back_above_hi), where a step down can pass DELAY 0
    if (back_above_hi) begin
      freeze = '0;
      mu_skew = 5'd19;
      mu_gain = 5'd16;
      mu_offset = 5'd12;
      foreach (back_ranges[r]) begin
        trim_lo = 8'(back_ranges[r][0]);
        trim_hi = 8'(back_ranges[r][1]);
        trim_back = 8'(back_ranges[r][2]);
        repeat (2) @(posedge clk);
        #0.1;
        step_down_parts();
      end

      // the finding's own registers
      trim_lo = 8'd0;
      trim_hi = 8'd100;
      trim_back = 8'd200;
      repeat (2) @(posedge clk);
      #0.1;
      preset(2, 150 * 256 + 77, 0, 0, 32);
      update(2, 0, 0, 0, 19, 16, 12, "back 200 above hi 100");
      want(2, 0, 31, 1'b0, "back 200 above hi 100");
      preset(3, 200 * 256 + 10, 0, 0, 32);
      update(3, -20 * (64'sd1 <<< 19), 0, 0, 19, 16, 12, "skew step from back to back - 1");
      want(3, 0, 31, 1'b0, "skew step from back to back - 1");

      // DELAY written in the update's cycle: the step starts from the written code. The register block holds
      // a parameter write while an update is in flight, because a write at the add or trim edge, to any channel
      // and field, would also load its data into the fields of the channel being updated.
      for (int part = 199; part <= 201; part++) begin
        string what;
        what = $sformatf("DELAY %0d.77 written at the update", part);
        preset(4, 128 * 256, 0, 0, 32);
        update(4, 0, 0, 0, 19, 16, 12, what, 0, part * 256 + 77);
        want(4, part == 199 ? 0 : (part - 200) * 256 + 77, 31, 1'b0, what);
      end
      preset(4, 199 * 256 + 77, 0, 0, 32);
      update(4, 0, 0, 0, 19, 16, 12, "DELAY 48.0 written at the update", 0, 48 * 256);
      want(4, 48 * 256, 32, 1'b0, "DELAY 48.0 written at the update");

      // TRIM written in the update's cycle: the limit and both step sizes follow the written code
      preset(5, 199 * 256 + 77, 0, 0, 32);
      update(5, 0, 0, 0, 19, 16, 12, "TRIM 0 written at the update", 3, 0);
      want(5, 199 * 256 + 77, 0, 1'b1, "TRIM 0 written at the update");
      preset(5, 199 * 256 + 77, 0, 0, 32);
      update(5, 0, 0, 0, 19, 16, 12, "TRIM 1 written at the update", 3, 1);
      want(5, 0, 0, 1'b0, "TRIM 1 written at the update");
      preset(5, 201 * 256 + 77, 0, 0, 0);
      update(5, 0, 0, 0, 19, 16, 12, "TRIM 63 written at the update", 3, 63);
      want(5, 256 + 77, 62, 1'b0, "TRIM 63 written at the update");

      // TRIM 63 below lo takes no step; from 62 a step up with back 255 stops at 65535
      trim_lo = 8'd150;
      trim_hi = 8'd200;
      trim_back = 8'd255;
      repeat (2) @(posedge clk);
      #0.1;
      preset(6, 149 * 256 + 77, 0, 0, 63);
      update(6, 0, 0, 0, 19, 16, 12, "TRIM 63 below lo");
      want(6, 149 * 256 + 77, 63, 1'b1, "TRIM 63 below lo");
      preset(6, 149 * 256 + 77, 0, 0, 62);
      update(6, 0, 0, 0, 19, 16, 12, "TRIM 62 below lo, back 255");
      want(6, 65535, 63, 1'b0, "TRIM 62 below lo, back 255");

      trim_lo = 8'd64;
      trim_hi = 8'd192;
      trim_back = 8'd32;
    end

    // random sums, exponents, registers and trim ranges
    for (int number = 0; number < 2000; number++) begin
      channel = $urandom_range(7);
      mu_skew = 5'($urandom);
      mu_gain = 5'($urandom);
      mu_offset = 5'($urandom);
      freeze = $urandom_range(9) == 0 ? 8'($urandom) : 8'h00;
      trim_lo = 8'($urandom);
      trim_hi = 8'($urandom_range(255, trim_lo));
      trim_back = back_above_hi ? 8'($urandom) : 8'($urandom_range(trim_hi + 1 > 255 ? 255 : trim_hi + 1));
      repeat (2) @(posedge clk);
      #0.1;
      preset(channel, $urandom_range(65535), longint'($signed(16'($urandom))), longint'($signed(16'($urandom))),
             $urandom_range(63));
      update(channel, longint'($signed($urandom)) >>> $urandom_range(31), longint'($signed($urandom)) >>> $urandom_range(31),
             longint'($signed($urandom)) >>> $urandom_range(31), mu_skew, mu_gain, mu_offset,
             $sformatf("random %0d", number));
    end
    for (int c = 0; c < 8; c++)
      check_channel(c, "all channels at the end");

    // the exponents of a visit end hold until its update, whatever STEP does meanwhile
    trim_lo = 8'd0;
    trim_hi = 8'd255;
    freeze = '0;
    mu_skew = 5'd2;
    mu_gain = 5'd2;
    mu_offset = 5'd2;
    repeat (2) @(posedge clk);
    #0.1;
    preset(6, 32768, 0, 0, 32);
    word_valid = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    word_valid = 1'b0;
    mu_skew = 5'd3;
    mu_gain = 5'd3;
    mu_offset = 5'd3;
    repeat (3) @(posedge clk);
    #0.1;
    update(6, 6, -6, 10, 2, 2, 2, "STEP written between the visit end and its update");
    update(6, 6, -6, 10, 3, 3, 3, "the next update, with the new STEP");

    if (errors == 0) begin
      $display("LMS-STEP PASS (%0d updates)", cases);
    end else begin
      $fatal(1, "LMS-STEP FAIL (%0d mismatches in %0d updates)", errors, cases);
    end
    $finish;
  end

endmodule
