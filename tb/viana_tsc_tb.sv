module viana_tsc_tb;

  import tsc_bench_pkg::*;

  localparam int RING = 64;
  localparam int CAND = 4096;
  localparam int STIM_MAX = 65536;
  localparam int EXPECT_MAX = 16640;
  localparam int VISIT_MAX = 4096;
  localparam int DAC_PERIOD = 512;

  // stimulus sources
  localparam int SRC_IDLE = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_EXTREME = 2;
  localparam int SRC_CASE = 3;
  localparam int SRC_MULTITONE = 4;
  localparam int SRC_RAMP = 5;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic [95:0] adc_sample_i = '0;
  logic [11:0] adc_ref_i = '0;
  logic adc_valid_i = 1'b0;
  wire [2:0] adc_ref_sel_o;
  wire [47:0] adc_trim_o;
  wire [111:0] dsp_sample_o;
  wire dsp_valid_o;

  logic [31:0] cfg_in_data_i = '0;
  logic cfg_in_valid_i = 1'b0;
  logic cfg_in_last_i = 1'b0;
  wire cfg_in_ready_o;
  wire [31:0] cfg_out_data_o;
  wire cfg_out_valid_o;
  wire cfg_out_last_o;
  logic cfg_out_ready_i = 1'b1;

  logic [255:0] dac_in_data_i = '0;
  logic dac_in_valid_i = 1'b0;
  wire [255:0] dac_out_data_o;
  wire dac_out_valid_o;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // BENCH_TAPS is set only by the bench runs at other tap counts; sign-off's runs keep the design's TAPS
