module stream_gap_requests_tb;

  localparam int CONFIG_PERIOD_PS = 4000;
  localparam int CONFIG_FIRST_RISE_PS = 2730;

`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 5;
`endif
  localparam int LATENCY = TAPS == 7 ? 9 : 8;
  localparam int K = 48;

  // response bounds: the crossing both ways takes under 12 config cycles, a parameter write waits at most for
  // a visit end seen in its first cycle, whose update and loader job hold it to the apply on word m + K
  // (49 cycles), and a MODE write that changes half_rate then reloads eight lanes of RELOAD_WAIT + 2 cycles.
  // Each bound takes the core part twice.
  localparam int CROSSING_CONFIG_CYCLES = 12;
  localparam int WRITE_HOLD_CYCLES = K + 1 + 4;
  localparam int RELOAD_CYCLES = 8 * (16 + 2);
  localparam int HOLD_LOW_CYCLES = 3000;

  // estimation: VISIT v = 8, G = 1, D = 0, so a slot is 257 valid words
  localparam logic [31:0] VISIT_VALUE = 32'h0000_0108;
  localparam int SLOT_WORDS = 257;
  localparam int TRIM_LATENCY = 3;
  localparam logic [31:0] TRIM_CTRL_VALUE = {4'd0, 4'(TRIM_LATENCY), 8'd32, 8'd192, 8'd64};
  localparam int CHANNEL = 3;
  localparam int SAMPLE = 300;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_COEF_WRITE = 4'd3;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h001;
  localparam logic [11:0] ADDR_EST_CTRL = 12'h002;
  localparam logic [11:0] ADDR_VISIT = 12'h003;
  localparam logic [11:0] ADDR_TRIM_CTRL = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h006;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] CORE_RESET = 8'd6;
  localparam logic [7:0] NO_RESPONSE = 8'hFF;

  // channel parameters: name, value written, and channel CHANNEL's output word (or trim) before and after
  localparam int DELAY = 0;
  localparam int GAIN = 1;
  localparam int OFFSET = 2;
  localparam int TRIM = 3;
  localparam string FIELD_NAME [4] = '{"DELAY", "GAIN", "OFFSET", "TRIM"};
  localparam logic [15:0] FIELD_VALUE [4] = '{16'h4000, 16'h8000, 16'h0C80, 16'h0005};
  localparam int OLD_OUTPUT [4] = '{4 * SAMPLE, 4 * SAMPLE, 4 * SAMPLE, 32};
  localparam int NEW_OUTPUT [4] = '{2 * SAMPLE, 2 * SAMPLE, 4 * SAMPLE - 100, 5};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [95:0] adc_sample_i = '0;
  logic [11:0] adc_ref_i = '0;
  logic adc_valid_i = 1'b0;
  logic [2:0] adc_ref_sel_o;
  logic [47:0] adc_trim_o;
  logic [111:0] dsp_sample_o;
  logic dsp_valid_o;
  logic [31:0] cfg_in_data_i = '0;
  logic cfg_in_valid_i = 1'b0;
  logic cfg_in_last_i = 1'b0;
  logic cfg_in_ready_o;
  logic [31:0] cfg_out_data_o;
  logic cfg_out_valid_o;
  logic cfg_out_last_o;
  logic cfg_out_ready_i = 1'b1;
  logic [255:0] dac_in_data_i = '0;
  logic dac_in_valid_i = 1'b0;
  logic [255:0] dac_out_data_o;
  logic dac_out_valid_o;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  viana_tsc #(.TAPS(TAPS)) dut (.*);

  int errors = 0;
  int trial_errors = 0;

  function automatic void fail(string message);
    errors++;
    trial_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // core clock in whole picoseconds; cycle counts its rising edges
  real period_ns = 1.0;
  longint period_ps;
  longint low_ps;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      cycle++;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(CONFIG_FIRST_RISE_PS / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CONFIG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b0;
      #(CONFIG_PERIOD_PS / 2000.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint write_bound_ps();
    return CROSSING_CONFIG_CYCLES * CONFIG_PERIOD_PS + 2 * WRITE_HOLD_CYCLES * period_ps;
  endfunction

  function automatic longint mode_bound_ps();
    return CROSSING_CONFIG_CYCLES * CONFIG_PERIOD_PS + 2 * (WRITE_HOLD_CYCLES + RELOAD_CYCLES) * period_ps;
  endfunction

  // sample stream: word n is driven in the half cycle before the edge that captures it, and the outputs
  // sampled there are those of cycle n. Channel CHANNEL carries SAMPLE, every other channel and the
  // reference zero, so only CHANNEL's own parameters show at the ports
  bit streaming = 1'b0;
  bit tracking = 1'b0;
  int stream_sample = 0;
  longint gap_first = -1;
  longint gap_end = -1;

  bit word_valid [longint];
  int channel_out [longint];
  int trim_out [longint];
  longint select_change [$];
  int select_from [$];
  int select_to [$];
  int previous_select = -1;
  longint check_from = 0;

  always @(negedge clk) begin
    longint n;
    n = cycle + 1;
    if (tracking) begin
      trim_out[n] = adc_trim_o[6*CHANNEL +: 6];
      if (previous_select >= 0 && adc_ref_sel_o != previous_select) begin
        select_change.push_back(n);
        select_from.push_back(previous_select);
        select_to.push_back(adc_ref_sel_o);
      end
      previous_select = adc_ref_sel_o;
      if (n - LATENCY >= check_from && word_valid.exists(n - LATENCY)) begin
        if (dsp_valid_o !== word_valid[n - LATENCY])
          fail($sformatf("dsp_valid_o is %b in cycle %0d, word %0d was driven with valid %b", dsp_valid_o, n,
            n - LATENCY, word_valid[n - LATENCY]));
        if (dsp_valid_o === 1'b1) begin
          channel_out[n - LATENCY] = int'($signed(dsp_sample_o[14*CHANNEL +: 14]));
        end
      end
    end

    adc_valid_i = streaming && !(gap_first >= 0 && n >= gap_first && n < gap_end);
    adc_sample_i = '0;
    adc_sample_i[12*CHANNEL +: 12] = 12'(stream_sample);
    if (tracking)
      word_valid[n] = adc_valid_i;
  end

  // visits' last words, from the reference select: it names the next slot's channel from that slot's second
  // word on, so a change first seen in cycle n ends a visit on word n - 2 (VISIT.D is 0)
  function automatic int visit_ending_at(longint word);
    foreach (select_change[index])
      if (select_change[index] - 2 == word)
        return 1;
    return 0;
  endfunction

  // response packets, each header with the time and core cycle it was taken
  logic [31:0] header_words [$];
  longint header_times [$];
  longint header_cycles [$];
  logic [31:0] data_words [$];
  bit header_next = 1'b1;

  always @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      header_next = 1'b1;
    end
    else if (cfg_out_valid_o && cfg_out_ready_i) begin
      if (header_next) begin
        header_words.push_back(cfg_out_data_o);
        header_times.push_back(now_ps());
        header_cycles.push_back(cycle);
      end
      else begin
        data_words.push_back(cfg_out_data_o);
      end
      header_next = cfg_out_last_o;
    end

  // one word at a rising config edge; the edge's time and core cycle are kept
  longint taken_ps;
  longint taken_cycle;

  task automatic send_word(logic [31:0] word, bit last);
    @(negedge cfg_clk);
    while (!cfg_in_ready_o)
      @(negedge cfg_clk);
    cfg_in_data_i = word;
    cfg_in_valid_i = 1'b1;
    cfg_in_last_i = last;
    @(posedge cfg_clk);
    taken_ps = now_ps();
    taken_cycle = cycle;
    @(negedge cfg_clk);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;
  endtask

  task automatic take_response(logic [3:0] op, logic [11:0] address, longint wait_ps, output logic [31:0] header,
    output logic [31:0] data, output longint time_ps, output longint at_cycle);
    longint until_ps;
    until_ps = now_ps() + wait_ps;
    while (header_words.size() == 0 && now_ps() < until_ps)
      @(posedge cfg_clk);
    header = '0;
    data = '0;
    time_ps = -1;
    at_cycle = -1;
    if (header_words.size() == 0) begin
      header[23:16] = NO_RESPONSE;
      return;
    end
    header = header_words.pop_front();
    time_ps = header_times.pop_front();
    at_cycle = header_cycles.pop_front();
    if (header[31:28] != op || header[11:0] != address)
      fail($sformatf("response header %08h does not answer op %0d at %03h", header, op, address));
    if (header[27:24] != 4'd0) begin
      while (data_words.size() < int'(header[27:24]))
        @(posedge cfg_clk);
      data = data_words.pop_front();
      for (int word = 1; word < int'(header[27:24]); word++)
        void'(data_words.pop_front());
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] header;
    logic [31:0] data;
    longint time_ps;
    longint at_cycle;
    send_word({OP_REG_WRITE, 4'd1, 12'd0, address}, 1'b0);
    send_word(value, 1'b1);
    take_response(OP_REG_WRITE, address, 2000000, header, data, time_ps, at_cycle);
    if (header[23:16] != OK)
      fail($sformatf("write of register %03h answered with status %0d", address, header[23:16]));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [31:0] header;
    longint time_ps;
    longint at_cycle;
    send_word({OP_REG_READ, 4'd0, 12'd0, address}, 1'b1);
    take_response(OP_REG_READ, address, 2000000, header, value, time_ps, at_cycle);
    status = header[23:16];
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    logic [7:0] status;
    register_read(address, value, status);
    if (status != OK || value !== expected)
      fail($sformatf("%s: register %03h reads %08h (status %0d), expected %08h", what, address, value, status,
        expected));
  endtask

  // one tap set at the centre field; the others zero
  task automatic coefficient_write(int entry, int centre);
    logic [127:0] value;
    logic [31:0] header;
    logic [31:0] data;
    longint time_ps;
    longint at_cycle;
    value = '0;
    value[18*3 +: 18] = 18'(centre);
    send_word({OP_COEF_WRITE, 4'd4, 12'd0, 12'(entry)}, 1'b0);
    for (int word = 0; word < 4; word++)
      send_word(value[32*word +: 32], word == 3);
    take_response(OP_COEF_WRITE, 12'(entry), 2000000, header, data, time_ps, at_cycle);
    if (header[23:16] != OK)
      fail($sformatf("write of coefficient entry %0d answered with status %0d", entry, header[23:16]));
  endtask

  // the config side answers CORE_RESET until it has seen the core leave reset, and the history clear follows
  task automatic wait_core_ready();
    logic [31:0] status;
    logic [7:0] code;
    for (int tries = 0; tries < 200; tries++) begin
      register_read(ADDR_STATUS, status, code);
      if (code == OK && !status[16])
        return;
      if (code != OK && code != CORE_RESET) begin
        fail($sformatf("STATUS read answered with status %0d", code));
        return;
      end
    end
    fail("STATUS: the core never left reset and the history clear");
  endtask

  // a core reset, estimation set up, and the stream running until the first visit end after the set-up
  task automatic start_trial(logic [31:0] mode, logic [31:0] est_ctrl, int sample, output longint last_word);
    streaming = 1'b0;
    tracking = 1'b0;
    gap_first = -1;
    gap_end = -1;
    stream_sample = sample;
    word_valid.delete();
    channel_out.delete();
    trim_out.delete();
    select_change.delete();
    select_from.delete();
    select_to.delete();
    previous_select = -1;
    trial_errors = 0;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    if (mode != 0)
      register_write(ADDR_MODE, mode);
    register_write(ADDR_VISIT, VISIT_VALUE);
    register_write(ADDR_TRIM_CTRL, TRIM_CTRL_VALUE);
    check_from = cycle + 2;
    tracking = 1'b1;
    streaming = 1'b1;
    register_write(ADDR_EST_CTRL, est_ctrl);

    wait (select_change.size() != 0);
    last_word = select_change[0] - 2;
  endtask

  // valid words from word first on
  task automatic resume_at(longint first);
    gap_end = first;
  endtask

  // the request's last word, some cycles after a core cycle
  task automatic wait_for_word(longint word);
    while (cycle + 1 < word)
      @(negedge clk);
  endtask

  function automatic string nanoseconds(longint time_ps);
    return $sformatf("%0.1f ns", time_ps / 1000.0);
  endfunction

  // the first word on which a parameter write shows at the ports, from the sample path or adc_trim_o; words
  // that were not valid hide it, so it may lie in a range
  task automatic effect_word(string name, int field, longint from_word, longint to_word, output longint first, output longint last);
    longint last_old;
    longint first_new;
    last_old = -1;
    first_new = -1;
    for (longint n = from_word; n <= to_word; n++) begin
      int value;
      longint word;
      if (field == TRIM) begin
        if (!trim_out.exists(n))
          continue;
        value = trim_out[n];
        word = n + TRIM_LATENCY;
      end
      else begin
        if (!channel_out.exists(n))
          continue;
        value = channel_out[n];
        word = n;
      end
      if (value == OLD_OUTPUT[field] && first_new < 0) begin
        last_old = word;
      end
      else if (value == NEW_OUTPUT[field]) begin
        if (first_new < 0)
          first_new = word;
      end
      else begin
        fail($sformatf("%s: channel %0d shows %0d on word %0d, neither %0d before the write nor %0d after it", name,
          CHANNEL, value, word, OLD_OUTPUT[field], NEW_OUTPUT[field]));
      end
    end
    first = last_old + 1;
    last = first_new;
    if (last_old < 0 || first_new < 0) begin
      fail($sformatf("%s: no change from %0d to %0d seen on channel %0d between words %0d and %0d", name,
        OLD_OUTPUT[field], NEW_OUTPUT[field], CHANNEL, from_word, to_word));
      first = -1;
      last = -1;
    end
  endtask

  // figures for the summary: the longest responses, and where the writes of the resume sweep applied against
  // the visit end that the gap held
  longint longest_write_ps = 0;
  longint longest_mode_ps = 0;
  int applied_before = 0;
  int applied_next = 0;
  int applied_after = 0;
  longint nearest_after = -1;

  // read inside the core for the summary only, because no port shows it: parameter writes whose first cycle
  // in the register file sees a visit end, which the sweep must reach. The checks use the ports.
  int began_on_visit_end = 0;
  bit executing_before = 1'b0;

  always @(negedge clk) begin
    if (dut.u_regs.executing && !executing_before && dut.u_regs.writing && dut.u_regs.parameter_register &&
        dut.u_lms.ending)
      began_on_visit_end++;
    executing_before = dut.u_regs.executing;
  end

  // a parameter write of channel CHANNEL with adc_valid_i low from word m - early on, m the last word of the
  // next visit. With resume_delay < 0 the stream stays low until the response (or HOLD_LOW_CYCLES), else
  // it resumes resume_delay cycles after the core cycle in which the request's last word was taken. With
  // config_reset, a config reset follows the write at once and a REG_READ of ID must be answered instead.
  task automatic parameter_trial(int field, int early, int resume_delay, bit config_reset);
    string name;
    longint previous_last;
    longint last_word;
    longint request_cycle;
    longint request_ps;
    longint response_ps;
    longint response_cycle;
    longint resumed;
    longint first;
    longint last;
    longint visit_word;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] code;
    logic [11:0] address;
    string answer;
    string effect;

    name = $sformatf("%s %0d write, valid low from word m%s", FIELD_NAME[field], CHANNEL,
      early == 0 ? "" : $sformatf("-%0d", early));
    if (resume_delay >= 0)
      name = $sformatf("%s to %0d cycles after its last word", name, resume_delay);
    if (config_reset)
      name = $sformatf("%s, then a config reset and a REG_READ of ID", name);
    address = 12'h010 + 12'(4 * CHANNEL + field);

    start_trial(0, 32'h1 | (32'h1 << (8 + CHANNEL)), SAMPLE, previous_last);
    last_word = previous_last + SLOT_WORDS;
    gap_end = 64'h7FFF_FFFF_FFFF_FFFF;
    gap_first = last_word - early;

    wait_for_word(last_word + 3);
    send_word({OP_REG_WRITE, 4'd1, 12'd0, address}, 1'b0);
    send_word({16'd0, FIELD_VALUE[field]}, 1'b1);
    request_ps = taken_ps;
    request_cycle = taken_cycle;
    if (resume_delay >= 0)
      resume_at(request_cycle + resume_delay);

    if (config_reset) begin
      // the write's own response may come before the reset; after it only the ID read's may come
      repeat (3) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      while (header_words.size() != 0) begin
        take_response(OP_REG_WRITE, address, 0, header, data, response_ps, response_cycle);
        if (header[23:16] != OK)
          fail($sformatf("%s: the write answered with status %0d before the config reset", name, header[23:16]));
      end
      send_word({OP_REG_READ, 4'd0, 12'd0, ADDR_ID}, 1'b1);
      request_ps = taken_ps;
      request_cycle = taken_cycle;
      take_response(OP_REG_READ, ADDR_ID, HOLD_LOW_CYCLES * period_ps, header, data, response_ps, response_cycle);
      if (response_ps >= 0 && (header[23:16] != OK || data !== {24'h7A5C00, 8'(TAPS)}))
        fail($sformatf("%s: ID read answered %08h with status %0d", name, data, header[23:16]));
    end
    else begin
      take_response(OP_REG_WRITE, address, HOLD_LOW_CYCLES * period_ps, header, data, response_ps, response_cycle);
      if (response_ps >= 0 && header[23:16] != OK)
        fail($sformatf("%s: answered with status %0d", name, header[23:16]));
    end

    // the bound holds whatever adc_valid_i does; a response that never came is waited for once valid words resume
    if (response_ps < 0 || response_ps - request_ps > write_bound_ps()) begin
      fail($sformatf("%s: no response within %s of the request's last word (%s)", name, nanoseconds(write_bound_ps()),
        response_ps < 0 ? $sformatf("none in %0d cycles", HOLD_LOW_CYCLES) : $sformatf("answered after %s",
        nanoseconds(response_ps - request_ps))));
    end
    if (response_ps < 0) begin
      resumed = cycle + 2;
      resume_at(resumed);
      take_response(config_reset ? OP_REG_READ : OP_REG_WRITE, config_reset ? ADDR_ID : address, 2000 * period_ps,
        header, data, response_ps, response_cycle);
      answer = response_ps < 0 ? "no response after valid words resumed"
        : $sformatf("answered %0d cycles after valid words resumed", response_cycle - resumed);
    end
    else begin
      if (resume_delay < 0)
        resume_at(cycle + 2);
      answer = $sformatf("answered after %s", nanoseconds(response_ps - request_ps));
      if (!config_reset) begin
        if (response_ps - request_ps > longest_write_ps)
          longest_write_ps = response_ps - request_ps;
      end
    end

    // the visit that the gap held ends on its first or second valid word
    wait (gap_end < 64'h7FFF_FFFF_FFFF_FFFF && cycle > gap_end + 2 * K + LATENCY + 40);
    visit_word = -1;
    foreach (select_change[index])
      if (select_change[index] - 2 > previous_last && visit_word < 0)
        visit_word = select_change[index] - 2;
    if (visit_word < 0)
      fail($sformatf("%s: no visit end after the gap", name));
    else if (visit_word != gap_end + early)
      fail($sformatf("%s: the visit ended on word %0d, not on valid word %0d after the gap (%0d)", name, visit_word,
        early + 1, gap_end + early));

    // the write, where it was performed, applies like a visit end on a word that is never a visit's last
    effect = "";
    if (config_reset) begin
      register_read(address, value, code);
      if (code != OK || (value !== {16'd0, FIELD_VALUE[field]} && value !== (field == DELAY ? 32'h8000 : 32'h0)))
        fail($sformatf("%s: %s reads %08h (status %0d), neither the old nor the written value", name,
          FIELD_NAME[field], value, code));
      effect = $sformatf("%s reads %04h after it", FIELD_NAME[field], value[15:0]);
    end
    else begin
      effect_word(name, field, request_cycle - 4, cycle - LATENCY - 2, first, last);
      if (first >= 0) begin
        longint applied_first;
        longint applied_last;
        bit in_window;
        applied_first = first - K;
        applied_last = last - K;
        in_window = 1'b0;
        for (longint word = applied_first; word <= applied_last; word++) begin
          if (visit_ending_at(word))
            fail($sformatf("%s: the write takes effect on word %0d, the change word of the visit that ends on word %0d",
              name, word + K, word));
          if (word > request_cycle && word < response_cycle)
            in_window = 1'b1;
        end
        if (!in_window)
          fail($sformatf("%s: the write applies as of word %0d to %0d, outside the request's last word (%0d) and the response (%0d)",
            name, applied_first, applied_last, request_cycle, response_cycle));
        effect = first == last ? $sformatf("applies as of word m' %s", relative(applied_first - visit_word))
          : $sformatf("applies as of a word from m' %s to m' %s, hidden by the gap", relative(applied_first - visit_word),
          relative(applied_last - visit_word));
        if (resume_delay >= 0 && first == last) begin
          if (applied_first == visit_word - 1)
            applied_next++;
          if (applied_first < visit_word) begin
            applied_before++;
          end
          else begin
            applied_after++;
            if (nearest_after < 0 || applied_first - visit_word < nearest_after)
              nearest_after = applied_first - visit_word;
          end
        end
      end
      register_check(address, {16'd0, FIELD_VALUE[field]}, name);
    end

    if (header_words.size() != 0)
      fail($sformatf("%s: %0d responses left over", name, header_words.size()));
    if (!config_reset && effect != "")
      effect = $sformatf("%s (m' = %0d, the visit's last word)", effect, visit_word);
    $display("%s: %s%s%s", name, answer, effect == "" ? "" : $sformatf(", %s", effect), trial_errors == 0 ? "" : "  FAIL");
  endtask

  function automatic string relative(longint value);
    return $sformatf("%s %0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  // a MODE write that toggles half_rate, with adc_valid_i low from word m - early on, on a zero stream with
  // every channel estimated
  task automatic mode_trial(bit target, int early);
    string name;
    longint previous_last;
    longint last_word;
    longint request_ps;
    longint request_cycle;
    longint response_ps;
    longint response_cycle;
    longint resumed;
    logic [31:0] header;
    logic [31:0] data;
    string answer;
    int restart_index;

    name = $sformatf("MODE write of half_rate %0d, valid low from word m%s", target,
      early == 0 ? "" : $sformatf("-%0d", early));
    start_trial(target ? 32'h0 : 32'h1, 32'h1, 0, previous_last);
    last_word = previous_last + SLOT_WORDS;
    gap_end = 64'h7FFF_FFFF_FFFF_FFFF;
    gap_first = last_word - early;

    wait_for_word(last_word + 3);
    send_word({OP_REG_WRITE, 4'd1, 12'd0, ADDR_MODE}, 1'b0);
    send_word({31'd0, target}, 1'b1);
    request_ps = taken_ps;
    request_cycle = taken_cycle;
    take_response(OP_REG_WRITE, ADDR_MODE, HOLD_LOW_CYCLES * period_ps, header, data, response_ps, response_cycle);
    if (response_ps >= 0 && header[23:16] != OK)
      fail($sformatf("%s: answered with status %0d", name, header[23:16]));

    if (response_ps < 0 || response_ps - request_ps > mode_bound_ps()) begin
      fail($sformatf("%s: no response within %s of the request's last word (%s)", name, nanoseconds(mode_bound_ps()),
        response_ps < 0 ? $sformatf("none in %0d cycles", HOLD_LOW_CYCLES) : $sformatf("answered after %s",
        nanoseconds(response_ps - request_ps))));
    end
    resumed = cycle + 2;
    resume_at(resumed);
    if (response_ps < 0) begin
      take_response(OP_REG_WRITE, ADDR_MODE, 2000 * period_ps, header, data, response_ps, response_cycle);
      answer = response_ps < 0 ? "no response after valid words resumed"
        : $sformatf("answered %0d cycles after valid words resumed", response_cycle - resumed);
    end
    else begin
      answer = $sformatf("answered after %s", nanoseconds(response_ps - request_ps));
      if (response_ps - request_ps > longest_mode_ps)
        longest_mode_ps = response_ps - request_ps;
    end

    // the sequence restarts in the new mode: channel 0's slot, then channel 2 at half rate or 1 at full rate
    wait (cycle > (response_cycle > resumed ? response_cycle : resumed) + SLOT_WORDS + 40);
    restart_index = -1;
    foreach (select_change[index])
      if (select_change[index] > response_cycle && restart_index < 0)
        restart_index = index;
    if (response_ps >= 0 && (restart_index < 0 || select_from[restart_index] != 0 ||
        select_to[restart_index] != (target ? 2 : 1)))
      fail($sformatf("%s: after the response the reference select %s, not from 0 to %0d", name,
        restart_index < 0 ? "never moved" : $sformatf("moved from %0d to %0d", select_from[restart_index],
        select_to[restart_index]), target ? 2 : 1));
    register_check(ADDR_MODE, {31'd0, target}, name);

    if (header_words.size() != 0)
      fail($sformatf("%s: %0d responses left over", name, header_words.size()));
    $display("%s: %s%s", name, answer, trial_errors == 0 ? "" : "  FAIL");
  endtask

  initial begin
    int first_delay;
    int last_delay;
    logic [31:0] value;
    logic [7:0] code;

    // resumes of the sweep, in cycles after the request's last word
    if (!$value$plusargs("first_delay=%d", first_delay))
      first_delay = 4;
    if (!$value$plusargs("last_delay=%d", last_delay))
      last_delay = 24;

    // resets, then the taps: entry 128 for every channel at DELAY 0x8000, and a half-gain entry for 0x4000
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_core_ready();
    register_check(ADDR_ID, {24'h7A5C00, 8'(TAPS)}, "ID");
    coefficient_write(128, 65536);
    coefficient_write(64, 32768);

    $display("core period %0.3f ns, TAPS %0d, channel %0d, bounds %s for a parameter write and %s for a MODE write",
      period_ps / 1000.0, TAPS, CHANNEL, nanoseconds(write_bound_ps()), nanoseconds(mode_bound_ps()));

    // parameter writes with the stream held low
    for (int early = 0; early <= 2; early++)
      for (int field = DELAY; field <= TRIM; field++)
        parameter_trial(field, early, -1, 1'b0);

    // a config reset while the write waits
    for (int early = 0; early <= 1; early++)
      parameter_trial(DELAY, early, -1, 1'b1);

    // MODE writes that change half_rate
    for (int early = 0; early <= 2; early++) begin
      mode_trial(1'b1, early);
      mode_trial(1'b0, early);
    end

    // valid words resuming around the write, so that the visit end meets it
    for (int field = DELAY; field <= TRIM; field++)
      for (int delay = first_delay; delay <= last_delay; delay++)
        parameter_trial(field, 0, delay, 1'b0);
    for (int delay = first_delay; delay <= last_delay; delay++)
      parameter_trial(DELAY, 1, delay, 1'b0);

    $display("longest response: %s to a parameter write (bound %s), %s to a MODE write (bound %s)",
      nanoseconds(longest_write_ps), nanoseconds(write_bound_ps()), nanoseconds(longest_mode_ps),
      nanoseconds(mode_bound_ps()));
    $display("resume sweep: %0d writes applied before the visit's last word m' (%0d on m' - 1), %0d after it (nearest m' + %0d); %0d writes began in a cycle that saw a visit end",
      applied_before, applied_next, applied_after, nearest_after, began_on_visit_end);
    if (began_on_visit_end == 0)
      fail("the resume sweep never had a write begin in a cycle that saw a visit end");
    if (errors == 0) begin
      $display("STREAM-GAP-REQUESTS PASS");
    end
    else begin
      $display("STREAM-GAP-REQUESTS FAIL (%0d errors)", errors);
      $error("stream gap requests failed");
    end
    $finish;
  end

  // time-out
  initial begin
    #2000000;
    $display("STREAM-GAP-REQUESTS FAIL (timed out)");
    $error("stream gap requests timed out");
    $finish;
  end

endmodule
