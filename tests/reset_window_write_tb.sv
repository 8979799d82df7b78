module reset_window_write_tb;

  localparam int CONFIG_PERIOD_PS = 4000;
  localparam int CONFIG_FIRST_RISE_PS = 2730;
  localparam int EDGE_MARGIN_PS = 20;
  localparam int RESET_CYCLES = 200;
  localparam int RESPONSE_WAIT_CYCLES = RESET_CYCLES + 200;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_STEP = 12'h004;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] CORE_RESET = 8'd6;
  localparam logic [7:0] ABORTED = 8'd7;

  // STEP: reset value, the value written before each reset and the value of the write under test
  localparam logic [31:0] STEP_RESET = 32'h000C_1013;
  localparam logic [31:0] STEP_PRIOR = 32'h0008_090A;
  localparam logic [31:0] STEP_WRITTEN = 32'h000A_0E11;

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

  viana_tsc dut (.*);

  int errors = 0;
  int offset_errors = 0;

  function automatic void fail(string message);
    errors++;
    offset_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // core clock in whole picoseconds, so that the bench knows the time of every edge
  real period_ns = 1.0;
  longint period_ps;
  longint low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // config clock at 250 MHz, its phase unrelated to the core clock's
  initial begin
    #(CONFIG_FIRST_RISE_PS / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CONFIG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b0;
      #(CONFIG_PERIOD_PS / 2000.0);
    end
  end

  function automatic longint config_rise_ps(longint index);
    return CONFIG_FIRST_RISE_PS + index * CONFIG_PERIOD_PS;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit clear_of_core_edges(longint time_ps);
    longint phase;
    phase = time_ps % period_ps;
    return phase >= EDGE_MARGIN_PS && period_ps - phase >= EDGE_MARGIN_PS &&
      (phase - low_ps >= EDGE_MARGIN_PS || low_ps - phase >= EDGE_MARGIN_PS);
  endfunction

  // the core's own reset, entered and left on core edges
  longint entry_ps = -1;
  longint exit_ps = -1;

  always @(posedge dut.rst)
    entry_ps = now_ps();

  always @(negedge dut.rst)
    exit_ps = now_ps();

  // response packets: each header with the time it was taken
  logic [31:0] header_words [$];
  longint header_times [$];
  logic [31:0] data_words [$];
  bit header_next = 1'b1;

  always @(posedge cfg_clk)
    if (cfg_out_valid_o && cfg_out_ready_i) begin
      if (header_next) begin
        header_words.push_back(cfg_out_data_o);
        header_times.push_back(now_ps());
      end
      else begin
        data_words.push_back(cfg_out_data_o);
      end
      header_next = cfg_out_last_o;
    end

  // writes of STEP that the register file performs
  int performs = 0;
  longint perform_ps = -1;

  always @(negedge clk)
    if (dut.u_regs.perform && dut.u_regs.request_address == ADDR_STEP && !dut.rst) begin
      performs++;
      perform_ps = now_ps();
    end

  task automatic send_word(logic [31:0] word, bit last);
    @(negedge cfg_clk);
    while (!cfg_in_ready_o)
      @(negedge cfg_clk);
    cfg_in_data_i = word;
    cfg_in_valid_i = 1'b1;
    cfg_in_last_i = last;
    @(negedge cfg_clk);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;
  endtask

  task automatic take_response(logic [3:0] op, logic [11:0] address, int wait_cycles, output logic [31:0] header,
    output logic [31:0] data, output longint time_ps);
    int waited;
    waited = 0;
    while (header_words.size() == 0 && waited < wait_cycles) begin
      @(posedge cfg_clk);
      waited++;
    end
    header = '0;
    data = '0;
    time_ps = -1;
    if (header_words.size() == 0) begin
      header[23:16] = 8'hFF;
      return;
    end
    header = header_words.pop_front();
    time_ps = header_times.pop_front();
    if (header[31:28] != op || header[11:0] != address)
      fail($sformatf("response header %08h does not answer op %0d at %03h", header, op, address));
    if (header[27:24] != 4'd0) begin
      wait (data_words.size() != 0);
      data = data_words.pop_front();
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] header;
    logic [31:0] data;
    longint time_ps;
    send_word({OP_REG_WRITE, 4'd1, 12'd0, address}, 1'b0);
    send_word(value, 1'b1);
    take_response(OP_REG_WRITE, address, 400, header, data, time_ps);
    if (header[23:16] != OK)
      fail($sformatf("write of register %03h answered with status %0d", address, header[23:16]));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [31:0] header;
    longint time_ps;
    send_word({OP_REG_READ, 4'd0, 12'd0, address}, 1'b1);
    take_response(OP_REG_READ, address, 400, header, value, time_ps);
    status = header[23:16];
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

  function automatic string code_name(logic [7:0] code);
    case (code)
      OK: return "OK";
      CORE_RESET: return "CORE_RESET";
      ABORTED: return "ABORTED";
      8'hFF: return "none";
      default: return $sformatf("status %0d", code);
    endcase
  endfunction

  function automatic string phase_name(longint time_ps);
    if (time_ps < 0)
      return "-";
    if (time_ps < entry_ps)
      return "before reset";
    if (exit_ps < entry_ps || time_ps < exit_ps)
      return "in reset";
    return "after reset";
  endfunction

  function automatic string value_name(logic [31:0] value);
    if (value === STEP_RESET)
      return "reset value";
    if (value === STEP_WRITTEN)
      return "written value";
    if (value === STEP_PRIOR)
      return "value before reset";
    return $sformatf("%08h", value);
  endfunction

  // one STEP write whose last word the config side takes offset_ps after rst_n falls, inside a core reset of
  // RESET_CYCLES config cycles
  int held = 0;
  int first_code = -1;
  int last_code = -1;
  int offsets = 0;
  string runs [$];
  longint run_first [$];
  longint run_last [$];

  task automatic trial(longint offset_ps);
    longint index;
    longint fall_ps;
    longint rise_ps;
    longint response_ps;
    longint word_ps;
    int performs_before;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] code;
    logic [7:0] read_code;
    string perform_phase;
    string timing;
    string outcome;

    offset_errors = 0;

    // known value before the reset
    register_write(ADDR_STEP, STEP_PRIOR);
    register_read(ADDR_STEP, value, read_code);
    if (read_code != OK || value !== STEP_PRIOR)
      fail($sformatf("STEP reads %08h (status %0d) before the reset, expected %08h", value, read_code, STEP_PRIOR));

    // the last word at least four config edges ahead, and the fall of rst_n still to come
    index = (now_ps() - CONFIG_FIRST_RISE_PS) / CONFIG_PERIOD_PS + 4;
    while (config_rise_ps(index) - offset_ps < now_ps() + CONFIG_PERIOD_PS)
      index++;
    word_ps = config_rise_ps(index);
    fall_ps = word_ps - offset_ps;
    // a fall on a core edge would race the synchronizer, so it moves a little earlier
    if (!clear_of_core_edges(fall_ps))
      fall_ps -= 2 * EDGE_MARGIN_PS;
    rise_ps = fall_ps + RESET_CYCLES * CONFIG_PERIOD_PS;

    entry_ps = -1;
    exit_ps = -1;
    performs_before = performs;
    perform_ps = -1;

    fork
      begin
        #((fall_ps - now_ps()) / 1000.0);
        rst_n = 1'b0;
        #((rise_ps - now_ps()) / 1000.0);
        rst_n = 1'b1;
      end
    join_none

    // header and data word on consecutive config edges
    #((config_rise_ps(index - 1) - CONFIG_PERIOD_PS / 4 - now_ps()) / 1000.0);
    if (!cfg_in_ready_o)
      fail("config side not ready for the header");
    cfg_in_data_i = {OP_REG_WRITE, 4'd1, 12'd0, ADDR_STEP};
    cfg_in_valid_i = 1'b1;
    cfg_in_last_i = 1'b0;
    #(CONFIG_PERIOD_PS / 1000.0);
    if (!cfg_in_ready_o)
      fail("config side not ready for the data word");
    cfg_in_data_i = STEP_WRITTEN;
    cfg_in_last_i = 1'b1;
    #(CONFIG_PERIOD_PS / 1000.0);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;

    take_response(OP_REG_WRITE, ADDR_STEP, RESPONSE_WAIT_CYCLES, header, data, response_ps);
    code = header[23:16];
    if (response_ps < 0) begin
      fail($sformatf("offset %0d ps: no response to the STEP write within %0d config cycles", offset_ps,
        RESPONSE_WAIT_CYCLES));
      // the config side still holds the request, so only its own reset frees it
      cfg_rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      cfg_rst_n = 1'b1;
    end

    // the core back, then STEP
    wait (exit_ps >= 0);
    wait_core_ready();
    register_read(ADDR_STEP, value, read_code);
    if (read_code != OK)
      fail($sformatf("STEP read after the reset answered with status %0d", read_code));
    repeat (20) @(posedge cfg_clk);

    // one response per request: the write, the STATUS reads and the STEP read were each answered once
    if (header_words.size() != 0)
      fail($sformatf("offset %0d ps: %0d responses left over, the first %08h", offset_ps, header_words.size(),
        header_words[0]));
    header_words.delete();
    header_times.delete();
    data_words.delete();

    if (performs - performs_before == 0)
      perform_phase = "not performed";
    else if (performs - performs_before == 1)
      perform_phase = $sformatf("performed %s", phase_name(perform_ps));
    else
      perform_phase = $sformatf("performed %0d times", performs - performs_before);

    // what the interface document allows
    if (!(code inside {OK, CORE_RESET, ABORTED}) && response_ps >= 0)
      fail($sformatf("offset %0d ps: the write answered with status %0d", offset_ps, code));
    if (performs - performs_before > 1)
      fail($sformatf("offset %0d ps: the write performed %0d times", offset_ps, performs - performs_before));
    if (code == CORE_RESET && performs != performs_before)
      fail($sformatf("offset %0d ps: CORE_RESET, but the write was performed", offset_ps));
    if (code == OK && performs == performs_before)
      fail($sformatf("offset %0d ps: OK, but the write was not performed", offset_ps));
    if (value !== STEP_RESET && value !== STEP_WRITTEN)
      fail($sformatf("offset %0d ps: STEP holds neither its reset value nor the written value after the reset: %08h",
        offset_ps, value));
    if (value === STEP_WRITTEN && code != OK)
      fail($sformatf("offset %0d ps: %s, but STEP holds the written value after the reset", offset_ps,
        code_name(code)));
    if (value === STEP_WRITTEN && code == OK && response_ps < exit_ps)
      fail($sformatf("offset %0d ps: OK %s, but STEP holds the written value after the reset", offset_ps,
        phase_name(response_ps)));
    if (value === STEP_WRITTEN && performs == performs_before + 1 && perform_ps < exit_ps)
      fail($sformatf("offset %0d ps: the write performed %s, but STEP holds the written value after the reset",
        offset_ps, phase_name(perform_ps)));
    if (value === STEP_RESET && performs == performs_before + 1 && perform_ps >= exit_ps)
      fail($sformatf("offset %0d ps: the write performed after the reset, but STEP holds its reset value",
        offset_ps));

    if (response_ps >= 0 && response_ps >= exit_ps)
      held++;
    if (offsets == 0)
      first_code = code;
    last_code = code;
    offsets++;

    if (response_ps < 0)
      timing = "";
    else if (response_ps >= exit_ps)
      timing = $sformatf(" (%0.1f ns after the core left reset)", (response_ps - exit_ps) / 1000.0);
    else
      timing = $sformatf(" (%0.1f ns after rst_n fell)", (response_ps - fall_ps) / 1000.0);
    $display("offset %0d ps (%0.2f config cycles): %s %s, %s, STEP after reset: %s%s%s", word_ps - fall_ps,
      real'(word_ps - fall_ps) / CONFIG_PERIOD_PS, code_name(code), phase_name(response_ps), perform_phase,
      value_name(value), timing, offset_errors == 0 ? "" : "  VIOLATION");
    outcome = $sformatf("%s %s the core left reset, %s, STEP after reset: %s", code_name(code),
      response_ps >= exit_ps ? "after" : "before", perform_phase, value_name(value));

    // runs of offsets with one outcome, for the summary
    if (runs.size() == 0 || runs[$] != outcome) begin
      runs.push_back(outcome);
      run_first.push_back(word_ps - fall_ps);
      run_last.push_back(word_ps - fall_ps);
    end
    else begin
      run_last[$] = word_ps - fall_ps;
    end
  endtask

  initial begin
    longint first_ps;
    longint last_ps;
    longint step_ps;
    logic [31:0] value;
    logic [7:0] code;

    // offsets of the last word from the fall of rst_n, later is positive
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -48000;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 16000;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 250;

    // time-out, at 3 us an offset
    fork
      begin
        #((((last_ps - first_ps) / step_ps + 1) * 3000.0 + 10000.0));
        $display("RESET-WINDOW-WRITE FAIL (timed out)");
        $error("reset window write case timed out");
        $finish;
      end
    join_none

    // resets
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    wait_core_ready();
    register_read(ADDR_STEP, value, code);
    if (code != OK || value !== STEP_RESET)
      fail($sformatf("STEP reads %08h (status %0d) after the first reset, expected %08h", value, code, STEP_RESET));

    $display("core period %0.3f ns, rst_n low for %0d config cycles, offsets %0d to %0d ps in steps of %0d ps",
      period_ps / 1000.0, RESET_CYCLES, first_ps, last_ps, step_ps);
    for (longint offset_ps = first_ps; offset_ps <= last_ps; offset_ps += step_ps)
      trial(offset_ps);

    // the sweep must span the window: a write done before the reset, and CORE_RESET at the far end
    if (first_code != OK)
      fail($sformatf("first offset answered %s, so the sweep starts inside the window", code_name(first_code)));
    if (last_code != CORE_RESET)
      fail($sformatf("last offset answered %s, so the sweep ends inside the window", code_name(last_code)));

    foreach (runs[run])
      $display("window %+0.2f to %+0.2f config cycles (%0d to %0d ps): %s", real'(run_first[run]) / CONFIG_PERIOD_PS,
        real'(run_last[run]) / CONFIG_PERIOD_PS, run_first[run], run_last[run], runs[run]);
    $display("responses held through the whole reset: %0d of %0d offsets", held, offsets);
    if (errors == 0) begin
      $display("RESET-WINDOW-WRITE PASS");
    end
    else begin
      $display("RESET-WINDOW-WRITE FAIL (%0d errors)", errors);
      $error("reset window write case failed");
    end
    $finish;
  end

endmodule