`ifdef BENCH_TAPS
  viana_tsc #(.TAPS(`BENCH_TAPS)) dut (
`else
  viana_tsc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .adc_sample_i(adc_sample_i),
    .adc_ref_i(adc_ref_i),
    .adc_valid_i(adc_valid_i),
    .adc_ref_sel_o(adc_ref_sel_o),
    .adc_trim_o(adc_trim_o),
    .dsp_sample_o(dsp_sample_o),
    .dsp_valid_o(dsp_valid_o),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_in_data_i(cfg_in_data_i),
    .cfg_in_valid_i(cfg_in_valid_i),
    .cfg_in_last_i(cfg_in_last_i),
    .cfg_in_ready_o(cfg_in_ready_o),
    .cfg_out_data_o(cfg_out_data_o),
    .cfg_out_valid_o(cfg_out_valid_o),
    .cfg_out_last_o(cfg_out_last_o),
    .cfg_out_ready_i(cfg_out_ready_i),
    .dac_in_data_i(dac_in_data_i),
    .dac_in_valid_i(dac_in_valid_i),
    .dac_out_data_o(dac_out_data_o),
    .dac_out_valid_o(dac_out_valid_o),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  string block_name = "";
  longint edges = 0;
  int errors = 0;
  bit finished = 1'b0;

  // design constants, set from ID
  int taps = 5;
  int half_taps = 2;
  int latency = 8;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (block_name != "")
      message = {block_name, ": ", message};
    $display("ERROR at %0.1f ns, clk edge %0d: %s", $realtime, edges, message);
    if (errors >= 12)
      finish_bench();
  endfunction

  // clocks
  real period_ns = 1.0;
  event engine_start;
  event engine_done;
  int high_count = 0;
  int low_count = 0;
  int ring_high [RING];
  int ring_low [RING];

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (rst_n !== 1'b1) begin
        high_count = 0;
        if (low_count < 1000000000)
          low_count++;
      end
      else begin
        low_count = 0;
        if (high_count < 1000000000)
          high_count++;
      end
      edges++;
      ring_high[int'(edges % RING)] = high_count;
      ring_low[int'(edges % RING)] = low_count;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      -> engine_start;
    end
  end

  // The checks and the drive of each cycle run in a process without delays,
  // which the simulator compiles optimized, unlike a long one with delays.
  // Tests wait for engine_done, so that they see the cycle's results.
  always @(engine_start) begin
    core_engine();
    -> engine_done;
  end

  // The config clock's rising edge keeps a fixed phase unrelated to clk. Its
  // monitor runs in the edge's own time step and its falling edge comes with
  // one of clk, because each extra time step costs the simulator about as
  // much as a clock edge. The clock stops while the long convergence case
  // runs with the config interface idle, which the core must not notice.
  bit config_clock_pause = 1'b0;

  initial begin : clock_config
    #1.37;
    forever begin
      if (config_clock_pause && case_active) begin
        wait (!case_active);
        #(4.0 * ($floor(($realtime - 1.37) / 4.0) + 1.0) + 1.37 - $realtime);
      end
      #2.0;
      cfg_monitor();
      cfg_clk = 1'b1;
      #1.63;
      cfg_clk = 1'b0;
      cfg_ready_drive();
      #0.37;
    end
  end

  int watchdog_us = 400;

  task automatic wait_cycles(int count);
    repeat (count) @(engine_done);
  endtask

  task automatic wait_config_cycles(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // stimulus and sample ring
  int adc_source = SRC_IDLE;
  int adc_gap_percent = 0;
  int dac_gap_percent = 0;
  bit extreme_phase = 1'b0;

  int ring_x [RING][8];
  bit ring_valid [RING];
  int ring_ref [RING];
  bit ring_dac_valid [RING];
  logic [255:0] ring_dac_data [RING];

  logic [255:0] dac_table [DAC_PERIOD];
  int dac_index = 0;
  logic [255:0] dac_expect = '0;
  bit dac_expect_known = 1'b0;

  int adc_tone_bins [4] = '{23, 61, 97, 151};
  real adc_tone_phase [4] = '{0.3, 1.9, 4.1, 2.7};

  initial begin : tables
    for (int i = 0; i < RING; i++) begin
      ring_high[i] = 0;
      ring_low[i] = 0;
      ring_valid[i] = 1'b0;
      ring_ref[i] = 0;
      ring_dac_valid[i] = 1'b0;
      ring_dac_data[i] = '0;
      for (int k = 0; k < 8; k++)
        ring_x[i][k] = 0;
    end
    dac_make_table();
  end

  // band-limited multitone about 12 dB below full scale, periodic in the table
  task automatic dac_make_table();
    int tone_bins [5] = '{37, 211, 389, 733, 1201};
    real phases [5] = '{0.7, 2.3, 4.4, 1.1, 5.6};
    real amplitude;
    real value;
    real pi;
    int sample;
    pi = 3.14159265358979;
    amplitude = 8192.0 / 5.0;
    for (int n = 0; n < DAC_PERIOD; n++) begin
      for (int i = 0; i < 16; i++) begin
        value = 0.0;
        for (int t = 0; t < 5; t++)
          value += amplitude * $cos(2.0 * pi * tone_bins[t] * (16 * n + i) / (16.0 * DAC_PERIOD) + phases[t]);
        sample = int'(value);
        dac_table[n][16*i +: 16] = sample[15:0];
      end
    end
  endtask

  function automatic int adc_multitone(longint index);
    real value;
    real pi;
    pi = 3.14159265358979;
    value = 0.0;
    for (int t = 0; t < 4; t++)
      value += 250.0 * $cos(2.0 * pi * adc_tone_bins[t] * (index % 8192) / 8192.0 + adc_tone_phase[t]);
    return int'(value);
  endfunction

  // case data
  logic [195:0] stim_mem [STIM_MAX];
  logic [163:0] expect_mem [EXPECT_MAX];
  bit case_active = 1'b0;
  bit case_start = 1'b0;
  longint case_edge0 = 0;
  int case_cycles = 0;
  int case_period = 1;
  int case_lines = 0;
  bit case_compare = 1'b0;
  bit case_done = 1'b0;
  int case_visit_channel [VISIT_MAX];
  longint case_visit_first [VISIT_MAX];
  longint case_visit_last [VISIT_MAX];
  int case_visits = 0;
  int case_visit_index = 0;
  longint case_first_valid_in = -1;
  longint case_first_valid_out = -1;
  longint case_last_valid_out = -1;
  longint case_valid_out_words = 0;
  int case_mismatches = 0;

  // sample-path parameters seen by the bench, index 0 current, 1 pending and
  // 2 a write queued behind an estimator update whose word is known
  int param_taps [3][8][7];
  int param_offset [3][8];
  int param_trim [3][8];
  bit param_half [3];
  bit param_stop [3];
  bit pending = 1'b0;
  bit pending_exact = 1'b0;
  bit queued = 1'b0;
  longint queued_base = 0;
  longint queued_ceiling = -1;
  longint candidate_base = 0;
  bit candidate [CAND];
  // every live candidate lies between these indices
  int candidate_low = 0;
  int candidate_high = CAND - 1;
  int trim_latency = 0;
  bit check_formula = 1'b0;
  bit check_ref_zero = 1'b0;
  bit expect_half = 1'b0;
  longint pending_timeout_edge = 0;

  task automatic params_reset(int index);
    for (int k = 0; k < 8; k++) begin
      for (int f = 0; f < 7; f++)
        param_taps[index][k][f] = (f == 3) ? UNITY : 0;
      param_offset[index][k] = 0;
      param_trim[index][k] = RESET_TRIM;
    end
    param_half[index] = 1'b0;
    param_stop[index] = 1'b0;
  endtask

  task automatic params_copy(int from, int to);
    for (int k = 0; k < 8; k++) begin
      for (int f = 0; f < 7; f++)
        param_taps[to][k][f] = param_taps[from][k][f];
      param_offset[to][k] = param_offset[from][k];
      param_trim[to][k] = param_trim[from][k];
    end
    param_half[to] = param_half[from];
    param_stop[to] = param_stop[from];
  endtask

  task automatic params_copy_current_to_new();
    params_copy(0, 1);
  endtask

  // the queued write becomes the pending change once the one before it applied
  task automatic params_commit();
    params_copy(1, 0);
    pending = 1'b0;
    pending_exact = 1'b0;
    if (queued) begin
      params_copy(2, 1);
      candidate_base = queued_base;
      for (int i = 0; i < CAND; i++)
        candidate[i] = (queued_ceiling < 0) || (queued_base + i <= queued_ceiling);
      candidate_low = 0;
      candidate_high = CAND - 1;
      pending_timeout_edge = queued_base + CAND - 64;
      queued = 1'b0;
      pending = 1'b1;
    end
  endtask

  // scaled taps of one channel in a parameter set; an entry that the bench never
  // wrote fails, unless the lane is stopped in that set's mode
  task automatic params_load_taps(int index, int channel, int delay, int gain);
    int entry;
    entry = entry_index(delay, param_half[index]);
    if (!coef_known[entry]) begin
      if (!(param_half[index] && channel[0]))
        fail($sformatf("bench: entry %0d of channel %0d not loaded before use", entry, channel));
      for (int f = 0; f < 7; f++)
        param_taps[index][channel][f] = (f == 3) ? UNITY : 0;
      return;
    end
    for (int f = 0; f < 7; f++)
      param_taps[index][channel][f] = scale_tap(entry_field(coef_shadow[entry], f), gain);
  endtask

  // offset-corrected sample of word w, channel k, under parameter set index
  function automatic longint corrected_input(longint w, int k, int index);
    int slot;
    slot = int'(w % RING);
    if (w < 1)
      return 0;
    if (ring_high[slot] < 3 || !ring_valid[slot] || param_stop[index])
      return 0;
    if (param_half[index] && k[0])
      return 0;
    return 4 * longint'(ring_x[slot][k]) - rnd(longint'(param_offset[index][k]), 5);
  endfunction

  // expected output word e, with the pending change taking effect on word switch_word
  function automatic logic [111:0] expected_word(longint e, longint switch_word);
    logic [111:0] word;
    int index_e;
    int index_w;
    int step;
    int position;
    longint w;
    int channel;
    longint sum;
    longint y;
    index_e = (pending && e >= switch_word) ? 1 : 0;
    step = param_half[index_e] ? 2 : 1;
    word = '0;
    for (int k = 0; k < 8; k++) begin
      if (param_half[index_e] && k[0])
        continue;
      sum = 0;
      for (int j = 0; j < taps; j++) begin
        position = k + step * (j - half_taps);
        w = e;
        channel = position;
        if (position < 0) begin
          w = e - 1;
          channel = position + 8;
        end
        else if (position >= 8) begin
          w = e + 1;
          channel = position - 8;
        end
        index_w = (pending && w >= switch_word) ? 1 : 0;
        sum += longint'(param_taps[index_e][k][3 - half_taps + j]) * corrected_input(w, channel, index_w);
      end
      y = sat(rnd(sum, 16), 14);
      word[14*k +: 14] = y[13:0];
    end
    return word;
  endfunction

  // a captured valid word counts unless MODE.adc_stop applies to it
  function automatic bit expected_valid(longint e, longint switch_word, bit reaches_output);
    int index_e;
    index_e = (pending && e >= switch_word) ? 1 : 0;
    return reaches_output && ring_valid[int'(e % RING)] && !param_stop[index_e];
  endfunction

  function automatic string lanes_text(logic [111:0] word);
    string text;
    text = "";
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" %0d", signed_field(longint'(word[14*k +: 14]), 14))};
    return text;
  endfunction

  function automatic string trims_text(logic [47:0] word);
    string text;
    text = "";
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" %0d", word[6*k +: 6])};
    return text;
  endfunction

  // visit sequence and correlator model, for runs with every channel frozen
  bit sequence_on = 1'b0;
  bit sequence_armed = 1'b0;
  bit sequence_half = 1'b0;
  int sequence_channel = 0;
  int sequence_position = 0;
  int sequence_settle = 16;
  int sequence_log2 = 8;
  int sequence_duty = 0;
  int ref_sel_before = 0;
  longint visits_expected = 0;
  longint correlator_skew = 0;
  longint correlator_gain = 0;
  longint correlator_offset = 0;
  logic [63:0] hist_model [4][256];
  bit hist_written [4][256];
  longint rsum_model [8][3];
  int visit_count [8];
  bit window_full_model [8];
  int word_tag [RING];
  bit word_tag_last [RING];
  logic [111:0] output_ring [RING];
  bit output_ring_valid [RING];
  int ref_sel_ring [RING];
  longint slot_start_word = -1;
  int slot_start_channel = -1;

  // estimator model for channels that are not frozen, in runs that follow it;
  // freeze_model changes when a write's response arrives, and each word keeps
  // the bits that held when it was tagged
  bit lms_model_on = 1'b0;
  logic [7:0] freeze_model = 8'hFF;
  logic [7:0] word_freeze [RING];
  int step_skew = 19;
  int step_gain = 16;
  int step_offset = 12;
  int trim_low = 64;
  int trim_high = 192;
  int trim_back = 32;

  task automatic core_engine();
    longint s;
    longint e;
    int slot;
    logic [111:0] observed;
    logic [111:0] want;
    logic [111:0] class_word [4];
    bit class_alive [4];
    bit class_match [4];
    bit class_valid [4];
    longint class_switch [4];
    bit reaches;
    bit any;
    bit want_valid;
    longint last_alive;
    int first_alive;
    bit early;
    longint from;
    longint to;
    int line;
    logic [163:0] line_value;

    s = edges + 1;
    if (finished)
      return;

    // through bus: stage two shows the input of two edges ago
    if (s >= 3) begin
      slot = int'((s - 2) % RING);
      if (ring_dac_valid[slot]) begin
        dac_expect = ring_dac_data[slot];
        dac_expect_known = 1'b1;
      end
      if (dac_out_valid_o !== ring_dac_valid[slot])
        fail($sformatf("cycle %0d: dac_out_valid_o %b, expected %b", s, dac_out_valid_o, ring_dac_valid[slot]));
      if (dac_expect_known && dac_out_data_o !== dac_expect)
        fail($sformatf("cycle %0d: dac_out_data_o %h, expected %h", s, dac_out_data_o, dac_expect));
    end

    // outputs that hold in every cycle once reset has acted
    if (s >= 4) begin
      if ($isunknown(dsp_valid_o) || $isunknown(dsp_sample_o))
        fail($sformatf("cycle %0d: dsp outputs unknown", s));
      else if (!dsp_valid_o && dsp_sample_o != '0)
        fail($sformatf("cycle %0d: dsp_sample_o not zero while dsp_valid_o is low:%s", s, lanes_text(dsp_sample_o)));
      if ($isunknown(adc_trim_o) || $isunknown(adc_ref_sel_o))
        fail($sformatf("cycle %0d: adc_trim_o or adc_ref_sel_o unknown", s));
      // the synchronizer sees rst_n low at the second edge, and the core's
      // registers hold their reset values from the third on
      if (ring_low[int'((s - 1) % RING)] >= 3) begin
        if (adc_trim_o !== {8{6'd32}} || adc_ref_sel_o !== 3'd0 || dsp_valid_o !== 1'b0)
          fail($sformatf("cycle %0d: core in reset but trims%s, ref_sel %0d, dsp_valid_o %b", s,
            trims_text(adc_trim_o), adc_ref_sel_o, dsp_valid_o));
      end
      if (expect_half) begin
        for (int k = 1; k < 8; k += 2)
          if (dsp_sample_o[14*k +: 14] !== 14'd0)
            fail($sformatf("cycle %0d: half rate, odd lane %0d output %0d", s, k, signed_field(longint'(dsp_sample_o[14*k +: 14]), 14)));
      end
      if (check_ref_zero && adc_ref_sel_o !== 3'd0)
        fail($sformatf("cycle %0d: adc_ref_sel_o %0d with estimation never run", s, adc_ref_sel_o));
    end

    // parameters follow every core reset
    if (ring_high[int'((s - 1) % RING)] == 0) begin
      params_reset(0);
      pending = 1'b0;
      pending_exact = 1'b0;
      queued = 1'b0;
      trim_latency = 0;
    end

    // sample path against the formulas; the outputs after the first two edges
    // with rst_n low are not checked, because the core is not in reset yet
    e = s - latency;
    if (check_formula && s >= 4 && e >= 2 && !(ring_low[int'((s - 1) % RING)] inside {1, 2})) begin
      reaches = (ring_high[int'((s - 1) % RING)] >= latency + 2);
      observed = dsp_sample_o;
      if (!pending) begin
        want_valid = expected_valid(e, 64'sh7fff_ffff_ffff_ffff, reaches);
        want = want_valid ? expected_word(e, 64'sh7fff_ffff_ffff_ffff) : '0;
        if (dsp_valid_o !== want_valid || observed !== want)
          fail($sformatf("cycle %0d word %0d: dsp_valid_o %b lanes%s, expected valid %b lanes%s", s, e,
            dsp_valid_o, lanes_text(observed), want_valid, lanes_text(want)));
      end
      else begin
        class_switch[0] = e - 1;
        class_switch[1] = e;
        class_switch[2] = e + 1;
        class_switch[3] = e + 2;
        for (int c = 0; c < 4; c++)
          class_alive[c] = 1'b0;
        // while the earliest candidate lies two words ahead, only the last class is alive
        early = candidate[candidate_low] && candidate_base + candidate_low >= e + 2;
        if (early)
          class_alive[3] = 1'b1;
        else begin
          for (int i = candidate_low; i <= candidate_high; i++) begin
            if (!candidate[i])
              continue;
            if (candidate_base + i <= e - 1)
              class_alive[0] = 1'b1;
            else if (candidate_base + i == e)
              class_alive[1] = 1'b1;
            else if (candidate_base + i == e + 1)
              class_alive[2] = 1'b1;
            else
              class_alive[3] = 1'b1;
          end
        end
        any = 1'b0;
        for (int c = 0; c < 4; c++) begin
          class_match[c] = 1'b0;
          if (class_alive[c]) begin
            class_valid[c] = expected_valid(e, class_switch[c], reaches);
            class_word[c] = class_valid[c] ? expected_word(e, class_switch[c]) : '0;
            class_match[c] = (dsp_valid_o === class_valid[c]) && (observed === class_word[c]);
            any |= class_match[c];
          end
        end
        if (!any) begin
          fail($sformatf("cycle %0d word %0d: dsp_valid_o %b lanes%s, expected old valid %b lanes%s or new valid %b lanes%s (change pending from word %0d)",
            s, e, dsp_valid_o, lanes_text(observed), expected_valid(e, e + 2, reaches), lanes_text(expected_word(e, e + 2)),
            expected_valid(e, e - 1, reaches), lanes_text(expected_word(e, e - 1)), candidate_base));
          params_commit();
        end
        else if (!early) begin
          last_alive = -1;
          first_alive = -1;
          for (int i = candidate_low; i <= candidate_high; i++) begin
            if (!candidate[i])
              continue;
            if (candidate_base + i <= e - 1)
              candidate[i] = class_match[0];
            else if (candidate_base + i == e)
              candidate[i] = class_match[1];
            else if (candidate_base + i == e + 1)
              candidate[i] = class_match[2];
            else
              candidate[i] = class_match[3];
            if (candidate[i]) begin
              if (first_alive < 0)
                first_alive = i;
              last_alive = candidate_base + i;
            end
          end
          if (first_alive >= 0) begin
            candidate_low = first_alive;
            candidate_high = int'(last_alive - candidate_base);
          end
          if (last_alive < 0) begin
            fail($sformatf("cycle %0d: no switch word left for the pending change", s));
            params_commit();
          end
          else if (last_alive <= e - 1)
            params_commit();
        end
      end
    end

    // trims against the current or pending parameters
    if (check_formula && s >= 4 && ring_high[int'((s - 1) % RING)] > 0) begin
      for (int k = 0; k < 8; k++) begin
        if (pending && param_trim[1][k] != param_trim[0][k]) begin
          if (adc_trim_o[6*k +: 6] == param_trim[1][k][5:0]) begin
            from = s + trim_latency + 1 - candidate_base;
            for (longint i = (from > candidate_low) ? from : candidate_low; i <= candidate_high; i++)
              candidate[int'(i)] = 1'b0;
          end
          else if (adc_trim_o[6*k +: 6] == param_trim[0][k][5:0]) begin
            to = s + trim_latency - candidate_base;
            for (longint i = candidate_low; i <= candidate_high && i <= to; i++)
              candidate[int'(i)] = 1'b0;
          end
          else
            fail($sformatf("cycle %0d: trim %0d is %0d, expected %0d or %0d", s, k, adc_trim_o[6*k +: 6], param_trim[0][k], param_trim[1][k]));
        end
        else if (adc_trim_o[6*k +: 6] !== param_trim[0][k][5:0])
          fail($sformatf("cycle %0d: trim %0d is %0d, expected %0d", s, k, adc_trim_o[6*k +: 6], param_trim[0][k]));
      end
    end

    if (pending && s > pending_timeout_edge) begin
      fail($sformatf("cycle %0d: pending change from word %0d never resolved%s", s, candidate_base,
        (outstanding > 0) ? ", its request still unanswered" : ""));
      params_commit();
    end

    // model case: every line of the expected file
    if (case_compare && case_active) begin
      line = int'(s - case_edge0);
      if (line >= 0 && line < case_lines) begin
        line_value = expect_mem[line];
        if (dsp_valid_o !== line_value[160] || adc_trim_o !== line_value[159:112] || dsp_sample_o !== line_value[111:0]) begin
          case_mismatches++;
          fail($sformatf("%s cycle %0d: dsp_valid_o %b trims%s lanes%s, expected valid %b trims%s lanes%s",
            test_name, line, dsp_valid_o, trims_text(adc_trim_o), lanes_text(dsp_sample_o),
            line_value[160], trims_text(line_value[159:112]), lanes_text(line_value[111:0])));
        end
      end
    end
    if (case_active) begin
      line = int'(s - case_edge0);
      if (line >= 0 && line < case_lines && dsp_valid_o === 1'b1) begin
        if (case_first_valid_out < 0)
          case_first_valid_out = line;
        case_last_valid_out = line;
        case_valid_out_words++;
      end
      while (case_visit_index < case_visits && case_visit_last[case_visit_index] < line)
        case_visit_index++;
      for (int v = case_visit_index; v < case_visits && case_visit_first[v] <= line; v++) begin
        if (line <= case_visit_last[v] && adc_ref_sel_o !== case_visit_channel[v][2:0])
          fail($sformatf("%s cycle %0d: adc_ref_sel_o %0d during the visit of channel %0d (words %0d to %0d)",
            test_name, line, adc_ref_sel_o, case_visit_channel[v], case_visit_first[v], case_visit_last[v]));
      end
      if (line >= case_lines)
        case_done = 1'b1;
    end

    offset_engine(s);
    walk_engine(s);

    // output words for the correlator model
    slot = int'(s % RING);
    output_ring[slot] = dsp_sample_o;
    output_ring_valid[slot] = (dsp_valid_o === 1'b1);
    sequence_engine(s);

    // drive the word that edge s captures
    drive_inputs(s);
  endtask

  // pass-through lanes against y = sat(4x - rnd(offset, 5), 14), from the ports alone
  bit offset_check_on = 1'b0;
  longint offset_words = 0;
  longint offset_saturated = 0;

  task automatic offset_engine(longint s);
    longint e;
    longint want;
    longint exact;
    int slot;
    int got;
    e = s - latency;
    if (!offset_check_on || pending || e < 2)
      return;
    if (ring_high[int'((s - 1) % RING)] < latency + 2)
      return;
    slot = int'(e % RING);
    if (!ring_valid[slot] || dsp_valid_o !== 1'b1)
      return;
    offset_words++;
    for (int k = 0; k < 8; k++) begin
      exact = 4 * longint'(ring_x[slot][k]) - rnd(longint'(param_offset[0][k]), 5);
      want = sat(exact, 14);
      if (want != exact)
        offset_saturated++;
      got = int'(signed_field(longint'(dsp_sample_o[14*k +: 14]), 14));
      if (got != want)
        fail($sformatf("cycle %0d word %0d: lane %0d gives %0d for x = %0d and OFFSET %0d, expected %0d", s, e, k, got,
          ring_x[slot][k], param_offset[0][k], want));
    end
  endtask

  // adc_ref_sel_o after a restart of the visit sequence, from the ports alone
  bit walk_on = 1'b0;
  bit walk_half = 1'b0;
  int walk_slot = 0;
  int walk_expect = 0;
  int walk_last = 0;
  int walk_count = 0;
  int walk_changes = 0;
  longint walk_first_edge = -1;

  task automatic walk_arm(bit half, int slot_length, int first);
    walk_half = half;
    walk_slot = slot_length;
    walk_expect = first;
    walk_last = $isunknown(adc_ref_sel_o) ? 0 : int'(adc_ref_sel_o);
    walk_count = 0;
    walk_changes = 0;
    walk_first_edge = -1;
    walk_on = 1'b1;
  endtask

  // The slot's first word may still show the previous channel, hence one word
  // of slack. A MODE write that changes half_rate stops the sequence when the
  // core starts it and restarts it after the response, so the first slot may
  // also be longer by the cycles up to the response.
  task automatic walk_engine(longint s);
    int selected;
    longint longest;
    if (!walk_on)
      return;
    if (ring_valid[int'((s - 1) % RING)] && ring_high[int'((s - 1) % RING)] >= 3)
      walk_count++;
    selected = int'(adc_ref_sel_o);
    if (selected == walk_last)
      return;
    if (selected != walk_expect)
      fail($sformatf("cycle %0d: adc_ref_sel_o moved from %0d to %0d, expected %0d", s, walk_last, selected, walk_expect));
    else if (walk_changes > 0) begin
      longest = walk_slot + 1;
      if (walk_changes == 1 && mode_response_edge > walk_first_edge)
        longest += mode_response_edge - walk_first_edge + 2;
      if (walk_count < walk_slot - 1 || walk_count > longest)
        fail($sformatf("cycle %0d: adc_ref_sel_o moved to %0d after %0d valid words of channel %0d, a slot is %0d", s,
          selected, walk_count, walk_last, walk_slot));
    end
    if (walk_changes == 0)
      walk_first_edge = s;
    walk_changes++;
    walk_count = 0;
    walk_last = selected;
    walk_expect = walk_half ? (selected + 2) % 8 : (selected + 1) % 8;
  endtask

  task automatic drive_inputs(longint s);
    int slot;
    logic [95:0] samples;
    logic [195:0] row;
    logic [11:0] reference;
    bit valid;
    int sample;
    int channel;
    longint n;

    slot = int'(s % RING);
    samples = '0;
    reference = '0;
    valid = 1'b0;
    channel = $isunknown(adc_ref_sel_o) ? 0 : int'(adc_ref_sel_o);
    if (case_start) begin
      case_start = 1'b0;
      case_active = 1'b1;
      case_edge0 = s;
    end
    case (adc_source)
      SRC_RANDOM, SRC_EXTREME, SRC_MULTITONE: begin
        valid = (adc_gap_percent == 0) || ($urandom_range(99) >= adc_gap_percent);
        for (int k = 0; k < 8; k++) begin
          if (adc_source == SRC_RANDOM)
            sample = int'($urandom_range(4095)) - 2048;
          else if (adc_source == SRC_MULTITONE)
            sample = adc_multitone(8 * s + k);
          else begin
            case ($urandom_range(5))
              0: sample = 2047;
              1: sample = -2048;
              2: sample = extreme_phase ? 2047 : -2048;
              3: sample = ((k + int'(s)) % 2 == 0) ? 2047 : -2048;
              default: sample = int'($urandom_range(4095)) - 2048;
            endcase
          end
          samples[12*k +: 12] = sample[11:0];
        end
        if ($urandom_range(63) == 0)
          extreme_phase = !extreme_phase;
        sample = int'(signed_field(longint'(samples[12*channel +: 12]), 12)) + int'($urandom_range(16)) - 8;
        if (sample > 2047)
          sample = 2047;
        if (sample < -2048)
          sample = -2048;
        reference = sample[11:0];
      end
      // a ramp over every code, with words at both limits
      SRC_RAMP: begin
        valid = 1'b1;
        for (int k = 0; k < 8; k++) begin
          if (s % 16 == 3)
            sample = -2048;
          else if (s % 16 == 11)
            sample = 2047;
          else if (s % 16 == 7)
            sample = k[0] ? -2048 : 2047;
          else
            sample = -2048 + int'((40 * s + 5 * k) % 4096);
          samples[12*k +: 12] = sample[11:0];
        end
        reference = samples[12*channel +: 12];
      end
      SRC_CASE: begin
        n = s - case_edge0;
        if (case_active && n >= 0 && n < case_cycles) begin
          row = stim_mem[int'(n % case_period)];
          valid = row[192];
          samples = row[95:0];
          reference = row[96 + 12*channel +: 12];
          if (valid && case_first_valid_in < 0)
            case_first_valid_in = n;
        end
        else begin
          valid = 1'b0;
          for (int k = 0; k < 8; k++)
            samples[12*k +: 12] = 12'($urandom_range(4095));
          reference = 12'($urandom_range(4095));
        end
      end
      default: begin
        valid = 1'b0;
      end
    endcase
    adc_sample_i = samples;
    adc_ref_i = reference;
    adc_valid_i = valid;
    ring_valid[slot] = valid;
    ring_ref[slot] = int'(signed_field(longint'(reference), 12));
    ref_sel_ring[slot] = channel;
    for (int k = 0; k < 8; k++)
      ring_x[slot][k] = int'(signed_field(longint'(samples[12*k +: 12]), 12));

    // through bus, DAC-like traffic
    valid = (dac_gap_percent == 0) || ($urandom_range(99) >= dac_gap_percent);
    dac_in_valid_i = valid;
    if (valid) begin
      dac_in_data_i = dac_table[dac_index];
      dac_index = (dac_index + 1) % DAC_PERIOD;
    end
    else
      dac_in_data_i = {8{$urandom()}};
    ring_dac_valid[slot] = valid;
    ring_dac_data[slot] = dac_in_data_i;
  endtask

  function automatic int lane_value(logic [111:0] word, int lane);
    return int'(signed_field(longint'(word[14*lane +: 14]), 14));
  endfunction

  function automatic int sequence_next(int channel);
    return sequence_half ? (channel + 2) % 8 : (channel + 1) % 8;
  endfunction

  // restart the slot model at the next valid word; called with adc_valid_i low
  task automatic sequence_arm(bit half, int log2_length, int settle, int duty);
    sequence_half = half;
    sequence_log2 = log2_length;
    sequence_settle = settle;
    sequence_duty = duty;
    correlator_skew = 0;
    correlator_gain = 0;
    correlator_offset = 0;
    sequence_armed = 1'b1;
    sequence_on = 1'b1;
  endtask

  task automatic sequence_model_reset();
    sequence_on = 1'b0;
    sequence_armed = 1'b0;
    visits_expected = 0;
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < 256; r++) begin
        hist_model[i][r] = '0;
        hist_written[i][r] = 1'b0;
      end
    for (int c = 0; c < 8; c++) begin
      visit_count[c] = 0;
      window_full_model[c] = 1'b0;
      for (int f = 0; f < 3; f++)
        rsum_model[c][f] = 0;
    end
  endtask

  task automatic visit_end(int channel, longint last_word);
    longint skew;
    longint gain;
    longint offset;
    logic [63:0] old;
    int memory;
    int row;
    skew = sat(rnd(correlator_skew, sequence_log2), 24);
    gain = sat(rnd(correlator_gain, sequence_log2), 24);
    offset = sat(rnd(correlator_offset, sequence_log2 - 4), 16);
    memory = channel >> 1;
    row = (channel & 1) * 128 + (visit_count[channel] % 128);
    old = hist_model[memory][row];
    rsum_model[channel][0] += skew - signed_field(longint'(old[63:40]), 24);
    rsum_model[channel][1] += gain - signed_field(longint'(old[39:16]), 24);
    rsum_model[channel][2] += offset - signed_field(longint'(old[15:0]), 16);
    hist_model[memory][row] = {skew[23:0], gain[23:0], offset[15:0]};
    hist_written[memory][row] = 1'b1;
    visit_count[channel]++;
    if (visit_count[channel] % 128 == 0)
      window_full_model[channel] = 1'b1;
    visits_expected++;
    correlator_skew = 0;
    correlator_gain = 0;
    correlator_offset = 0;
    if (lms_model_on && !word_freeze[int'(last_word % RING)][channel])
      lms_update(channel, last_word);
  endtask

  // the update of a channel that is not frozen, on word last_word + K
  task automatic lms_update(int channel, longint last_word);
    longint delay;
    longint gain;
    longint offset;
    int trim;
    int index;
    delay = longint'(model_delay[channel]) + rnd(signed_field(rsum_model[channel][0], 32), step_skew);
    if (delay < 0)
      delay = 0;
    if (delay > 65535)
      delay = 65535;
    gain = sat(longint'(model_gain[channel]) - rnd(signed_field(rsum_model[channel][1], 32), step_gain), 16);
    offset = sat(longint'(model_offset[channel]) + rnd(signed_field(rsum_model[channel][2], 32), step_offset), 16);
    trim = model_trim[channel];
    index = int'(delay >> 8);
    if (index > trim_high && trim > 0) begin
      trim--;
      delay = (delay > trim_back * 256) ? delay - trim_back * 256 : 0;
    end
    else if (index < trim_low && trim < 63) begin
      trim++;
      delay = (delay + trim_back * 256 < 65535) ? delay + trim_back * 256 : 65535;
    end
    model_delay[channel] = int'(delay);
    model_gain[channel] = int'(gain);
    model_offset[channel] = int'(offset);
    model_trim[channel] = trim;
    if (pending || queued) begin
      fail($sformatf("bench: update of channel %0d from word %0d while a change is pending", channel, last_word));
      return;
    end
    params_copy(0, 1);
    params_load_taps(1, channel, model_delay[channel], model_gain[channel]);
    param_offset[1][channel] = model_offset[channel];
    param_trim[1][channel] = model_trim[channel];
    candidate_base = last_word + K_UPDATE;
    for (int i = 0; i < CAND; i++)
      candidate[i] = (i == 0);
    candidate_low = 0;
    candidate_high = 0;
    pending_timeout_edge = candidate_base + 4 * latency + 16;
    pending = 1'b1;
    pending_exact = 1'b1;
  endtask

  task automatic sequence_engine(longint s);
    longint e;
    longint q;
    int slot;
    int slot_length;
    int channel;
    int step;
    int position;
    logic [111:0] y_word;
    logic [111:0] y_before;
    logic [111:0] y_after;
    longint y_center;
    longint y_next;
    longint y_previous;
    longint d;
    longint r;

    // tag the word captured at the last edge with its slot
    e = s - 1;
    if (e < 1)
      return;
    slot = int'(e % RING);
    word_tag[slot] = -1;
    word_tag_last[slot] = 1'b0;
    word_freeze[slot] = freeze_model;
    if (ring_high[slot] < 3)
      sequence_on = 1'b0;
    if (sequence_on && ring_valid[slot]) begin
      if (sequence_armed) begin
        sequence_armed = 1'b0;
        sequence_channel = 0;
        sequence_position = 0;
      end
      if (sequence_position == 0) begin
        slot_start_word = e;
        slot_start_channel = sequence_channel;
      end
      slot_length = (sequence_settle + (1 << sequence_log2)) * (1 + sequence_duty);
      if (ref_sel_ring[slot] != sequence_channel && !(sequence_position == 0 && ref_sel_ring[slot] == ref_sel_before))
        fail($sformatf("cycle %0d: adc_ref_sel_o %0d, expected %0d (slot word %0d of %0d)", e, ref_sel_ring[slot],
          sequence_channel, sequence_position, slot_length));
      ref_sel_before = ref_sel_ring[slot];
      if (sequence_position >= sequence_settle && sequence_position < sequence_settle + (1 << sequence_log2)) begin
        word_tag[slot] = sequence_channel;
        word_tag_last[slot] = (sequence_position == sequence_settle + (1 << sequence_log2) - 1);
      end
      sequence_position++;
      if (sequence_position == slot_length) begin
        sequence_position = 0;
        sequence_channel = sequence_next(sequence_channel);
      end
    end

    // correlate a visit word once its neighbours are out
    q = s - latency - 1;
    if (q < 2)
      return;
    slot = int'(q % RING);
    channel = word_tag[slot];
    if (channel < 0)
      return;
    y_word = output_ring[int'((q + latency) % RING)];
    y_before = output_ring[int'((q - 1 + latency) % RING)];
    y_after = output_ring[int'((q + 1 + latency) % RING)];
    if (!output_ring_valid[int'((q + latency) % RING)])
      fail($sformatf("word %0d of a visit has no valid output", q));
    step = sequence_half ? 2 : 1;
    y_center = lane_value(y_word, channel);
    position = channel + step;
    y_next = (position >= 8) ? lane_value(y_after, position - 8) : lane_value(y_word, position);
    position = channel - step;
    y_previous = (position < 0) ? lane_value(y_before, position + 8) : lane_value(y_word, position);
    r = ring_ref[slot];
    d = y_center - 4 * r;
    correlator_skew += d * (y_next - y_previous);
    correlator_gain += d * r;
    correlator_offset += d;
    if (word_tag_last[slot])
      visit_end(channel, q);
  endtask

  // compare the estimator's registers and history with the correlator model
  task automatic sequence_compare();
    logic [31:0] value;
    logic [63:0] word;
    int checked;
    reg_check(ADDR_VISITS, 32'(visits_expected), "VISITS");
    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_RSUM_SKEW + 4 * c, 32'(rsum_model[c][0]), $sformatf("RSUM_SKEW %0d", c));
      reg_check(ADDR_RSUM_GAIN + 4 * c, 32'(rsum_model[c][1]), $sformatf("RSUM_GAIN %0d", c));
      reg_check(ADDR_RSUM_OFF + 4 * c, 32'(rsum_model[c][2]), $sformatf("RSUM_OFF %0d", c));
    end
    reg_read(ADDR_STATUS, value);
    for (int c = 0; c < 8; c++)
      if (value[c] !== window_full_model[c])
        fail($sformatf("STATUS.window_full %0d is %b, expected %b", c, value[c], window_full_model[c]));
    checked = 0;
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++)
        if (hist_written[m][r] || $urandom_range(31) == 0) begin
          hist_read(m, r, word);
          checked++;
          if (word !== hist_model[m][r])
            fail($sformatf("history %0d row %0d: %h, expected %h", m, r, word, hist_model[m][r]));
        end
    $display("%0.1f ns: %s: %0d visits, %0d history rows compared", $realtime, test_name, visits_expected, checked);
  endtask

  // register model
  logic [127:0] coef_shadow [256];
  bit coef_known [256];
  int model_delay [8];
  int model_gain [8];
  int model_offset [8];
  int model_trim [8];
  logic [31:0] model_mode = '0;

  // config side
  int config_high_count = 0;
  bit packet_open = 1'b0;
  int outstanding = 0;
  longint in_transfers = 0;
  longint last_request_edge = 0;
  bit response_open = 1'b0;
  bit response_hold = 1'b0;
  logic [31:0] response_hold_data = '0;
  logic response_hold_last = 1'b0;
  logic [31:0] response_words [$];
  logic [31:0] response_fifo [$];
  int response_sizes [$];
  longint response_edges [$];
  longint response_first_edge = 0;
  int response_ready_mode = 0;
  int response_ready_percent = 50;
  int cfg_gap_percent = 0;
  bit cfg_abort = 1'b0;
  bit reserved_noise = 1'b0;

  task automatic cfg_monitor();
    bit in_transfer;
    bit out_transfer;

    if (finished)
      return;
    if (cfg_rst_n !== 1'b1) begin
      if (cfg_in_ready_o !== 1'b0 || cfg_out_valid_o !== 1'b0)
        fail($sformatf("config reset: cfg_in_ready_o %b cfg_out_valid_o %b", cfg_in_ready_o, cfg_out_valid_o));
      config_high_count = 0;
      packet_open = 1'b0;
      outstanding = 0;
      response_open = 1'b0;
      response_hold = 1'b0;
      response_words.delete();
      return;
    end
    config_high_count++;
    if ($isunknown(cfg_in_ready_o) || $isunknown(cfg_out_valid_o)) begin
      fail($sformatf("cfg_in_ready_o %b or cfg_out_valid_o %b unknown", cfg_in_ready_o, cfg_out_valid_o));
      return;
    end
    if (config_high_count <= 2 && (cfg_in_ready_o || cfg_out_valid_o))
      fail($sformatf("config side active %0d edges after its reset rose", config_high_count));

    // request side
    if (packet_open && !cfg_in_ready_o)
      fail("cfg_in_ready_o low while a packet is being received");
    if (outstanding > 0 && cfg_in_ready_o)
      fail("cfg_in_ready_o high before the response was taken");
    in_transfer = cfg_in_valid_i && cfg_in_ready_o;
    if (in_transfer) begin
      in_transfers++;
      if (cfg_in_last_i) begin
        packet_open = 1'b0;
        outstanding++;
        last_request_edge = edges;
      end
      else
        packet_open = 1'b1;
    end

    // response side
    if (response_hold && (cfg_out_valid_o !== 1'b1 || cfg_out_data_o !== response_hold_data || cfg_out_last_o !== response_hold_last))
      fail($sformatf("response word changed before it was taken: valid %b data %h last %b, held %h last %b",
        cfg_out_valid_o, cfg_out_data_o, cfg_out_last_o, response_hold_data, response_hold_last));
    if (response_open && !cfg_out_valid_o)
      fail("cfg_out_valid_o fell inside a response packet");
    if (cfg_out_valid_o && !response_open && outstanding == 0)
      fail($sformatf("response word %h without an outstanding request", cfg_out_data_o));
    out_transfer = cfg_out_valid_o && cfg_out_ready_i;
    if (out_transfer) begin
      if ($isunknown(cfg_out_data_o) || $isunknown(cfg_out_last_o))
        fail($sformatf("response word unknown: %h last %b", cfg_out_data_o, cfg_out_last_o));
      if (!response_open)
        response_first_edge = edges;
      response_words.push_back(cfg_out_data_o);
      if (cfg_out_last_o) begin
        response_sizes.push_back(response_words.size());
        response_edges.push_back(response_first_edge);
        foreach (response_words[i])
          response_fifo.push_back(response_words[i]);
        response_words.delete();
        response_open = 1'b0;
        if (outstanding > 0)
          outstanding--;
      end
      else
        response_open = 1'b1;
    end
    response_hold = cfg_out_valid_o && !cfg_out_ready_i;
    response_hold_data = cfg_out_data_o;
    response_hold_last = cfg_out_last_o;
  endtask

  task automatic cfg_ready_drive();
    case (response_ready_mode)
      0: cfg_out_ready_i = 1'b1;
      1: cfg_out_ready_i = ($urandom_range(99) < response_ready_percent);
      default: cfg_out_ready_i = 1'b0;
    endcase
  endtask

  // send words with last on the final one unless with_last is clear
  task automatic do_send(logic [31:0] words [$], bit with_last);
    longint count;
    for (int i = 0; i < words.size(); i++) begin
      @(negedge cfg_clk);
      while (cfg_gap_percent > 0 && $urandom_range(99) < cfg_gap_percent) begin
        cfg_in_valid_i = 1'b0;
        cfg_in_data_i = $urandom();
        cfg_in_last_i = $urandom_range(1);
        @(negedge cfg_clk);
      end
      cfg_in_valid_i = 1'b1;
      cfg_in_data_i = words[i];
      cfg_in_last_i = with_last && (i == words.size() - 1);
      count = in_transfers;
      do
        @(posedge cfg_clk);
      while (in_transfers == count && !cfg_abort);
      if (cfg_abort)
        break;
    end
    @(negedge cfg_clk);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;
  endtask

  task automatic do_receive(output logic [31:0] words [$], output longint header_edge, input int timeout, output bit got);
    int waited;
    int size;
    words.delete();
    got = 1'b0;
    header_edge = 0;
    waited = 0;
    while (response_sizes.size() == 0 && waited < timeout) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (response_sizes.size() == 0)
      return;
    size = response_sizes.pop_front();
    header_edge = response_edges.pop_front();
    for (int i = 0; i < size; i++)
      words.push_back(response_fifo.pop_front());
    got = 1'b1;
  endtask

  function automatic int op_response_count(int op);
    case (op)
      OP_REG_READ: return 1;
      OP_COEF_READ: return 4;
      OP_HIST_READ: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] make_header(int op, int count, int address);
    logic [31:0] word;
    word = header(op, count, address);
    if (reserved_noise)
      word[23:12] = 12'($urandom());
    return word;
  endfunction

  // check a response header and size; returns its status
  function automatic int response_status(logic [31:0] request, logic [31:0] words [$], string what);
    int status;
    int count;
    status = int'(words[0][23:16]);
    count = int'(words[0][27:24]);
    if (words[0][31:28] !== request[31:28] || words[0][11:0] !== request[11:0] || words[0][15:12] !== 4'd0)
      fail($sformatf("%s: response header %h to request %h", what, words[0], request));
    if (status == ST_OK && count != op_response_count(int'(request[31:28])))
      fail($sformatf("%s: OK response with count %0d", what, count));
    if (status != ST_OK && count != 0)
      fail($sformatf("%s: %s response with count %0d", what, status_name(status), count));
    if (words.size() != count + 1)
      fail($sformatf("%s: response of %0d words with count %0d", what, words.size(), count));
    return status;
  endfunction

  // one packet and its response
  task automatic do_transact(logic [31:0] words [$], output logic [31:0] response [$], output int status, input string what);
    longint header_edge;
    bit got;
    do_send(words, 1'b1);
    do_receive(response, header_edge, 20000, got);
    if (!got) begin
      fail($sformatf("%s: no response", what));
      status = -1;
      return;
    end
    status = response_status(words[0], response, what);
  endtask

  task automatic expect_status(int status, int expected, string what);
    if (status != expected)
      fail($sformatf("%s: status %s, expected %s", what, status_name(status), status_name(expected)));
  endtask

  task automatic do_reg_write(int address, logic [31:0] value, int expected = ST_OK);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    words.push_back(make_header(OP_REG_WRITE, 1, address));
    words.push_back(value);
    do_transact(words, response, status, $sformatf("write %03h", address));
    expect_status(status, expected, $sformatf("write %03h = %h", address, value));
  endtask

  task automatic do_reg_read(int address, output logic [31:0] value, input int expected = ST_OK);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    words.push_back(make_header(OP_REG_READ, 0, address));
    do_transact(words, response, status, $sformatf("read %03h", address));
    expect_status(status, expected, $sformatf("read %03h", address));
    value = (status == ST_OK && response.size() > 1) ? response[1] : 32'hxxxx_xxxx;
  endtask

  task automatic do_reg_check(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    do_reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic do_coef_write(int entry, logic [127:0] value, int expected = ST_OK);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    words.push_back(make_header(OP_COEF_WRITE, 4, entry));
    for (int i = 0; i < 4; i++)
      words.push_back(value[32*i +: 32]);
    do_transact(words, response, status, $sformatf("coefficient write %0d", entry));
    expect_status(status, expected, $sformatf("coefficient write %0d", entry));
    if (status == ST_OK) begin
      coef_shadow[entry & 255] = value;
      coef_known[entry & 255] = 1'b1;
    end
  endtask

  task automatic do_coef_read(int entry, output logic [127:0] value, input int expected = ST_OK);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    words.push_back(make_header(OP_COEF_READ, 0, entry));
    do_transact(words, response, status, $sformatf("coefficient read %0d", entry));
    expect_status(status, expected, $sformatf("coefficient read %0d", entry));
    value = 'x;
    if (status == ST_OK && response.size() == 5)
      value = {response[4], response[3], response[2], response[1]};
  endtask

  task automatic do_hist_read(int memory, int row, output logic [63:0] value, input int expected = ST_OK);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    words.push_back(make_header(OP_HIST_READ, 0, (memory << 8) | row));
    do_transact(words, response, status, $sformatf("history read %0d row %0d", memory, row));
    expect_status(status, expected, $sformatf("history read %0d row %0d", memory, row));
    value = 'x;
    if (status == ST_OK && response.size() == 3)
      value = {response[2], response[1]};
  endtask

  task automatic model_core_reset();
    for (int c = 0; c < 8; c++) begin
      model_delay[c] = RESET_DELAY;
      model_gain[c] = 0;
      model_offset[c] = 0;
      model_trim[c] = RESET_TRIM;
    end
    model_mode = '0;
    sequence_model_reset();
  endtask

  initial begin : coefficient_shadow
    for (int i = 0; i < 256; i++) begin
      coef_shadow[i] = '0;
      coef_known[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < 256; r++)
        hist_model[i][r] = '0;
    for (int c = 0; c < 8; c++) begin
      visit_count[c] = 0;
      window_full_model[c] = 1'b0;
      for (int f = 0; f < 3; f++)
        rsum_model[c][f] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      output_ring[i] = '0;
      output_ring_valid[i] = 1'b0;
      word_tag[i] = -1;
      word_tag_last[i] = 1'b0;
      ref_sel_ring[i] = 0;
    end
    for (int i = 0; i < CAND; i++)
      candidate[i] = 1'b0;
    params_reset(0);
    params_reset(1);
    model_core_reset();
  end

  // write a channel parameter and follow its change through the sample path;
  // behind an estimator update that is still to apply, the write is queued
  longint param_request_edge = 0;
  longint param_response_edge = 0;

  task automatic do_param_write(int channel, int address, logic [31:0] value, int expected = ST_OK, bit wait_applied = 1'b1);
    logic [31:0] words [$];
    logic [31:0] response [$];
    longint header_edge;
    longint low;
    int status;
    bit got;
    int register_index;
    int ceiling;
    int index;
    bit behind;

    register_index = address & 3;
    words.push_back(make_header(OP_REG_WRITE, 1, address));
    words.push_back(value);
    behind = pending && pending_exact;
    if ((pending && !behind) || queued)
      fail("bench: parameter write while a change is pending");
    do_send(words, 1'b1);
    low = last_request_edge + K_UPDATE - 1;
    param_request_edge = last_request_edge;
    if (expected == ST_OK) begin
      case (register_index)
        0: model_delay[channel] = int'(value[15:0]);
        1: model_gain[channel] = int'(signed_field(longint'(value[15:0]), 16));
        2: model_offset[channel] = int'(signed_field(longint'(value[15:0]), 16));
        default: model_trim[channel] = int'(value[5:0]);
      endcase
      index = (pending && behind) ? 2 : 1;
      params_copy(index - 1, index);
      params_load_taps(index, channel, model_delay[channel], model_gain[channel]);
      param_offset[index][channel] = model_offset[channel];
      param_trim[index][channel] = model_trim[channel];
      if (index == 2) begin
        if (low <= candidate_base + 1)
          fail($sformatf("bench: write from edge %0d can apply before the update on word %0d", last_request_edge, candidate_base));
        queued_base = low;
        queued_ceiling = -1;
        queued = 1'b1;
      end
      else begin
        candidate_base = low;
        for (int i = 0; i < CAND; i++)
          candidate[i] = 1'b1;
        candidate_low = 0;
        candidate_high = CAND - 1;
        pending_timeout_edge = low + CAND - 64;
        pending = 1'b1;
      end
    end
    do_receive(response, header_edge, 20000, got);
    if (!got) begin
      fail($sformatf("parameter write %03h: no response", address));
      return;
    end
    param_response_edge = header_edge;
    status = response_status(words[0], response, $sformatf("parameter write %03h", address));
    expect_status(status, expected, $sformatf("parameter write %03h = %h", address, value));
    if (expected == ST_OK) begin
      if (queued)
        queued_ceiling = header_edge + K_UPDATE + 1;
      else begin
        ceiling = int'(header_edge + K_UPDATE + 1 - candidate_base);
        for (int i = 0; i < CAND; i++)
          if (i > ceiling)
            candidate[i] = 1'b0;
        if (ceiling < candidate_high)
          candidate_high = ceiling;
      end
      while (wait_applied && (pending || queued) && !finished)
        wait_cycles(1);
    end
  endtask

  // MODE write: half_rate switches between the request's last word and the
  // response, adc_stop on the second word after the core performs the write;
  // a change of half_rate reloads every lane with the new mode's entry
  longint mode_request_edge = 0;
  longint mode_response_edge = 0;

  task automatic do_mode_write(logic [1:0] value);
    logic [31:0] words [$];
    logic [31:0] response [$];
    longint header_edge;
    int status;
    bit got;
    int ceiling;
    int delay;
    bit change;
    words.push_back(make_header(OP_REG_WRITE, 1, ADDR_MODE));
    words.push_back({30'd0, value});
    if (pending || queued)
      fail("bench: mode write while a change is pending");
    if (value[0] != model_mode[0] && value[1] != model_mode[1])
      fail("bench: mode write changes both bits");
    change = (value != model_mode[1:0]);
    delay = (value[1] != model_mode[1]) ? 2 : 0;
    do_send(words, 1'b1);
    mode_request_edge = last_request_edge;
    if (change) begin
      params_copy(0, 1);
      param_half[1] = value[0];
      param_stop[1] = value[1];
      if (value[0] != model_mode[0])
        for (int c = 0; c < 8; c++)
          params_load_taps(1, c, model_delay[c], model_gain[c]);
      candidate_base = last_request_edge + delay - 1;
      for (int i = 0; i < CAND; i++)
        candidate[i] = 1'b1;
      candidate_low = 0;
      candidate_high = CAND - 1;
      pending_timeout_edge = candidate_base + CAND - 64;
      pending = 1'b1;
    end
    do_receive(response, header_edge, 20000, got);
    if (!got) begin
      fail("mode write: no response");
      return;
    end
    mode_response_edge = header_edge;
    if (header_edge - last_request_edge > MODE_RESPONSE_BOUND)
      fail($sformatf("mode write: response %0d cycles after the request, more than %0d", header_edge - last_request_edge,
        MODE_RESPONSE_BOUND));
    status = response_status(words[0], response, "mode write");
    expect_status(status, ST_OK, "mode write");
    model_mode = {30'd0, value};
    ceiling = int'(header_edge + delay + 1 - candidate_base);
    for (int i = 0; i < CAND; i++)
      if (i > ceiling)
        candidate[i] = 1'b0;
    if (ceiling < candidate_high)
      candidate_high = ceiling;
    while (pending && !finished)
      wait_cycles(1);
  endtask

  // resets
  // source_after drives the cycles from the last one in reset on
  task automatic core_reset(int low_cycles, int source_after);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    model_core_reset();
    wait_cycles(low_cycles - 1);
    adc_source = source_after;
    wait_cycles(1);
    #(period_ns * 0.1);
    rst_n = 1'b1;
  endtask

  task automatic config_reset(int low_cycles, bit align = 1'b1);
    if (align) begin
      @(negedge cfg_clk);
      #0.6;
    end
    cfg_rst_n = 1'b0;
    #0.05;
    if (cfg_in_ready_o !== 1'b0 || cfg_out_valid_o !== 1'b0)
      fail($sformatf("config reset: ready %b valid %b right after cfg_rst_n fell", cfg_in_ready_o, cfg_out_valid_o));
    wait_config_cycles(low_cycles);
    #0.9;
    cfg_rst_n = 1'b1;
  endtask

  // read a register until the config side sees the core out of reset
  task automatic do_read_after_reset(int address, output logic [31:0] value, output int tries);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int status;
    tries = 0;
    value = 'x;
    do begin
      words.delete();
      words.push_back(make_header(OP_REG_READ, 0, address));
      do_transact(words, response, status, $sformatf("read %03h after reset", address));
      tries++;
      if (status == ST_OK)
        value = response[1];
      else if (status != ST_CORE_RESET) begin
        fail($sformatf("read %03h after reset: status %s", address, status_name(status)));
        break;
      end
    end while (status != ST_OK && tries < 50);
    if (status != ST_OK)
      fail($sformatf("read %03h: core still in reset after %0d tries", address, tries));
  endtask

  task automatic do_wait_clear_done();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      do_reg_read(ADDR_STATUS, value);
      reads++;
    end while (value[16] !== 1'b0 && reads < 100);
    if (value[16] !== 1'b0)
      fail("STATUS.clearing never fell");
  endtask

  task automatic read_identity();
    logic [31:0] value;
    int tries;
    read_after_reset(ADDR_ID, value, tries);
    if (value[31:8] !== 24'h7A5C00)
      fail($sformatf("ID reads %h", value));
    if (value[7:0] != 3 && value[7:0] != 5 && value[7:0] != 7)
      fail($sformatf("ID gives TAPS %0d", value[7:0]));
    else begin
      taps = int'(value[7:0]);
      half_taps = (taps - 1) / 2;
      latency = (taps == 7) ? 9 : 8;
    end
  endtask

  // both resets from power-up
  task automatic start_up();
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_config_cycles(2);
    #0.9;
    cfg_rst_n = 1'b1;
    model_core_reset();
    read_identity();
  endtask

  task automatic do_set_entry(int entry, int center, int spread);
    logic [127:0] value;
    int tap;
    value = '0;
    for (int f = 0; f < 7; f++) begin
      if (f == 3)
        tap = center;
      else if (spread > 0)
        tap = int'($urandom_range(2 * spread)) - spread;
      else
        tap = 0;
      value[18*f +: 18] = tap[17:0];
    end
    do_coef_write(entry, value);
  endtask

  // entries that the lanes of a mode will load, where the bench has not written them
  task automatic load_mode_entries(bit half);
    int entry;
    for (int c = 0; c < 8; c++) begin
      if (half && c[0])
        continue;
      entry = entry_index(model_delay[c], half);
      if (!coef_known[entry])
        set_entry(entry, 50000 + int'($urandom_range(25000)), 9000);
    end
  endtask

  task automatic do_set_entry_taps(int entry, int t0, int t1, int t2, int t3, int t4, int t5, int t6);
    logic [127:0] value;
    int values [7];
    values = '{t0, t1, t2, t3, t4, t5, t6};
    value = '0;
    for (int f = 0; f < 7; f++)
      value[18*f +: 18] = values[f][17:0];
    do_coef_write(entry, value);
  endtask

  // Configuration work runs in one process. The tests call the thin tasks
  // below, because the simulator copies a task with delays into every caller
  // and a copy of each transaction at every call would not compile in time.
  localparam int CMD_SEND = 1;
  localparam int CMD_RECEIVE = 2;
  localparam int CMD_TRANSACT = 3;
  localparam int CMD_REG_WRITE = 4;
  localparam int CMD_REG_READ = 5;
  localparam int CMD_REG_CHECK = 6;
  localparam int CMD_COEF_WRITE = 7;
  localparam int CMD_COEF_READ = 8;
  localparam int CMD_HIST_READ = 9;
  localparam int CMD_PARAM_WRITE = 10;
  localparam int CMD_MODE_WRITE = 11;
  localparam int CMD_READ_AFTER_RESET = 12;
  localparam int CMD_WAIT_CLEAR = 13;
  localparam int CMD_SET_ENTRY = 14;
  localparam int CMD_SET_ENTRY_TAPS = 15;
  localparam int CMD_BAD_PACKET = 16;

  int cmd_kind = 0;
  bit cmd_go = 1'b0;
  logic [31:0] cmd_words [$];
  logic [31:0] cmd_response [$];
  bit cmd_with_last = 1'b0;
  longint cmd_header_edge = 0;
  int cmd_timeout = 0;
  bit cmd_got = 1'b0;
  int cmd_status = 0;
  string cmd_what = "";
  int cmd_address = 0;
  logic [127:0] cmd_value = '0;
  int cmd_expected = 0;
  logic [127:0] cmd_result = '0;
  int cmd_tries = 0;
  int cmd_args [8];

  task automatic command(int kind);
    cmd_kind = kind;
    cmd_go = 1'b1;
    wait (!cmd_go);
  endtask

  initial begin : executor
    logic [31:0] value;
    logic [127:0] entry;
    logic [63:0] word;
    forever begin
      wait (cmd_go);
      case (cmd_kind)
        CMD_SEND: do_send(cmd_words, cmd_with_last);
        CMD_RECEIVE: do_receive(cmd_response, cmd_header_edge, cmd_timeout, cmd_got);
        CMD_TRANSACT: do_transact(cmd_words, cmd_response, cmd_status, cmd_what);
        CMD_REG_WRITE: do_reg_write(cmd_address, cmd_value[31:0], cmd_expected);
        CMD_REG_READ: begin
          do_reg_read(cmd_address, value, cmd_expected);
          cmd_result = {96'd0, value};
        end
        CMD_REG_CHECK: do_reg_check(cmd_address, cmd_value[31:0], cmd_what);
        CMD_COEF_WRITE: do_coef_write(cmd_address, cmd_value, cmd_expected);
        CMD_COEF_READ: begin
          do_coef_read(cmd_address, entry, cmd_expected);
          cmd_result = entry;
        end
        CMD_HIST_READ: begin
          do_hist_read(cmd_address >> 8, cmd_address & 255, word, cmd_expected);
          cmd_result = {64'd0, word};
        end
        CMD_PARAM_WRITE: do_param_write(cmd_args[0], cmd_address, cmd_value[31:0], cmd_expected, cmd_args[1] == 0);
        CMD_MODE_WRITE: do_mode_write(cmd_value[1:0]);
        CMD_READ_AFTER_RESET: begin
          do_read_after_reset(cmd_address, value, cmd_tries);
          cmd_result = {96'd0, value};
        end
        CMD_WAIT_CLEAR: do_wait_clear_done();
        CMD_SET_ENTRY: do_set_entry(cmd_address, cmd_args[0], cmd_args[1]);
        CMD_SET_ENTRY_TAPS: do_set_entry_taps(cmd_address, cmd_args[0], cmd_args[1], cmd_args[2], cmd_args[3], cmd_args[4],
          cmd_args[5], cmd_args[6]);
        CMD_BAD_PACKET: do_bad_packet(cmd_args[0], cmd_args[1], cmd_address, cmd_args[2], cmd_expected, cmd_what);
        default: fail($sformatf("bench: command %0d", cmd_kind));
      endcase
      cmd_go = 1'b0;
    end
  end

  task automatic cfg_send(logic [31:0] words [$], bit with_last);
    cmd_words = words;
    cmd_with_last = with_last;
    command(CMD_SEND);
  endtask

  task automatic cfg_receive(output logic [31:0] words [$], output longint header_edge, input int timeout, output bit got);
    cmd_timeout = timeout;
    command(CMD_RECEIVE);
    words = cmd_response;
    header_edge = cmd_header_edge;
    got = cmd_got;
  endtask

  task automatic cfg_transact(logic [31:0] words [$], output logic [31:0] response [$], output int status, input string what);
    cmd_words = words;
    cmd_what = what;
    command(CMD_TRANSACT);
    response = cmd_response;
    status = cmd_status;
  endtask

  task automatic reg_write(int address, logic [31:0] value, int expected = ST_OK);
    cmd_address = address;
    cmd_value = {96'd0, value};
    cmd_expected = expected;
    command(CMD_REG_WRITE);
  endtask

  task automatic reg_read(int address, output logic [31:0] value, input int expected = ST_OK);
    cmd_address = address;
    cmd_expected = expected;
    command(CMD_REG_READ);
    value = cmd_result[31:0];
  endtask

  task automatic reg_check(int address, logic [31:0] expected, string what);
    cmd_address = address;
    cmd_value = {96'd0, expected};
    cmd_what = what;
    command(CMD_REG_CHECK);
  endtask

  task automatic coef_write(int entry, logic [127:0] value, int expected = ST_OK);
    cmd_address = entry;
    cmd_value = value;
    cmd_expected = expected;
    command(CMD_COEF_WRITE);
  endtask

  task automatic coef_read(int entry, output logic [127:0] value, input int expected = ST_OK);
    cmd_address = entry;
    cmd_expected = expected;
    command(CMD_COEF_READ);
    value = cmd_result;
  endtask

  task automatic hist_read(int memory, int row, output logic [63:0] value, input int expected = ST_OK);
    cmd_address = (memory << 8) | row;
    cmd_expected = expected;
    command(CMD_HIST_READ);
    value = cmd_result[63:0];
  endtask

  task automatic param_write(int channel, int address, logic [31:0] value, int expected = ST_OK, bit no_wait = 1'b0);
    cmd_args[0] = channel;
    cmd_args[1] = no_wait;
    cmd_address = address;
    cmd_value = {96'd0, value};
    cmd_expected = expected;
    command(CMD_PARAM_WRITE);
  endtask

  task automatic mode_write(logic [1:0] value);
    cmd_value = {126'd0, value};
    command(CMD_MODE_WRITE);
  endtask

  task automatic read_after_reset(int address, output logic [31:0] value, output int tries);
    cmd_address = address;
    command(CMD_READ_AFTER_RESET);
    value = cmd_result[31:0];
    tries = cmd_tries;
  endtask

  task automatic wait_clear_done();
    command(CMD_WAIT_CLEAR);
  endtask

  task automatic set_entry(int entry, int center, int spread);
    cmd_address = entry;
    cmd_args[0] = center;
    cmd_args[1] = spread;
    command(CMD_SET_ENTRY);
  endtask

  task automatic set_entry_taps(int entry, int t0, int t1, int t2, int t3, int t4, int t5, int t6);
    cmd_address = entry;
    cmd_args = '{t0, t1, t2, t3, t4, t5, t6, 0};
    command(CMD_SET_ENTRY_TAPS);
  endtask

  task automatic bad_packet(int op, int count, int address, int data_words, int expected, string what);
    cmd_args[0] = op;
    cmd_args[1] = count;
    cmd_args[2] = data_words;
    cmd_address = address;
    cmd_expected = expected;
    cmd_what = what;
    command(CMD_BAD_PACKET);
  endtask

  // model cases
  int number_of_tries = 0;
  int case_taps = 0;
  int case_latency = 0;
  int write_address [$];
  logic [31:0] write_value [$];
  int read_address [$];
  logic [31:0] read_value [$];
  int near_address [$];
  int near_true [$];
  int near_tolerance [$];
  logic [127:0] case_coef [256];
  string case_folder = "tests/cases";

  task automatic load_case(string name);
    string folder;
    string line;
    string key;
    string file;
    int fd;
    int count;
    int number;
    int period;
    int address;
    logic [31:0] value;
    int channel;
    longint first;
    longint last;

    folder = {case_folder, "/", name, "/"};
    case_taps = 0;
    case_latency = 0;
    case_cycles = 0;
    case_period = 1;
    case_lines = 0;
    case_visits = 0;
    write_address.delete();
    write_value.delete();
    read_address.delete();
    read_value.delete();
    near_address.delete();
    near_true.delete();
    near_tolerance.delete();
    fd = $fopen({folder, "case.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: cannot open %scase.txt", name, folder));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      key = "";
      count = $sscanf(line, "%s", key);
      if (key == "taps")
        count = $sscanf(line, "%s %d", key, case_taps);
      else if (key == "latency")
        count = $sscanf(line, "%s %d", key, case_latency);
      else if (key == "cycles")
        count = $sscanf(line, "%s %d", key, case_cycles);
      else if (key == "stimulus") begin
        count = $sscanf(line, "%s %s %d", key, file, period);
        if (period < 1 || period > STIM_MAX)
          fail($sformatf("case %s: stimulus period %0d", name, period));
        else begin
          case_period = period;
          $readmemh({folder, file}, stim_mem, 0, period - 1);
        end
      end
      else if (key == "coef") begin
        count = $sscanf(line, "%s %s", key, file);
        $readmemh({folder, file}, case_coef);
      end
      else if (key == "write") begin
        count = $sscanf(line, "%s %h %h", key, address, value);
        write_address.push_back(address);
        write_value.push_back(value);
      end
      else if (key == "expected") begin
        count = $sscanf(line, "%s %s %d", key, file, number);
        if (number > EXPECT_MAX)
          fail($sformatf("case %s: %0d expected lines", name, number));
        else begin
          case_lines = number;
          $readmemh({folder, file}, expect_mem, 0, number - 1);
        end
      end
      else if (key == "visits") begin
        count = $sscanf(line, "%s %s", key, file);
        number = $fopen({folder, file}, "r");
        if (number == 0)
          fail($sformatf("case %s: cannot open %s", name, file));
        else begin
          while ($fscanf(number, "%d %d %d", channel, first, last) == 3) begin
            if (case_visits < VISIT_MAX) begin
              case_visit_channel[case_visits] = channel;
              case_visit_first[case_visits] = first;
              case_visit_last[case_visits] = last;
            end
            case_visits++;
          end
          $fclose(number);
          if (case_visits > VISIT_MAX) begin
            $display("%s: %0d visits listed, adc_ref_sel_o checked for the first %0d", name, case_visits, VISIT_MAX);
            case_visits = VISIT_MAX;
          end
        end
      end
      else if (key == "read") begin
        count = $sscanf(line, "%s %h %h", key, address, value);
        read_address.push_back(address);
        read_value.push_back(value);
      end
      else if (key == "near") begin
        count = $sscanf(line, "%s %h %d %d", key, address, number, period);
        near_address.push_back(address);
        near_true.push_back(number);
        near_tolerance.push_back(period);
      end
      else
        fail($sformatf("case %s: unknown item %s", name, key));
    end
    $fclose(fd);
    if (case_cycles == 0)
      fail($sformatf("case %s: no cycles item", name));
  endtask

  // steps 1 to 7 of the model's case procedure
  // figures: 0 none, 1 the activity window, 2 the window, throughput and latency
  task automatic run_case(string name, int figures);
    logic [31:0] value;
    longint signed_value;
    longint start_ns;
    longint end_ns;
    real rate;

    load_case(name);
    if (case_taps != taps)
      fail($sformatf("case %s is made for TAPS %0d, the design has %0d", name, case_taps, taps));
    if (case_latency != latency)
      fail($sformatf("case %s expects latency %0d, the specification gives %0d", name, case_latency, latency));
    check_formula = 1'b0;
    adc_source = SRC_IDLE;
    core_reset(8, SRC_IDLE);
    read_after_reset(ADDR_STATUS, value, number_of_tries);
    wait_clear_done();
    for (int entry = 0; entry < 256; entry++)
      coef_write(entry, case_coef[entry]);
    foreach (write_address[i])
      reg_write(write_address[i], write_value[i]);
    wait_cycles(80);

    case_first_valid_in = -1;
    case_first_valid_out = -1;
    case_last_valid_out = -1;
    case_valid_out_words = 0;
    case_mismatches = 0;
    case_visit_index = 0;
    case_done = 1'b0;
    case_compare = (case_lines > 0);
    adc_source = SRC_CASE;
    case_start = 1'b1;
    start_ns = longint'($time);
    if (case_lines == 0)
      case_lines = case_cycles + 64;
    while (!case_done && !finished)
      wait_cycles(256);
    end_ns = longint'($time);
    case_active = 1'b0;
    case_compare = 1'b0;
    adc_source = SRC_IDLE;
    $display("%0.1f ns: case %s: %0d cycles compared, %0d mismatches", $realtime, name, case_lines, case_mismatches);

    if (figures == 2) begin
      if (case_first_valid_in < 0 || case_first_valid_out < 0)
        fail("no valid word seen for the figures");
      else begin
        rate = 8.0 * case_valid_out_words / (case_last_valid_out - case_first_valid_out + 1);
        $display("FIGURE samples_per_cycle %0.3f", rate);
        $display("FIGURE latency_cycles %0d", case_first_valid_out - case_first_valid_in);
      end
    end
    if (figures >= 1) begin
      $display("FIGURE window_start_ns %0d", start_ns);
      $display("FIGURE window_end_ns %0d", end_ns);
    end

    // the true values first, so that a failing case names its estimates before the 12-error stop
    foreach (near_address[i]) begin
      reg_read(near_address[i], value);
      if ((near_address[i] & 3) == 0)
        signed_value = longint'(value[15:0]);
      else
        signed_value = signed_field(longint'(value[15:0]), 16);
      if (signed_value < near_true[i] - near_tolerance[i] || signed_value > near_true[i] + near_tolerance[i])
        fail($sformatf("case %s: register %03h is %0d, true value %0d within %0d", name, near_address[i],
          signed_value, near_true[i], near_tolerance[i]));
      else
        $display("%s: register %03h %0d, true value %0d", name, near_address[i], signed_value, near_true[i]);
    end
    foreach (read_address[i])
      reg_check(read_address[i], read_value[i], $sformatf("case %s final", name));
  endtask

  // running sums equal the sums of the channel's history rows
  task automatic history_consistency();
    logic [31:0] visits;
    logic [63:0] word;
    longint total [3];
    int rows;
    reg_read(ADDR_VISITS, visits);
    rows = (visits >= 1024) ? 128 : int'(visits / 8) + 2;
    for (int c = 0; c < 8; c++) begin
      for (int f = 0; f < 3; f++)
        total[f] = 0;
      for (int r = 0; r < rows; r++) begin
        hist_read(c >> 1, (c & 1) * 128 + r, word);
        total[0] += signed_field(longint'(word[63:40]), 24);
        total[1] += signed_field(longint'(word[39:16]), 24);
        total[2] += signed_field(longint'(word[15:0]), 16);
        if (r >= int'(visits / 8) + 1 && word !== 64'd0)
          fail($sformatf("history row %0d of channel %0d written after %0d visits", r, c, visits));
      end
      reg_check(ADDR_RSUM_SKEW + 4 * c, 32'(total[0]), $sformatf("RSUM_SKEW %0d against its history", c));
      reg_check(ADDR_RSUM_GAIN + 4 * c, 32'(total[1]), $sformatf("RSUM_GAIN %0d against its history", c));
      reg_check(ADDR_RSUM_OFF + 4 * c, 32'(total[2]), $sformatf("RSUM_OFF %0d against its history", c));
    end
  endtask

  // the bench's parameter model taken from the channel registers, once every change has applied
  task automatic params_from_registers();
    logic [31:0] value;
    reg_read(ADDR_MODE, value);
    model_mode = value;
    reg_read(ADDR_TRIM_CTRL, value);
    trim_latency = int'(value[27:24]);
    params_reset(0);
    param_half[0] = model_mode[0];
    param_stop[0] = model_mode[1];
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_DELAY + 4 * c, value);
      model_delay[c] = int'(value[15:0]);
      reg_read(ADDR_GAIN + 4 * c, value);
      model_gain[c] = int'(signed_field(longint'(value[15:0]), 16));
      reg_read(ADDR_OFFSET + 4 * c, value);
      model_offset[c] = int'(signed_field(longint'(value[15:0]), 16));
      reg_read(ADDR_TRIM + 4 * c, value);
      model_trim[c] = int'(value[5:0]);
      params_load_taps(0, c, model_delay[c], model_gain[c]);
      param_offset[0][c] = model_offset[c];
      param_trim[0][c] = model_trim[c];
    end
  endtask

  // every channel register against the bench's model
  task automatic parameters_check(string what);
    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_DELAY + 4 * c, 32'(model_delay[c]), $sformatf("DELAY %0d %s", c, what));
      reg_check(ADDR_GAIN + 4 * c, {16'd0, 16'(model_gain[c])}, $sformatf("GAIN %0d %s", c, what));
      reg_check(ADDR_OFFSET + 4 * c, {16'd0, 16'(model_offset[c])}, $sformatf("OFFSET %0d %s", c, what));
      reg_check(ADDR_TRIM + 4 * c, 32'(model_trim[c]), $sformatf("TRIM %0d %s", c, what));
    end
  endtask

  // the three power workloads
  task automatic test_full_load();
    start_up();
    run_case("full_load", 2);
    history_consistency();
  endtask

  // The disabled lanes' multipliers must see no input toggles. That is inside
  // the design, so the power script measures it on this run's activity; the
  // bench checks what the ports show: odd fields zero in every cycle.
  task automatic test_partial_load();
    start_up();
    expect_half = 1'b0;
    fork
      begin
        wait (case_active);
        expect_half = 1'b1;
        wait (!case_active);
        expect_half = 1'b0;
      end
    join_none
    run_case("partial_load", 1);
  endtask

  task automatic test_idle();
    start_up();
    wait_clear_done();
    check_formula = 1'b1;
    check_ref_zero = 1'b1;
    adc_source = SRC_IDLE;
    reg_check(ADDR_EST_CTRL, 32'd0, "idle");
    // idle as the specification defines it: sample valid low (samples held at zero) and estimation paused;
    // MODE keeps its reset value, so the port registers still run
    reg_check(ADDR_MODE, 32'd0, "idle MODE");
    wait_cycles(100);
    $display("FIGURE window_start_ns %0d", longint'($time));
    wait_cycles(16384);
    $display("FIGURE window_end_ns %0d", longint'($time));
    reg_check(ADDR_VISITS, 32'd0, "idle");
    reg_check(ADDR_RSUM_OFF, 32'd0, "idle");
    // then software also stops the port registers (MODE.adc_stop), a second window beside the first
    reg_write(ADDR_MODE, 32'd2);
    reg_check(ADDR_MODE, 32'd2, "idle MODE.adc_stop");
    wait_cycles(100);
    $display("FIGURE adc_stop_start_ns %0d", longint'($time));
    wait_cycles(16384);
    $display("FIGURE adc_stop_end_ns %0d", longint'($time));
    reg_check(ADDR_VISITS, 32'd0, "idle with MODE.adc_stop");
    reg_check(ADDR_RSUM_OFF, 32'd0, "idle with MODE.adc_stop");
  endtask

  task automatic test_case_only(string name);
    start_up();
    run_case(name, 0);
  endtask

  // the model's trim case, then configuration writes after the estimator's own loads
  task automatic test_trim_step();
    logic [31:0] value;
    start_up();
    run_case("trim_step", 0);

    // freeze every channel with estimation running, step exponents 0
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    reg_write(ADDR_STEP, 32'h0000_0000);
    wait_cycles(K_UPDATE + 16);
    params_from_registers();
    check_formula = 1'b1;
    adc_source = SRC_RANDOM;
    wait_cycles(200);

    // each write is answered and applied on its word, whatever loads came before
    param_write(2, ADDR_GAIN + 8, 32'h0000_0A00);
    param_write(5, ADDR_DELAY + 20, 32'h0000_7A40);
    param_write(1, ADDR_OFFSET + 4, 32'h0000_FE40);
    param_write(7, ADDR_TRIM + 28, 32'h0000_0011);

    // a full round of frozen visits with non-zero running sums changes nothing
    wait_cycles(8 * (16 + 256) + 100);
    for (int c = 0; c < 8; c++) begin
      reg_read(ADDR_RSUM_GAIN + 4 * c, value);
      if (value == 32'd0) begin
        reg_read(ADDR_RSUM_OFF + 4 * c, value);
        if (value == 32'd0)
          fail($sformatf("bench: running sums of channel %0d are zero, the frozen visits prove nothing", c));
      end
    end
    parameters_check("after frozen visits");

    // and with estimation stopped
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_0000);
    adc_source = SRC_RANDOM;
    param_write(3, ADDR_GAIN + 12, 32'h0000_F600);
    param_write(6, ADDR_DELAY + 24, 32'h0000_8800);
    wait_cycles(200);
  endtask

  // sample path with estimation paused, expected values from the formulas
  task automatic test_datapath();
    int entry;
    int gain;
    int offset;
    int offsets [8] = '{64, -64, 192, -192, 63, -65, 1, -1};
    start_up();
    check_formula = 1'b1;
    check_ref_zero = 1'b1;
    adc_source = SRC_RANDOM;
    dac_gap_percent = 20;
    cfg_gap_percent = 10;
    response_ready_mode = 1;

    // pass-through from reset, then a reset released into valid words
    wait_cycles(150);
    core_reset(4, SRC_RANDOM);
    wait_cycles(100);
    adc_gap_percent = 30;
    wait_cycles(200);
    adc_gap_percent = 0;
    set_entry(128, UNITY, 0);

    // a loaded filter, gain and offset on every channel
    for (int c = 0; c < 8; c++) begin
      entry = 90 + 9 * c;
      set_entry(entry, 52000 + int'($urandom_range(20000)), 9000);
      gain = int'($urandom_range(8000)) - 4000;
      offset = int'($urandom_range(4000)) - 2000;
      param_write(c, ADDR_GAIN + 4 * c, 32'(gain));
      param_write(c, ADDR_OFFSET + 4 * c, 32'(offset));
      param_write(c, ADDR_DELAY + 4 * c, {16'd0, entry[7:0], 8'($urandom())});
    end
    wait_cycles(200);
    adc_gap_percent = 25;
    wait_cycles(250);
    adc_gap_percent = 0;

    // a second load starts before the first one applies
    for (int c = 0; c < 8; c++) begin
      gain = int'($urandom_range(8000)) - 4000;
      param_write(c, ADDR_GAIN + 4 * c, 32'(gain), ST_OK, 1'b1);
      reg_write(ADDR_GAIN + 4 * ((c + 1) % 8), 32'(model_gain[(c + 1) % 8]));
      while (pending && !finished)
        wait_cycles(1);
    end

    // trim writes at several ADC trim latencies
    for (int i = 0; i < 3; i++) begin
      trim_latency = (i == 0) ? 0 : (i == 1) ? 5 : 15;
      reg_write(ADDR_TRIM_CTRL, {4'd0, 4'(trim_latency), 24'h20C040});
      param_write(2 * i + 1, ADDR_TRIM + 4 * (2 * i + 1), 32'($urandom_range(63)));
    end

    // ties in the offset rounding
    for (int c = 0; c < 8; c++)
      param_write(c, ADDR_OFFSET + 4 * c, 32'(offsets[c]));
    wait_cycles(100);

    // ties in the output rounding: taps of 1/8 and -1/8
    set_entry_taps(60, 0, 0, 0, 8192, 0, 0, 0);
    set_entry_taps(61, 0, 0, 0, -8192, 0, 0, 0);
    set_entry_taps(62, 3, -5, 7, 65537, -9, 11, -13);
    param_write(3, ADDR_DELAY + 12, 32'h3C00);
    param_write(4, ADDR_DELAY + 16, 32'h3D00);
    param_write(5, ADDR_GAIN + 20, 32'hFFFF_8000);
    param_write(5, ADDR_DELAY + 20, 32'h3E00);
    wait_cycles(200);

    // saturation of the scaled taps and of the output
    set_entry_taps(63, 131071, 131071, 131071, 131071, 131071, 131071, 131071);
    set_entry_taps(64, -131072, -131072, -131072, -131072, -131072, -131072, -131072);
    param_write(0, ADDR_GAIN, 32'h0000_7FFF);
    param_write(0, ADDR_DELAY, 32'h3F00);
    param_write(7, ADDR_GAIN + 28, 32'h0000_7FFF);
    param_write(7, ADDR_DELAY + 28, 32'h4000);
    param_write(6, ADDR_DELAY + 24, 32'h3F80);
    adc_source = SRC_EXTREME;
    wait_cycles(250);
    adc_gap_percent = 40;
    wait_cycles(200);
    adc_gap_percent = 0;

    // half rate and back, with traffic running
    adc_source = SRC_RANDOM;
    load_mode_entries(1'b1);
    mode_write(2'b01);
    wait_cycles(200);
    param_write(2, ADDR_GAIN + 8, 32'h0000_0400);
    param_write(3, ADDR_OFFSET + 12, 32'h0000_0100);
    adc_gap_percent = 35;
    wait_cycles(200);
    adc_source = SRC_EXTREME;
    wait_cycles(200);
    adc_gap_percent = 0;
    adc_source = SRC_RANDOM;
    mode_write(2'b00);
    wait_cycles(200);

    // the model's extremes case
    check_formula = 1'b0;
    check_ref_zero = 1'b0;
    response_ready_mode = 0;
    cfg_gap_percent = 0;
    run_case("extremes", 0);
  endtask

  // register file, packets and every status
  task automatic do_bad_packet(int op, int count, int address, int data_words, int expected, string what);
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] value;
    int status;
    words.push_back(make_header(op, count, address));
    for (int i = 0; i < data_words; i++)
      words.push_back($urandom());
    do_transact(words, response, status, what);
    expect_status(status, expected, what);
    if (rst_n === 1'b1) begin
      do_reg_read(ADDR_ID, value);
      if (value[31:8] !== 24'h7A5C00)
        fail($sformatf("good packet after %s: ID %h", what, value));
    end
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [127:0] entry_value;
    logic [127:0] entry_check;
    logic [63:0] word;
    int tries;
    int bad_addresses [12] = '{'h009, 'h00A, 'h00F, 'h030, 'h03F, 'h043, 'h047, 'h05F, 'h060, 'h100, 'h800, 'hFFF};
    int read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_VISITS, ADDR_RSUM_SKEW + 12, ADDR_RSUM_GAIN + 28, ADDR_RSUM_OFF};
    int ops [6] = '{0, 6, 7, 8, 11, 15};
    logic [31:0] visit_now;

    start_up();
    check_formula = 1'b1;
    check_ref_zero = 1'b1;
    adc_source = SRC_RANDOM;
    adc_gap_percent = 10;
    dac_gap_percent = 10;
    response_ready_mode = 1;
    cfg_gap_percent = 20;
    reserved_noise = 1'b1;

    // a reset released into valid words, then the reset values
    core_reset(6, SRC_RANDOM);
    read_after_reset(ADDR_STATUS, value, tries);
    if (value !== 32'h0001_0000)
      fail($sformatf("STATUS after reset %h, expected clearing set", value));
    wait_clear_done();
    reg_check(ADDR_STATUS, 32'd0, "reset");
    reg_check(ADDR_MODE, 32'd0, "reset");
    reg_check(ADDR_EST_CTRL, 32'd0, "reset");
    reg_check(ADDR_VISIT, RESET_VISIT, "reset");
    reg_check(ADDR_TRIM_CTRL, RESET_TRIM_CTRL, "reset");
    reg_check(ADDR_STATUS_CLEAR, 32'd0, "reset");
    reg_check(ADDR_VISITS, 32'd0, "reset");
    reg_check(ADDR_STEP, 32'h000C_1013, "reset");
    for (int c = 0; c < 8; c++) begin
      reg_check(ADDR_DELAY + 4 * c, RESET_DELAY, "reset");
      reg_check(ADDR_GAIN + 4 * c, 32'd0, "reset");
      reg_check(ADDR_OFFSET + 4 * c, 32'd0, "reset");
      reg_check(ADDR_TRIM + 4 * c, RESET_TRIM, "reset");
      reg_check(ADDR_RSUM_SKEW + 4 * c, 32'd0, "reset");
      reg_check(ADDR_RSUM_GAIN + 4 * c, 32'd0, "reset");
      reg_check(ADDR_RSUM_OFF + 4 * c, 32'd0, "reset");
    end

    // writable fields and unused bits
    reg_write(ADDR_MODE, 32'hFFFF_FFFC);
    reg_check(ADDR_MODE, 32'd0, "MODE");
    mode_write(2'b10);
    reg_check(ADDR_MODE, 32'd2, "MODE.adc_stop");
    wait_cycles(150);
    mode_write(2'b00);
    wait_cycles(100);
    reg_write(ADDR_EST_CTRL, 32'hFFFF_5AFE);
    reg_check(ADDR_EST_CTRL, 32'h0000_5A00, "EST_CTRL");
    reg_write(ADDR_EST_CTRL, 32'd0);
    reg_write(ADDR_VISIT, 32'hFFF3_2A0B);
    visit_now = 32'h0003_2A0B;
    reg_check(ADDR_VISIT, visit_now, "VISIT");
    for (int v = 0; v < 16; v++) begin
      reg_write(ADDR_VISIT, {13'd0, 3'(v), 8'(v + 3), 4'd0, 4'(v)}, (v >= 8 && v <= 12) ? ST_OK : ST_BAD_VALUE);
      if (v >= 8 && v <= 12)
        visit_now = {13'd0, 3'(v), 8'(v + 3), 4'd0, 4'(v)};
      reg_check(ADDR_VISIT, visit_now, (v >= 8 && v <= 12) ? "VISIT" : "VISIT after BAD_VALUE");
    end
    reg_write(ADDR_VISIT, RESET_VISIT);
    reg_write(ADDR_STEP, 32'hFFFF_FFFF);
    reg_check(ADDR_STEP, 32'h001F_1F1F, "STEP");
    reg_write(ADDR_STEP, 32'h000D_1317);
    reg_check(ADDR_STEP, 32'h000D_1317, "STEP");
    reg_write(ADDR_TRIM_CTRL, 32'hFFFF_FFFF);
    trim_latency = 15;
    reg_check(ADDR_TRIM_CTRL, 32'h0FFF_FFFF, "TRIM_CTRL");
    reg_write(ADDR_TRIM_CTRL, RESET_TRIM_CTRL);
    trim_latency = 0;
    reg_write(ADDR_STATUS_CLEAR, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS_CLEAR, 32'd0, "STATUS_CLEAR");
    reg_check(ADDR_STATUS, 32'd0, "STATUS");

    // read-only and missing registers
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF, ST_BAD_ADDR);
    end
    reg_read(ADDR_ID, value);
    if (value[31:8] !== 24'h7A5C00)
      fail("ID changed by a write");
    reg_check(ADDR_VISITS, 32'd0, "VISITS after a refused write");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after a refused write");
    foreach (bad_addresses[i]) begin
      reg_read(bad_addresses[i], value, ST_BAD_ADDR);
      reg_write(bad_addresses[i], 32'h1, ST_BAD_ADDR);
    end

    // coefficient memory
    set_entry(128, UNITY, 0);
    for (int i = 0; i < 12; i++) begin
      entry_value = {2'b00, {4{$urandom()}}} & {2'b00, {126{1'b1}}};
      coef_write(i * 21 + 3, entry_value);
    end
    for (int i = 0; i < 12; i++) begin
      coef_read(i * 21 + 3, entry_check);
      if (entry_check !== coef_shadow[i * 21 + 3])
        fail($sformatf("entry %0d reads %h, written %h", i * 21 + 3, entry_check, coef_shadow[i * 21 + 3]));
    end
    coef_read(128, entry_check);
    if (entry_check !== coef_shadow[128])
      fail("entry 128 read back wrong");
    bad_packet(OP_COEF_WRITE, 4, 'h100 | 7, 4, ST_BAD_ADDR, "coefficient write, address bit 8");
    bad_packet(OP_COEF_WRITE, 4, 'h800 | 24, 4, ST_BAD_ADDR, "coefficient write, address bit 11");
    bad_packet(OP_COEF_READ, 0, 'h200 | 24, 0, ST_BAD_ADDR, "coefficient read, address bit 9");
    coef_read(24, entry_check);
    if (entry_check !== coef_shadow[24])
      fail("entry 24 changed by a refused write");

    // invalid coefficient addresses: a write changes no entry, and the
    // requests and lane loads right after a bad read or write go right
    set_entry(131, UNITY - 3000, 6000);
    set_entry(132, UNITY + 2000, 6000);
    for (int b = 0; b < 4; b++) begin
      coef_write((256 << b) | 131, ~coef_shadow[131] & {2'b00, {126{1'b1}}}, ST_BAD_ADDR);
      coef_read(132, entry_check);
      if (entry_check !== coef_shadow[132])
        fail($sformatf("entry 132 read right after a BAD_ADDR write to %03h: %h, written %h", (256 << b) | 131, entry_check,
          coef_shadow[132]));
      coef_read(131, entry_check);
      if (entry_check !== coef_shadow[131])
        fail($sformatf("entry 131 is %h after a BAD_ADDR write to %03h, written %h", entry_check, (256 << b) | 131,
          coef_shadow[131]));
      coef_read((256 << b) | 132, entry_check, ST_BAD_ADDR);
      coef_read(131, entry_check);
      if (entry_check !== coef_shadow[131])
        fail($sformatf("entry 131 read right after a BAD_ADDR read of %03h: %h, written %h", (256 << b) | 132, entry_check,
          coef_shadow[131]));
    end
    coef_write('h400 | 131, {2'b00, {4{$urandom()}}} & {2'b00, {126{1'b1}}}, ST_BAD_ADDR);
    param_write(6, ADDR_DELAY + 24, 32'h0000_8340);
    coef_read('h800 | 132, entry_check, ST_BAD_ADDR);
    param_write(7, ADDR_DELAY + 28, 32'h0000_8440);
    wait_cycles(100);

    // history memories, cleared after reset
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r += 51) begin
        hist_read(m, r, word);
        if (word !== 64'd0)
          fail($sformatf("history %0d row %0d is %h after the clear", m, r, word));
      end
    bad_packet(OP_HIST_READ, 0, 'h400 | 5, 0, ST_BAD_ADDR, "history read, address bit 10");
    bad_packet(OP_HIST_READ, 0, 'hC00 | 5, 0, ST_BAD_ADDR, "history read, address bit 11");

    // unknown operations, each followed by a good packet
    for (int i = 0; i < 6; i++) begin
      bad_packet(ops[i], i % 3, ADDR_MODE, i % 4, ST_BAD_OP, $sformatf("op %0d", ops[i]));
      reg_check(ADDR_VISIT, RESET_VISIT, "good packet after an unknown op");
    end
    bad_packet(9, 1, ADDR_MODE, 0, ST_BAD_OP, "unknown op with a short packet");
    reg_check(ADDR_MODE, 32'd0, "after an unknown op");

    // truncated and over-long packets, and counts that are not the op's
    bad_packet(OP_REG_WRITE, 1, ADDR_STEP, 0, ST_BAD_LENGTH, "write without data");
    reg_check(ADDR_STEP, 32'h000D_1317, "after a truncated write");
    bad_packet(OP_REG_WRITE, 1, ADDR_STEP, 3, ST_BAD_LENGTH, "write with three data words");
    reg_check(ADDR_STEP, 32'h000D_1317, "after an over-long write");
    bad_packet(OP_REG_WRITE, 2, ADDR_STEP, 2, ST_BAD_LENGTH, "write with count 2");
    reg_check(ADDR_STEP, 32'h000D_1317, "after a write with count 2");
    bad_packet(OP_REG_WRITE, 0, ADDR_STEP, 0, ST_BAD_LENGTH, "write with count 0");
    reg_check(ADDR_STEP, 32'h000D_1317, "after a write with count 0");
    bad_packet(OP_REG_READ, 0, ADDR_STEP, 1, ST_BAD_LENGTH, "read with a data word");
    reg_check(ADDR_STEP, 32'h000D_1317, "after an over-long read");
    bad_packet(OP_REG_READ, 1, ADDR_STEP, 1, ST_BAD_LENGTH, "read with count 1");
    bad_packet(OP_COEF_WRITE, 4, 24, 2, ST_BAD_LENGTH, "coefficient write of two words");
    bad_packet(OP_COEF_WRITE, 4, 24, 5, ST_BAD_LENGTH, "coefficient write of five words");
    bad_packet(OP_COEF_WRITE, 3, 24, 3, ST_BAD_LENGTH, "coefficient write with count 3");
    coef_read(24, entry_check);
    if (entry_check !== coef_shadow[24])
      fail("entry 24 changed by a bad packet");
    bad_packet(OP_COEF_READ, 4, 24, 4, ST_BAD_LENGTH, "coefficient read with count 4");
    bad_packet(OP_HIST_READ, 0, 5, 2, ST_BAD_LENGTH, "history read with data");
    bad_packet(OP_REG_WRITE, 1, 'h030, 0, ST_BAD_LENGTH, "length is checked before the address");
    bad_packet(OP_REG_READ, 0, 'h030, 1, ST_BAD_LENGTH, "over-long read of a missing register");
    reg_write(ADDR_STEP, 32'h0005_0A0E);
    reg_check(ADDR_STEP, 32'h0005_0A0E, "good packet after bad lengths");

    // channel registers: unused bits, and the refusal while estimating
    set_entry(129, UNITY, 3000);
    param_write(1, ADDR_DELAY + 4, 32'hFFFF_8180);
    reg_check(ADDR_DELAY + 4, 32'h0000_8180, "DELAY 1");
    param_write(1, ADDR_GAIN + 4, 32'hFFFF_FFF0);
    reg_check(ADDR_GAIN + 4, 32'h0000_FFF0, "GAIN 1");
    param_write(1, ADDR_OFFSET + 4, 32'h1234_FF80);
    reg_check(ADDR_OFFSET + 4, 32'h0000_FF80, "OFFSET 1");
    param_write(1, ADDR_TRIM + 4, 32'hFFFF_FFC5);
    reg_check(ADDR_TRIM + 4, 32'h0000_0005, "TRIM 1");

    // delay codes outside the central range: no trim step after a write,
    // and none at the visits of a frozen channel below
    set_entry(240, UNITY, 2000);
    set_entry(20, UNITY, 2000);
    param_write(3, ADDR_DELAY + 12, 32'h0000_F000);
    param_write(4, ADDR_DELAY + 16, 32'h0000_1400);
    wait_cycles(100);
    reg_check(ADDR_TRIM + 12, RESET_TRIM, "TRIM 3 after a DELAY write above the range");
    reg_check(ADDR_TRIM + 16, RESET_TRIM, "TRIM 4 after a DELAY write below the range");

    adc_source = SRC_IDLE;
    wait_cycles(40);
    check_ref_zero = 1'b0;
    reg_write(ADDR_EST_CTRL, 32'h0000_FB01);
    param_write(2, ADDR_DELAY + 8, 32'h0000_8100, ST_REFUSED);
    param_write(2, ADDR_GAIN + 8, 32'h0000_0100, ST_REFUSED);
    param_write(2, ADDR_OFFSET + 8, 32'h0000_0100, ST_REFUSED);
    param_write(2, ADDR_TRIM + 8, 32'h0000_0011, ST_REFUSED);
    reg_check(ADDR_DELAY + 8, RESET_DELAY, "DELAY 2 after REFUSED");
    reg_check(ADDR_GAIN + 8, 32'd0, "GAIN 2 after REFUSED");
    reg_check(ADDR_OFFSET + 8, 32'd0, "OFFSET 2 after REFUSED");
    reg_check(ADDR_TRIM + 8, RESET_TRIM, "TRIM 2 after REFUSED");
    bad_packet(OP_REG_WRITE, 1, ADDR_GAIN + 8, 0, ST_BAD_LENGTH, "length is checked before the refusal");
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    adc_source = SRC_RANDOM;
    param_write(2, ADDR_DELAY + 8, 32'h0000_8100);
    param_write(2, ADDR_GAIN + 8, 32'h0000_0200);
    param_write(2, ADDR_OFFSET + 8, 32'h0000_0080);
    reg_check(ADDR_DELAY + 8, 32'h0000_8100, "DELAY 2 written while frozen");

    // visits of a frozen channel change nothing, even after its entry changed
    set_entry(129, UNITY - 5000, 7000);
    wait_cycles(2600);
    reg_check(ADDR_TRIM + 12, RESET_TRIM, "TRIM 3 after frozen visits");
    reg_check(ADDR_DELAY + 12, 32'h0000_F000, "DELAY 3 after frozen visits");
    reg_read(ADDR_VISITS, value);
    if (value < 4)
      fail($sformatf("only %0d visits in the frozen run", value));
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_0000);
    param_write(2, ADDR_TRIM + 8, 32'h0000_0021);
    adc_source = SRC_RANDOM;
    wait_cycles(200);

    // responses held against back-pressure
    response_ready_mode = 2;
    fork
      reg_check(ADDR_DELAY + 8, 32'h0000_8100, "read under back-pressure");
      begin
        wait_config_cycles(120);
        response_ready_mode = 1;
        response_ready_percent = 20;
      end
    join
    coef_read(129, entry_check);
    if (entry_check !== coef_shadow[129])
      fail("entry 129 read under back-pressure");
    hist_read(1, 7, word);
    response_ready_percent = 50;
    response_ready_mode = 0;
    cfg_gap_percent = 0;
    reg_check(ADDR_MODE, 32'd0, "end of the config run");

    // every entry written in this run, after the writes with bad addresses
    for (int entry = 0; entry < 256; entry++)
      if (coef_known[entry]) begin
        coef_read(entry, entry_check);
        if (entry_check !== coef_shadow[entry])
          fail($sformatf("entry %0d reads %h at the end, written %h", entry, entry_check, coef_shadow[entry]));
      end
  endtask

  // core reset alone, in mid-traffic, with requests in flight
  task automatic test_core_reset();
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] value;
    longint header_edge;
    int status;
    int tries;
    bit got;
    bit is_read;
    real offset_ns;
    real offsets [12] = '{-60.0, -25.0, -6.0, 0.3, 2.0, 5.0, 9.0, 13.0, 18.0, 26.0, 38.0, 55.0};
    int holds [4] = '{2, 5, 17, 60};
    logic [63:0] history_word;

    start_up();
    check_formula = 1'b1;
    check_ref_zero = 1'b1;
    adc_source = SRC_RANDOM;
    wait_clear_done();
    wait_cycles(100);

    // reset in traffic; valid words in the first cycles after it
    core_reset(3, SRC_RANDOM);
    wait_cycles(200);
    adc_gap_percent = 30;
    core_reset(11, SRC_RANDOM);
    wait_cycles(200);
    adc_gap_percent = 0;

    // reset while idle, then valid words from the first cycle
    adc_source = SRC_IDLE;
    wait_cycles(50);
    core_reset(30, SRC_RANDOM);
    wait_cycles(100);
    read_after_reset(ADDR_STATUS, value, tries);
    if (value[16] !== 1'b1)
      fail($sformatf("STATUS %h soon after a core reset, clearing expected", value));
    hist_read(3, 200, history_word);
    if (history_word !== 64'd0)
      fail($sformatf("history row read during the clear: %h", history_word));

    // reads and writes in flight
    for (int i = 0; i < 12; i++) begin
      is_read = (i % 2 == 1);
      offset_ns = offsets[i];
      read_after_reset(ADDR_VISIT, value, tries);
      reg_write(ADDR_VISIT, 32'h0002_050A);
      words.delete();
      if (is_read)
        words.push_back(make_header(OP_REG_READ, 0, ADDR_VISIT));
      else begin
        words.push_back(make_header(OP_REG_WRITE, 1, ADDR_TRIM_CTRL));
        words.push_back(32'h0512_A030);
      end
      if (offset_ns < 0.0) begin
        rst_n = 1'b0;
        model_core_reset();
        #(-offset_ns);
        cfg_send(words, 1'b1);
      end
      else begin
        fork
          cfg_send(words, 1'b1);
          begin
            wait (outstanding > 0);
            #(offset_ns);
            rst_n = 1'b0;
            model_core_reset();
          end
        join
      end
      wait_cycles(holds[i % 4]);
      @(negedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      cfg_receive(response, header_edge, 20000, got);
      if (!got) begin
        fail($sformatf("request with reset at %0.1f ns: no response", offset_ns));
        continue;
      end
      status = response_status(words[0], response, $sformatf("request with reset at %0.1f ns", offset_ns));
      if (offset_ns < -20.0 && status != ST_CORE_RESET)
        fail($sformatf("request completed in reset: %s", status_name(status)));
      if (offset_ns > 0.0 && status != ST_OK && status != ST_ABORTED)
        fail($sformatf("request held at reset %0.1f ns after its last word: %s", offset_ns, status_name(status)));
      if (status != ST_OK && status != ST_ABORTED && status != ST_CORE_RESET)
        fail($sformatf("request across a core reset: %s", status_name(status)));
      if (is_read && status == ST_OK && response[1] !== 32'h0002_050A)
        fail($sformatf("read across a core reset returned %h", response[1]));
      $display("%0.1f ns: %s with core reset %0.1f ns after its last word, %0d cycles: %s", $realtime,
        is_read ? "read" : "write", offset_ns, holds[i % 4], status_name(status));
      read_after_reset(ADDR_TRIM_CTRL, value, tries);
      if (value !== RESET_TRIM_CTRL && !(status == ST_ABORTED && !is_read && value === 32'h0512_A030))
        fail($sformatf("TRIM_CTRL %h after a core reset and a %s write, expected %h%s", value, status_name(status),
          RESET_TRIM_CTRL, (status == ST_ABORTED) ? " or the written 0512a030" : ""));
      reg_check(ADDR_VISIT, RESET_VISIT, "VISIT after a core reset");
      wait_config_cycles(30);
    end

    // requests while the core is held in reset, and the checking order
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    model_core_reset();
    wait_cycles(40);
    reg_read(ADDR_ID, value, ST_CORE_RESET);
    reg_write(ADDR_MODE, 32'h1, ST_CORE_RESET);
    bad_packet(OP_COEF_WRITE, 4, 17, 4, ST_CORE_RESET, "coefficient write in reset");
    bad_packet(OP_REG_READ, 0, 'h030, 0, ST_CORE_RESET, "missing register in reset");
    bad_packet(OP_HIST_READ, 0, 'hC00, 0, ST_CORE_RESET, "bad history address in reset");
    bad_packet(12, 0, ADDR_MODE, 0, ST_BAD_OP, "unknown op in reset");
    bad_packet(OP_REG_WRITE, 1, ADDR_MODE, 2, ST_BAD_LENGTH, "bad length in reset");

    // an access in the first cycle after the reset ends
    words.delete();
    words.push_back(make_header(OP_REG_WRITE, 1, ADDR_STEP));
    words.push_back(32'h0003_0506);
    @(negedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_transact(words, response, status, "write right after the core reset");
    if (status != ST_OK && status != ST_CORE_RESET)
      fail($sformatf("write right after the core reset: %s", status_name(status)));
    $display("%0.1f ns: write right after the core reset: %s", $realtime, status_name(status));
    if (status == ST_OK)
      reg_check(ADDR_STEP, 32'h0003_0506, "write right after the core reset");
    else begin
      read_after_reset(ADDR_STEP, value, tries);
      if (value === 32'h0003_0506)
        fail("write answered CORE_RESET took effect");
    end

    // through bus and outputs across one more reset in full traffic
    dac_gap_percent = 0;
    adc_source = SRC_RANDOM;
    wait_cycles(100);
    core_reset(7, SRC_RANDOM);
    wait_cycles(300);
  endtask

  // config reset alone, mid-packet, mid-response and while the core works
  task automatic test_config_reset();
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] value;
    longint header_edge;
    int status;
    bit got;
    int delivered;
    logic [31:0] step_before;

    start_up();
    check_formula = 1'b1;
    check_ref_zero = 1'b1;
    adc_source = SRC_RANDOM;
    adc_gap_percent = 5;
    wait_clear_done();
    set_entry(77, 12345, 777);

    // mid-packet, then a packet driven from the first cycle after
    words.push_back(make_header(OP_COEF_WRITE, 4, 77));
    words.push_back(32'h1111_1111);
    words.push_back(32'h2222_2222);
    cfg_send(words, 1'b0);
    wait_config_cycles(2);
    words.delete();
    words.push_back(make_header(OP_COEF_READ, 0, 77));
    fork
      config_reset(3);
      begin
        wait (cfg_rst_n === 1'b0);
        cfg_transact(words, response, status, "packet right after the config reset");
      end
    join
    expect_status(status, ST_OK, "packet right after the config reset");
    if (status == ST_OK && {response[4], response[3], response[2], response[1]} !== coef_shadow[77])
      fail("entry 77 changed by a packet cut by a config reset");

    // mid-response under back-pressure
    response_ready_mode = 2;
    words.delete();
    words.push_back(make_header(OP_COEF_READ, 0, 77));
    cfg_send(words, 1'b1);
    wait (cfg_out_valid_o === 1'b1);
    wait_config_cycles(3);
    config_reset(2);
    response_ready_mode = 0;
    wait_config_cycles(60);
    if (response_sizes.size() != 0)
      fail("response delivered after a config reset");
    reg_check(ADDR_ID, {24'h7A5C00, 8'(taps)}, "after a config reset mid-response");

    // inside a response, after its header was taken
    response_ready_mode = 1;
    response_ready_percent = 30;
    words.delete();
    words.push_back(make_header(OP_COEF_READ, 0, 77));
    cfg_send(words, 1'b1);
    wait (response_open);
    config_reset(2);
    response_ready_mode = 0;
    wait_config_cycles(60);
    if (response_sizes.size() != 0)
      fail("response finished after a config reset");

    // while the core performs a write: it may take effect, its response is dropped
    reg_read(ADDR_STEP, step_before);
    for (int i = 0; i < 5; i++) begin
      words.delete();
      words.push_back(make_header(OP_REG_WRITE, 1, ADDR_STEP));
      words.push_back(32'h0001_0100 + i);
      fork
        cfg_send(words, 1'b1);
        begin
          wait (outstanding > 0);
          #(0.7 + 3.1 * i);
          delivered = response_sizes.size();
          config_reset(2 + i, 1'b0);
        end
      join
      wait_config_cycles(40);
      if (response_sizes.size() != delivered)
        fail("response of an interrupted request delivered after the config reset");
      while (response_sizes.size() > 0)
        cfg_receive(response, header_edge, 1, got);
      reg_read(ADDR_STEP, value);
      if (value !== 32'h0001_0100 + i && value !== step_before)
        fail($sformatf("STEP %h after a config reset cut its write", value));
      $display("%0.1f ns: config reset %0.1f ns after a write: STEP %h", $realtime, 0.7 + 3.1 * i, value);
      step_before = value;
    end

    // and the sample path never noticed
    reg_write(ADDR_STEP, 32'h0004_0809);
    reg_check(ADDR_STEP, 32'h0004_0809, "after the config resets");
    wait_cycles(200);
  endtask

  // a history row that no visit end can write while a read of it is in flight
  function automatic bit history_row_stable(int memory, int row);
    int channel;
    int index;
    int previous;
    channel = 2 * memory + row / 128;
    index = row % 128;
    previous = sequence_half ? (sequence_channel + 6) % 8 : (sequence_channel + 7) % 8;
    if (channel != sequence_channel && channel != previous)
      return 1'b1;
    return index != visit_count[channel] % 128 && index != (visit_count[channel] + 127) % 128;
  endfunction

  // a written, stable row, in the given memory where there is one
  task automatic history_pick(int prefer, output int memory, output int row);
    int channel;
    memory = -1;
    row = 0;
    for (int i = 0; i < 64 && memory < 0; i++) begin
      channel = (i < 32 && prefer >= 0) ? 2 * prefer + int'($urandom_range(1)) : int'($urandom_range(7));
      if (visit_count[channel] == 0)
        continue;
      row = (channel & 1) * 128 + int'($urandom_range(visit_count[channel] - 1)) % 128;
      if (hist_written[channel >> 1][row] && history_row_stable(channel >> 1, row))
        memory = channel >> 1;
    end
  endtask

  longint history_bad_edge = 0;

  // a history read with an invalid address gets BAD_ADDR and leaves no read
  // behind: the next request and the ones after it return the model's rows
  task automatic history_reads_after_bad(int memory, int row, int high, int reads, string what);
    logic [63:0] word;
    int good_memory;
    int good_row;
    hist_read(memory | (high << 2), row, word, ST_BAD_ADDR);
    history_bad_edge = last_request_edge;
    for (int k = 0; k < reads; k++) begin
      history_pick((k == 0) ? memory : -1, good_memory, good_row);
      if (good_memory < 0) begin
        fail("bench: no written history row to read");
        return;
      end
      hist_read(good_memory, good_row, word);
      if (word !== hist_model[good_memory][good_row])
        fail($sformatf("history %0d row %0d, read %0d after a BAD_ADDR read of %0d row %0d %s: %h, expected %h", good_memory,
          good_row, k + 1, memory, row, what, word, hist_model[good_memory][good_row]));
    end
  endtask

  // invalid history reads sent at a range of offsets from the ends of
  // consecutive visits, aimed at the row that the visit end writes; every
  // word must be valid, so that the visit ends fall where the slots say
  task automatic history_bad_reads_at_visit_ends(int visits, int first_offset, int step_offset);
    int channel;
    int row;
    int slot_length;
    longint start;
    longint last_word;
    longint after;
    slot_length = sequence_settle + (1 << sequence_log2);
    after = edges;
    while (!(slot_start_word > after) && !finished)
      wait_cycles(1);
    start = slot_start_word;
    for (int i = 0; i < visits && !finished; i++) begin
      while (start + slot_length - 1 + first_offset + i * step_offset <= edges + 1)
        start += slot_length;
      while (edges <= start && !finished)
        wait_cycles(1);
      if (slot_start_word != start)
        fail($sformatf("bench: slot expected from word %0d, the model has one from %0d", start, slot_start_word));
      channel = slot_start_channel;
      row = (channel & 1) * 128 + visit_count[channel] % 128;
      last_word = start + slot_length - 1;
      while (edges < last_word + first_offset + i * step_offset && !finished)
        wait_cycles(1);
      history_reads_after_bad(channel >> 1, row, 1 + i % 3, 2,
        $sformatf("sent %0d cycles after the visit end of channel %0d", edges - last_word, channel));
      $display("%0.1f ns: invalid history read complete %0d cycles after the last word of a visit of channel %0d",
        $realtime, history_bad_edge - last_word, channel);
    end
  endtask

  // estimation running with every channel frozen: visit sequence, correlator, history
  task automatic test_sequence();
    int memory;
    int row;
    start_up();
    check_formula = 1'b1;
    adc_source = SRC_IDLE;
    dac_gap_percent = 10;
    wait_clear_done();
    set_entry(128, UNITY, 0);
    set_entry(140, 60000, 5000);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    reg_write(ADDR_VISIT, 32'h0000_0508);
    // step exponents 0, so that any update of a frozen channel would show
    reg_write(ADDR_STEP, 32'h0000_0000);
    wait_cycles(30);
    sequence_arm(1'b0, 8, 5, 0);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    wait_cycles(30);
    adc_source = SRC_RANDOM;
    wait_cycles(1200);
    history_bad_reads_at_visit_ends(16, -10, 3);

    // an override of a frozen channel while estimating
    param_write(5, ADDR_DELAY + 20, 32'h0000_8C40);
    param_write(5, ADDR_GAIN + 20, 32'h0000_0300);
    wait_cycles(400);

    // a refused override of an estimated channel, with no visit in progress
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_DF01);
    param_write(5, ADDR_OFFSET + 20, 32'h0000_0040, ST_REFUSED);
    param_write(5, ADDR_DELAY + 20, 32'h0000_8000, ST_REFUSED);
    reg_check(ADDR_DELAY + 20, 32'h0000_8C40, "DELAY 5 after REFUSED");
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    adc_source = SRC_RANDOM;
    wait_cycles(500);

    // a new visit length, settle and duty, with valid gaps
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_VISIT, 32'h0001_0209);
    wait_cycles(30);
    sequence_arm(1'b0, 9, 2, 1);
    adc_source = SRC_RANDOM;
    adc_gap_percent = 20;
    wait_cycles(4000);
    adc_gap_percent = 0;

    // half rate
    adc_source = SRC_IDLE;
    wait_cycles(40);
    load_mode_entries(1'b1);
    mode_write(2'b01);
    reg_write(ADDR_VISIT, 32'h0000_0308);
    wait_cycles(30);
    sequence_arm(1'b1, 8, 3, 0);
    adc_source = SRC_RANDOM;
    wait_cycles(2600);

    // pause, then compare
    adc_source = SRC_IDLE;
    wait_cycles(60);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    sequence_on = 1'b0;
    wait_cycles(300);

    // invalid history reads with the estimator idle, then every row compared
    for (int i = 0; i < 6; i++) begin
      history_pick(i % 4, memory, row);
      if (memory >= 0)
        history_reads_after_bad(memory, row, 1 + i % 3, 3, "with the estimator idle");
    end
    sequence_compare();
    for (int c = 0; c < 8; c++)
      if (rsum_model[c][1] == 0 && rsum_model[c][2] == 0)
        fail($sformatf("bench: running sums of channel %0d are zero, the frozen visits prove nothing", c));
    parameters_check("after frozen visits");
    mode_write(2'b00);
  endtask

  // directed blocks, each from a core reset; the bench's parameter model
  // follows every write, so the sample path is checked word by word throughout
  task automatic block_begin(string name);
    logic [31:0] value;
    int tries;
    block_name = "";
    check_formula = 1'b0;
    offset_check_on = 1'b0;
    walk_on = 1'b0;
    expect_half = 1'b0;
    check_ref_zero = 1'b0;
    lms_model_on = 1'b0;
    adc_source = SRC_IDLE;
    adc_gap_percent = 0;
    dac_gap_percent = 0;
    response_ready_mode = 0;
    cfg_gap_percent = 0;
    reserved_noise = 1'b0;
    wait_cycles(20);
    core_reset(6, SRC_IDLE);
    freeze_model = 8'h00;
    step_skew = 19;
    step_gain = 16;
    step_offset = 12;
    trim_low = 64;
    trim_high = 192;
    trim_back = 32;
    read_after_reset(ADDR_STATUS, value, tries);
    wait_clear_done();
    $display("%0.1f ns: block %s", $realtime, name);
    block_name = name;
  endtask

  // a lane stopped by the mode or by idle still takes a write, and uses it
  // from the first valid word after it applies
  task automatic block_gated_loads();
    block_begin("gated_loads");
    check_formula = 1'b1;
    adc_source = SRC_RANDOM;
    set_entry(128, UNITY, 0);
    set_entry(90, 50000, 9000);
    set_entry(109, 74000, 9000);
    set_entry(110, 56000, 9000);
    set_entry(119, 60000, 9000);
    set_entry(147, 61000, 9000);
    reg_write(ADDR_STEP, 32'h0000_0000);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    freeze_model = 8'hFF;

    // half rate with estimation running: odd lanes 3 and 1 written while stopped
    mode_write(2'b01);
    expect_half = 1'b1;
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    wait_cycles(300);
    param_write(3, ADDR_DELAY + 12, 32'h0000_5A40);
    param_write(3, ADDR_GAIN + 12, 32'h0000_0C00);
    adc_source = SRC_IDLE;
    wait_cycles(200);
    param_write(1, ADDR_DELAY + 4, 32'h0000_6E80);
    param_write(1, ADDR_GAIN + 4, 32'h0000_F400);
    wait_cycles(200);
    adc_source = SRC_RANDOM;
    wait_cycles(300);
    expect_half = 1'b0;
    mode_write(2'b00);
    $display("%0.1f ns: gated_loads: full rate again, lane 3 on entry 90 and lane 1 on entry 110", $realtime);
    wait_cycles(400);
    reg_check(ADDR_DELAY + 12, 32'h0000_5A40, "DELAY 3 written at half rate");
    reg_check(ADDR_GAIN + 12, 32'h0000_0C00, "GAIN 3 written at half rate");

    // run clear and a long idle stretch, then two channels written
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_0000);
    freeze_model = 8'h00;
    wait_cycles(300);
    param_write(2, ADDR_DELAY + 8, 32'h0000_6E80);
    param_write(2, ADDR_GAIN + 8, 32'h0000_F700);
    param_write(2, ADDR_OFFSET + 8, 32'h0000_0180);
    param_write(6, ADDR_DELAY + 24, 32'h0000_9340);
    param_write(6, ADDR_GAIN + 24, 32'h0000_0500);
    param_write(6, ADDR_OFFSET + 24, 32'h0000_FE00);
    wait_cycles(300);
    adc_source = SRC_RANDOM;
    wait (dsp_valid_o === 1'b1);
    $display("%0.1f ns: gated_loads: first valid word after idle at clk edge %0d", $realtime, edges);
    wait_cycles(400);
  endtask

  // DELAY writes at a range of offsets from a visit's last word m: with the
  // channel frozen before m, and frozen after m so that the visit's own update
  // is still to apply; the bench models that update from the running sums.
  // A write's response takes about 60 cycles, so after a freeze that lands
  // after m the DELAY write cannot come before about m + 65.
  task automatic block_override_sweep();
    int codes [8] = '{110, 120, 138, 100, 150, 115, 133, 105};
    int starts [12] = '{-10, -4, 2, 8, 14, 20, 26, 32, 38, 44, 50, 56};
    int waits [4] = '{0, 10, 20, 40};
    int channel;
    int entry;
    longint last_word;
    longint after;
    logic [31:0] value;
    bit late;
    block_begin("override_sweep");
    check_formula = 1'b1;
    set_entry(128, UNITY, 0);
    set_entry(127, UNITY - 2000, 3000);
    set_entry(129, UNITY - 2000, 3000);
    foreach (codes[i])
      for (int d = -2; d <= 2; d++) begin
        entry = codes[i] + d;
        if (!coef_known[entry])
          set_entry(entry, 52000 + int'($urandom_range(20000)), 9000);
      end
    reg_write(ADDR_STEP, 32'h0014_0E10);
    step_skew = 16;
    step_gain = 14;
    step_offset = 20;
    reg_write(ADDR_VISIT, 32'h0000_0208);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    freeze_model = 8'hFF;
    wait_cycles(30);
    sequence_arm(1'b0, 8, 2, 0);
    lms_model_on = 1'b1;
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    wait_cycles(30);
    adc_source = SRC_RANDOM;

    channel = 6;
    for (int i = 0; i < 16; i++) begin
      late = (i >= 12);
      channel = (channel + 3) % 8;
      value = {16'd0, 8'(codes[i % 8]), 8'h80};
      after = edges;
      while (!(slot_start_channel == channel && slot_start_word > after) && !finished)
        wait_cycles(1);

      // every word is valid, so the visit ends settle + length - 1 words into the slot
      last_word = slot_start_word + 2 + 256 - 1;
      if (late) begin
        reg_write(ADDR_EST_CTRL, {16'd0, ~(8'd1 << channel), 8'h01});
        freeze_model = ~(8'd1 << channel);
        while (edges < last_word + 1 && !finished)
          wait_cycles(1);
        reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
        freeze_model = 8'hFF;
        wait_cycles(waits[i - 12]);
      end
      else begin
        while (edges < last_word + starts[i] && !finished)
          wait_cycles(1);
      end
      param_write(channel, ADDR_DELAY + 4 * channel, value);
      $display("%0.1f ns: override_sweep: channel %0d frozen %s its visit end, DELAY write complete %0d cycles after the visit's last word, response after %0d",
        $realtime, channel, late ? "after" : "before", param_request_edge - last_word, param_response_edge - last_word);
      reg_check(ADDR_DELAY + 4 * channel, value, $sformatf("DELAY %0d after a write near a visit end", channel));
      reg_check(ADDR_GAIN + 4 * channel, {16'd0, 16'(model_gain[channel])}, $sformatf("GAIN %0d", channel));
      reg_check(ADDR_OFFSET + 4 * channel, {16'd0, 16'(model_offset[channel])}, $sformatf("OFFSET %0d", channel));
      reg_check(ADDR_TRIM + 4 * channel, 32'(model_trim[channel]), $sformatf("TRIM %0d", channel));
    end

    wait_cycles(200);
    adc_source = SRC_IDLE;
    wait_cycles(60);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    sequence_on = 1'b0;
    lms_model_on = 1'b0;
    wait_cycles(300);
    sequence_compare();
    parameters_check("after the sweep");
  endtask

  // DELAY is a time: entry DELAY[15:8] at full rate and (DELAY + 32768) >> 9
  // at half rate, switched with the mode on one word
  task automatic block_mode_taps();
    int delays [8] = '{'h6440, 'h7A40, 'h6A40, 'h7940, 'h8740, 'h9C40, 'h8E40, 'h9540};
    int entry;
    block_begin("mode_taps");
    check_formula = 1'b1;
    adc_source = SRC_RANDOM;
    set_entry(128, UNITY, 0);
    for (int c = 0; c < 8; c++)
      for (int half = 0; half < 2; half++) begin
        entry = entry_index(delays[c], half[0]);
        if (!coef_known[entry])
          set_entry(entry, 50000 + int'($urandom_range(25000)), 9000);
      end
    foreach (delays[i]) begin
      param_write(i, ADDR_GAIN + 4 * i, 32'(int'($urandom_range(6000)) - 3000));
      param_write(i, ADDR_DELAY + 4 * i, 32'(delays[i]));
    end
    wait_cycles(200);

    // estimation paused
    $display("%0.1f ns: mode_taps: lane 2 on entry %0d at full rate, %0d at half rate", $realtime,
      entry_index(delays[2], 1'b0), entry_index(delays[2], 1'b1));
    mode_write(2'b01);
    expect_half = 1'b1;
    $display("%0.1f ns: mode_taps: half rate, response %0d cycles after the request", $realtime,
      mode_response_edge - mode_request_edge);
    wait_cycles(400);
    set_entry(115, 58000, 9000);
    set_entry(121, 70000, 9000);
    param_write(2, ADDR_DELAY + 8, 32'h0000_7340);
    wait_cycles(200);
    expect_half = 1'b0;
    mode_write(2'b00);
    wait_cycles(400);

    // estimation running with short visits, every channel frozen so that the
    // taps stay known, and mode writes at varied distances from the visit ends
    set_entry(97, 57000, 9000);
    set_entry(112, 69000, 9000);
    reg_write(ADDR_STEP, 32'h0000_0000);
    reg_write(ADDR_VISIT, 32'h0000_0108);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    freeze_model = 8'hFF;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(150 + int'($urandom_range(257)));
      if (i % 2 == 0) begin
        mode_write(2'b01);
        expect_half = 1'b1;
      end
      else begin
        expect_half = 1'b0;
        mode_write(2'b00);
      end
      if (i == 2)
        param_write(6, ADDR_DELAY + 24, 32'h0000_6140);
    end
    wait_cycles(300);
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
  endtask

  // a MODE write abandons a visit of channel 3: the reference restarts
  // at channel 0 and walks the even channels, and channel 3 keeps its sums,
  // history and visit count until it is visited again at full rate
  task automatic block_mode_abandon();
    logic [31:0] value;
    logic [63:0] row_before;
    logic [63:0] row_next;
    logic [63:0] row;
    longint sums [3];
    int visits;
    int index;
    block_begin("mode_abandon");
    check_formula = 1'b1;
    set_entry(128, UNITY, 0);
    reg_write(ADDR_STEP, 32'h0000_0000);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
    freeze_model = 8'hFF;

    // one round of short visits, so that channel 3 has history
    reg_write(ADDR_VISIT, 32'h0000_0408);
    wait_cycles(30);
    sequence_arm(1'b0, 8, 4, 0);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF01);
    wait_cycles(30);
    adc_source = SRC_RANDOM;
    while (visits_expected < 8 && !finished)
      wait_cycles(1);
    adc_source = SRC_IDLE;
    wait_cycles(60);
    reg_write(ADDR_VISIT, 32'h0000_0409);
    wait_cycles(30);
    sequence_arm(1'b0, 9, 4, 0);
    adc_source = SRC_RANDOM;

    // about 200 words into the visit of channel 3, so that the write lands
    // about 300 words in
    while (!(slot_start_channel == 3 && edges >= slot_start_word + 4 + 200) && !finished)
      wait_cycles(1);
    visits = int'(visits_expected);
    for (int f = 0; f < 3; f++)
      sums[f] = rsum_model[3][f];
    index = visit_count[3] % 128;
    hist_read(1, 128 + index, row_before);
    sequence_on = 1'b0;
    walk_arm(1'b1, 4 + 512, 0);
    mode_write(2'b01);
    expect_half = 1'b1;
    if (mode_request_edge >= slot_start_word + 4 + 512 - 1)
      fail($sformatf("bench: the MODE write came at edge %0d, after the visit of channel 3 ended", mode_request_edge));
    while (edges <= mode_response_edge + 40 && !finished)
      wait_cycles(1);
    if (walk_changes == 0 || walk_first_edge < mode_request_edge)
      fail($sformatf("adc_ref_sel_o restart at edge %0d, the request's last word at %0d, response at %0d", walk_first_edge,
        mode_request_edge, mode_response_edge));
    // adc_ref_sel_o is 0 while the sequence is stopped for the reload, which
    // takes about 130 cycles before the response, so it cannot move late
    else if (walk_first_edge > mode_response_edge - 40)
      fail($sformatf("adc_ref_sel_o at 0 only from edge %0d, response at %0d after a reload", walk_first_edge,
        mode_response_edge));
    reg_check(ADDR_VISITS, 32'(visits), "VISITS after the abandoned visit");
    reg_check(ADDR_RSUM_SKEW + 12, 32'(sums[0]), "RSUM_SKEW 3 after the abandoned visit");
    reg_check(ADDR_RSUM_GAIN + 12, 32'(sums[1]), "RSUM_GAIN 3 after the abandoned visit");
    reg_check(ADDR_RSUM_OFF + 12, 32'(sums[2]), "RSUM_OFF 3 after the abandoned visit");
    hist_read(1, 128 + index, row);
    if (row !== row_before)
      fail($sformatf("history row %0d of channel 3 is %h after the abandoned visit, was %h", index, row, row_before));
    $display("%0.1f ns: mode_abandon: half rate, request at edge %0d, reference at 0 from edge %0d, response at %0d; %0d visits",
      $realtime, mode_request_edge, walk_first_edge, mode_response_edge, visits);

    // visits of 0, 2 and 4 counted once the reference is at 6
    while (!(walk_last == 6 && walk_changes >= 4) && !finished)
      wait_cycles(1);
    wait_cycles(100);
    reg_check(ADDR_VISITS, 32'(visits + 3), "VISITS after three visits at half rate");
    reg_check(ADDR_RSUM_OFF + 12, 32'(sums[2]), "RSUM_OFF 3 at half rate");

    // full rate again: channel 3 is visited and takes the row of the abandoned visit
    expect_half = 1'b0;
    walk_arm(1'b0, 4 + 512, 0);
    mode_write(2'b00);
    while (edges <= mode_response_edge + 40 && !finished)
      wait_cycles(1);
    if (walk_changes == 0 || walk_first_edge < mode_request_edge)
      fail($sformatf("adc_ref_sel_o restart at edge %0d, the request's last word at %0d, response at %0d", walk_first_edge,
        mode_request_edge, mode_response_edge));
    // adc_ref_sel_o is 0 while the sequence is stopped for the reload, which
    // takes about 130 cycles before the response, so it cannot move late
    else if (walk_first_edge > mode_response_edge - 40)
      fail($sformatf("adc_ref_sel_o at 0 only from edge %0d, response at %0d after a reload", walk_first_edge,
        mode_response_edge));
    while (!(walk_last == 4 && walk_changes >= 5) && !finished)
      wait_cycles(1);
    wait_cycles(100);
    walk_on = 1'b0;
    reg_check(ADDR_VISITS, 32'(visits + 7), "VISITS after four visits at full rate");
    hist_read(1, 128 + index, row);
    hist_read(1, 128 + (index + 1) % 128, row_next);
    if (row === row_before)
      fail($sformatf("history row %0d of channel 3 not written by its visit at full rate", index));
    if (row_next !== 64'd0)
      fail($sformatf("history row %0d of channel 3 is %h, one visit too many counted", (index + 1) % 128, row_next));
    reg_check(ADDR_RSUM_SKEW + 12, 32'(sums[0] + signed_field(longint'(row[63:40]), 24)), "RSUM_SKEW 3 after its visit");
    reg_check(ADDR_RSUM_GAIN + 12, 32'(sums[1] + signed_field(longint'(row[39:16]), 24)), "RSUM_GAIN 3 after its visit");
    reg_check(ADDR_RSUM_OFF + 12, 32'(sums[2] + signed_field(longint'(row[15:0]), 16)), "RSUM_OFF 3 after its visit");
    $display("%0.1f ns: mode_abandon: full rate, channel 3 visited again into history row %0d, %0d visits", $realtime,
      index, visits + 7);
    adc_source = SRC_IDLE;
    wait_cycles(40);
    reg_write(ADDR_EST_CTRL, 32'h0000_FF00);
  endtask

  // A core reset never changes a coefficient word but the one being written.
  // A zero-delay simulation cannot show the race that an asynchronously
  // asserted reset had against the SRAM's clock gate and write enable, so the
  // reset's structure is checked on the netlist, and these check the rule at the ports.
  task automatic reset_fall(real phase);
    @(posedge clk);
    if (phase < 0.0)
      #(period_ns + phase);
    else
      #(phase);
    rst_n = 1'b0;
    model_core_reset();
  endtask

  task automatic block_reset_coefficients();
    int entries [16] = '{5, 17, 33, 50, 66, 81, 99, 115, 140, 161, 177, 190, 203, 222, 238, 251};
    // after the rising edge: early in the cycle, just before the next edge, just after it, mid-cycle
    real phases [4] = '{0.1, -0.01, 0.001, 0.5};
    int waits [12] = '{2, 5, 0, 8, 11, 0, 14, 18, 0, 24, 32, 0};
    logic [31:0] words [$];
    logic [31:0] response [$];
    logic [31:0] value;
    logic [127:0] written;
    logic [127:0] previous;
    logic [127:0] readback;
    longint header_edge;
    int status;
    int target;
    int tries;
    bit got;
    bit in_flight;
    bit took;
    block_begin("reset_coefficients");
    check_formula = 1'b1;
    adc_source = SRC_RANDOM;
    foreach (entries[i])
      coef_write(entries[i], {2'b00, {4{$urandom()}}} & {2'b00, {126{1'b1}}});

    for (int i = 0; i < 12; i++) begin
      in_flight = (i % 3 != 2);
      target = entries[(5 * i) % 16];
      previous = coef_shadow[target];
      written = {2'b00, {4{$urandom()}}} & {2'b00, {126{1'b1}}};
      status = -1;
      if (in_flight) begin
        words.delete();
        words.push_back(make_header(OP_COEF_WRITE, 4, target));
        for (int w = 0; w < 4; w++)
          words.push_back(written[32*w +: 32]);
        fork
          cfg_send(words, 1'b1);
          begin
            wait (outstanding > 0);
            repeat (waits[i]) @(posedge clk);
            reset_fall(phases[i % 4]);
          end
        join
      end
      else begin
        wait_cycles(10);
        reset_fall(phases[i % 4]);
      end
      wait_cycles(3 + i % 3);
      @(negedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      if (in_flight) begin
        cfg_receive(response, header_edge, 20000, got);
        if (!got)
          fail($sformatf("coefficient write %0d across a core reset: no response", target));
        else
          status = response_status(words[0], response, $sformatf("coefficient write %0d across a core reset", target));
      end
      read_after_reset(ADDR_ID, value, tries);
      took = 1'b0;
      foreach (entries[j]) begin
        coef_read(entries[j], readback);
        if (in_flight && entries[j] == target) begin
          if (status == ST_OK && readback !== written)
            fail($sformatf("entry %0d is %h after an OK write and a core reset, written %h", target, readback, written));
          else if (status == ST_CORE_RESET && readback !== previous)
            fail($sformatf("entry %0d is %h after a CORE_RESET write, was %h", target, readback, previous));
          else if (readback !== previous && readback !== written)
            fail($sformatf("entry %0d is %h after a %s write cut by a core reset, neither the old %h nor the new %h", target,
              readback, status_name(status), previous, written));
          if (readback === written) begin
            coef_shadow[target] = written;
            took = 1'b1;
          end
        end
        else if (readback !== coef_shadow[entries[j]])
          fail($sformatf("entry %0d is %h after a core reset, written %h", entries[j], readback, coef_shadow[entries[j]]));
      end
      $display("%0.1f ns: reset_coefficients: rst_n fell %0.3f ns from a rising edge, %s", $realtime, phases[i % 4],
        in_flight ? $sformatf("%0d cycles after the write of entry %0d: %s, %s value kept", waits[i], target,
        status_name(status), took ? "new" : "old")
        : "no write in flight");
    end
  endtask

  // offsets to a quarter LSB on pass-through lanes, over a ramp with both limits
  task automatic block_offset_fraction();
    int offsets [8] = '{64, 32, 16, -16, -64, -32, 48, -48};
    block_begin("offset_fraction");
    check_formula = 1'b1;
    set_entry(128, UNITY, 0);
    offset_words = 0;
    offset_saturated = 0;
    for (int pass = 0; pass < 2; pass++) begin
      adc_source = SRC_IDLE;
      offset_check_on = 1'b0;
      wait_cycles(20);
      for (int c = 0; c < 8; c++)
        param_write(c, ADDR_OFFSET + 4 * c, 32'(offsets[(c + 3 * pass) % 8]));
      offset_check_on = 1'b1;
      adc_source = SRC_RAMP;
      wait_cycles(300);
    end
    offset_check_on = 1'b0;
    adc_source = SRC_IDLE;
    $display("%0.1f ns: offset_fraction: %0d words compared, %0d lane values saturated", $realtime, offset_words,
      offset_saturated);
    if (offset_words < 400 || offset_saturated == 0)
      fail("bench: the ramp did not reach the outputs or the limits");
  endtask

  function automatic bit block_known(string name);
    return name == "gated_loads" || name == "override_sweep" || name == "mode_taps" || name == "mode_abandon"
      || name == "reset_coefficients" || name == "offset_fraction";
  endfunction

  task automatic run_block(string name);
    case (name)
      "gated_loads": block_gated_loads();
      "override_sweep": block_override_sweep();
      "mode_taps": block_mode_taps();
      "mode_abandon": block_mode_abandon();
      "reset_coefficients": block_reset_coefficients();
      "offset_fraction": block_offset_fraction();
      default: fail($sformatf("bench: unknown block %s", name));
    endcase
    block_name = "";
  endtask

  // one test of a run, then its blocks
  task automatic run_test(string name);
    string blocks [$];
    case (name)
      "full_load": test_full_load();
      "partial_load": test_partial_load();
      "idle": test_idle();
      "datapath": begin
        test_datapath();
        blocks.push_back("offset_fraction");
      end
      "config": test_config();
      "core_reset": begin
        test_core_reset();
        blocks.push_back("reset_coefficients");
      end
      "config_reset": test_config_reset();
      "sequence": test_sequence();
      "gaps": test_case_only("gaps");
      "trim_step": test_trim_step();
      "convergence": begin
        config_clock_pause = 1'b1;
        test_case_only("convergence");
      end
      "rounding": begin
        config_clock_pause = 1'b1;
        test_case_only("rounding");
      end
      "mode_and_loads": begin
        start_up();
        blocks = '{"gated_loads", "override_sweep", "mode_taps", "mode_abandon"};
      end
      default: begin
        // one block alone
        if (block_known(name)) begin
          start_up();
          blocks.push_back(name);
        end
        else
          fail($sformatf("unknown test %s", name));
      end
    endcase
    foreach (blocks[i])
      run_block(blocks[i]);
  endtask

  // simulated time that a test may take, in us
  function automatic int test_budget_us(string name);
    if (name == "convergence")
      return 1500;
    if (name == "rounding")
      return 800;
    return 400;
  endfunction

  initial begin : main
    string tests [$];
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    if ($value$plusargs("cases=%s", case_folder))
      $display("cases from %s", case_folder);
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    // a run may name several tests, separated by commas, which run in turn
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    watchdog_us = 0;
    foreach (tests[i])
      watchdog_us += test_budget_us(tests[i]);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    foreach (tests[i])
      run_test(tests[i]);
    wait_cycles(50);
    finish_bench();
  end

endmodule
