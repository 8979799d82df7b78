module config_reset_command_tb;

  localparam int CONFIG_PERIOD_PS = 4000;
  localparam int CONFIG_FIRST_RISE_PS = 2730;
  localparam int RESET_CYCLES = 8;

`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 5;
`endif

  // the REG_READ of ID after the second config reset: the crossing both ways and a core that may still be
  // performing B, a register read of one cycle
  localparam int READ_BOUND_CONFIG_CYCLES = 20;

  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_HIST_READ = 4'd5;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_HISTORY = 12'h000;
  localparam logic [31:0] ID_VALUE = {24'h7A5C00, 8'(TAPS)};

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] CORE_RESET = 8'd6;
  localparam logic [7:0] NO_RESPONSE = 8'hFF;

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

  // core clock in whole picoseconds; edge k rises at low_ps + (k - 1) * period_ps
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

  function automatic longint core_edge_ps(longint index);
    return low_ps + (index - 1) * period_ps;
  endfunction

  // first core edge at or after a time
  function automatic longint core_edge_after(longint time_ps);
    return (time_ps - low_ps + period_ps - 1) / period_ps + 1;
  endfunction

  function automatic longint config_edge_ps(longint index);
    return CONFIG_FIRST_RISE_PS + index * CONFIG_PERIOD_PS;
  endfunction

  function automatic string nanoseconds(longint time_ps);
    return $sformatf("%0.2f ns", time_ps / 1000.0);
  endfunction

  // read inside the core, because no port shows which command words the core took or when it finished A:
  // the edge at which the core leaves reset, the edge that ends A's response cycle, and each command taken
  longint leave_ps = -1;
  longint finish_a_ps = -1;
  longint accept_ps [$];
  logic [3:0] accept_op [$];
  logic [11:0] accept_address [$];
  bit accept_next = 1'b0;

  always @(negedge dut.rst)
    leave_ps = now_ps();

  always @(negedge clk) begin
    if (accept_next) begin
      accept_op.push_back(dut.u_cfg_cdc.request_op);
      accept_address.push_back(dut.u_cfg_cdc.request_address);
    end
    accept_next = 1'b0;
    if (!dut.rst && dut.u_cfg_cdc.accept) begin
      accept_ps.push_back(core_edge_ps(cycle + 1));
      accept_next = 1'b1;
    end
    if (!dut.rst && dut.u_regs.respond && dut.u_regs.request_op == OP_HIST_READ && finish_a_ps < 0)
      finish_a_ps = core_edge_ps(cycle + 1);
  end

  // response packets, each header with the time it was taken; a config reset restarts the framing
  logic [31:0] header_words [$];
  longint header_times [$];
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
      end
      else begin
        data_words.push_back(cfg_out_data_o);
      end
      header_next = cfg_out_last_o;
    end

  longint taken_ps;

  task automatic send_word(logic [31:0] word, bit last);
    @(negedge cfg_clk);
    while (!cfg_in_ready_o)
      @(negedge cfg_clk);
    cfg_in_data_i = word;
    cfg_in_valid_i = 1'b1;
    cfg_in_last_i = last;
    @(posedge cfg_clk);
    taken_ps = now_ps();
    @(negedge cfg_clk);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;
  endtask

  task automatic take_response(logic [3:0] op, logic [11:0] address, longint wait_ps, output logic [31:0] header,
    output logic [31:0] data, output longint time_ps);
    longint until_ps;
    until_ps = now_ps() + wait_ps;
    while (header_words.size() == 0 && now_ps() < until_ps)
      @(posedge cfg_clk);
    header = '0;
    data = '0;
    time_ps = -1;
    if (header_words.size() == 0) begin
      header[23:16] = NO_RESPONSE;
      return;
    end
    header = header_words.pop_front();
    time_ps = header_times.pop_front();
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

  task automatic register_read(logic [11:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [31:0] header;
    longint time_ps;
    send_word({OP_REG_READ, 4'd0, 12'd0, address}, 1'b1);
    take_response(OP_REG_READ, address, 2000000, header, value, time_ps);
    status = header[23:16];
  endtask

  // the config side answers CORE_RESET until it has seen the core leave reset
  task automatic wait_core_seen();
    logic [31:0] status;
    logic [7:0] code;
    for (int tries = 0; tries < 100; tries++) begin
      register_read(ADDR_STATUS, status, code);
      if (code == OK)
        return;
      if (code != CORE_RESET) begin
        fail($sformatf("STATUS read answered with status %0d", code));
        return;
      end
    end
    fail("STATUS: the config side never saw the core leave reset");
  endtask

  task automatic config_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // cycles from the core leaving reset to the edge that ends A's response cycle, from the first trial
  longint finish_cycles = 256;

  // outcomes over the sweep
  int offsets = 0;
  int taken_after = 0;
  int taken_before = 0;
  int dropped = 0;
  longint window_first = 0;
  longint window_last = -1;

  // one trial: a core reset, A = HIST_READ once the config side sees the core, a config reset about ten
  // cycles after A's last word, B = REG_READ of ID at once, and a second config reset whose third edge lies
  // offset_ps after the edge that ends A's response cycle (planned from the first trial; the core edge it
  // lands on gives the true offset). Without second_reset, the trial measures finish_cycles instead.
  task automatic trial(longint offset_ps, bit second_reset);
    longint third_ps;
    longint fall_ps;
    longint rise_ps;
    longint leave_edge;
    longint b_ps;
    longint c_ps;
    longint response_ps;
    longint true_offset;
    longint b_accept_ps;
    int first_accept;
    int b_index;
    logic [31:0] header;
    logic [31:0] data;
    string outcome;

    trial_errors = 0;
    leave_ps = -1;
    finish_a_ps = -1;
    accept_ps.delete();
    accept_op.delete();
    accept_address.delete();

    // plan: the third edge of the second reset on a config edge, the core's exit so that A ends offset_ps before it
    @(negedge clk);
    rst_n = 1'b0;
    third_ps = config_edge_ps((now_ps() + (RESET_CYCLES + 16) * CONFIG_PERIOD_PS + finish_cycles * period_ps
      - CONFIG_FIRST_RISE_PS) / CONFIG_PERIOD_PS);
    leave_edge = core_edge_after(third_ps - offset_ps - finish_cycles * period_ps);
    rise_ps = core_edge_ps(leave_edge) - period_ps - period_ps / 2;
    fall_ps = third_ps - 2 * CONFIG_PERIOD_PS - CONFIG_PERIOD_PS / 2;
    if (rise_ps < now_ps() + RESET_CYCLES * CONFIG_PERIOD_PS)
      fail($sformatf("offset %0d ps: plan leaves rst_n low too short", offset_ps));
    #((rise_ps - now_ps()) / 1000.0);
    rst_n = 1'b1;

    // A, then the first config reset, then B
    wait_core_seen();
    send_word({OP_HIST_READ, 4'd0, 12'd0, ADDR_HISTORY}, 1'b1);
    repeat (10) @(posedge cfg_clk);
    config_reset();
    header_words.delete();
    header_times.delete();
    data_words.delete();
    send_word({OP_REG_READ, 4'd0, 12'd0, ADDR_ID}, 1'b1);
    b_ps = taken_ps;

    if (!second_reset) begin
      take_response(OP_REG_READ, ADDR_ID, 2000000, header, data, response_ps);
      if (header[23:16] != OK || data !== ID_VALUE)
        fail($sformatf("first trial: B answered %08h with status %0d", data, header[23:16]));
      if (leave_ps < 0 || finish_a_ps < 0)
        fail("first trial: the core's exit from reset or A's end not seen");
      else
        finish_cycles = (finish_a_ps - leave_ps + period_ps / 2) / period_ps;
      $display("first trial: A ends %0d cycles after the core leaves reset, B answered %s after its last word",
        finish_cycles, nanoseconds(response_ps - b_ps));
      return;
    end

    // B's request line must be up before the second reset, whose third edge comes at third_ps
    if (b_ps > third_ps - 3 * CONFIG_PERIOD_PS)
      fail($sformatf("offset %0d ps: B's last word at %s, too late for the second config reset", offset_ps,
        nanoseconds(b_ps)));
    if (header_words.size() != 0)
      fail($sformatf("offset %0d ps: a response (%08h) came before the second config reset", offset_ps, header_words[0]));
    if (fall_ps < now_ps()) begin
      fail($sformatf("offset %0d ps: B's request took too long for the second config reset", offset_ps));
      return;
    end
    #((fall_ps - now_ps()) / 1000.0);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    if (now_ps() != third_ps)
      fail($sformatf("offset %0d ps: third config edge at %s, planned at %s", offset_ps, nanoseconds(now_ps()),
        nanoseconds(third_ps)));
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    header_words.delete();
    header_times.delete();
    data_words.delete();

    // the config port answers at once
    send_word({OP_REG_READ, 4'd0, 12'd0, ADDR_ID}, 1'b1);
    c_ps = taken_ps;
    take_response(OP_REG_READ, ADDR_ID, 2000000, header, data, response_ps);
    if (response_ps < 0 || response_ps - taken_ps > READ_BOUND_CONFIG_CYCLES * CONFIG_PERIOD_PS)
      fail($sformatf("offset %0d ps: no response to the ID read after the second config reset within %0d config cycles",
        offset_ps, READ_BOUND_CONFIG_CYCLES));
    else if (header[23:16] != OK || data !== ID_VALUE)
      fail($sformatf("offset %0d ps: ID read after the second config reset answered %08h with status %0d", offset_ps,
        data, header[23:16]));
    repeat (20) @(posedge cfg_clk);
    if (header_words.size() != 0)
      fail($sformatf("offset %0d ps: %0d responses after the ID read's, the first %08h", offset_ps,
        header_words.size(), header_words[0]));

    // every command the core took is one that was sent, whole: STATUS and ID reads and A
    foreach (accept_ps[index])
      if (!(accept_op[index] == OP_REG_READ && accept_address[index] inside {ADDR_ID, ADDR_STATUS}) &&
          !(accept_op[index] == OP_HIST_READ && accept_address[index] == ADDR_HISTORY))
        fail($sformatf("offset %0d ps: the core took op %0d at address %03h, which no request sent", offset_ps,
          accept_op[index], accept_address[index]));

    // B is the command taken after A and before the ID read that follows the second reset was complete
    first_accept = -1;
    b_index = -1;
    foreach (accept_ps[index]) begin
      if (accept_op[index] == OP_HIST_READ && first_accept < 0)
        first_accept = index;
      else if (first_accept >= 0 && b_index < 0 && accept_ps[index] < c_ps)
        b_index = index;
    end
    true_offset = finish_a_ps < 0 ? 0 : third_ps - finish_a_ps;
    if (finish_a_ps < 0)
      fail($sformatf("offset %0d ps: A's end not seen", offset_ps));
    b_accept_ps = b_index >= 0 ? accept_ps[b_index] : -1;
    if (b_index >= 0 && b_accept_ps > third_ps) begin
      taken_after++;
      outcome = $sformatf("B taken %s after the reset edge, as op %0d at %03h", nanoseconds(b_accept_ps - third_ps),
        accept_op[b_index], accept_address[b_index]);
      if (window_last < window_first) begin
        window_first = true_offset;
        window_last = true_offset;
      end
      if (true_offset < window_first)
        window_first = true_offset;
      if (true_offset > window_last)
        window_last = true_offset;
    end
    else if (b_index >= 0) begin
      taken_before++;
      outcome = $sformatf("B taken %s before the reset edge, as op %0d at %03h", nanoseconds(third_ps - b_accept_ps),
        accept_op[b_index], accept_address[b_index]);
    end
    else begin
      dropped++;
      outcome = "B dropped, not performed";
    end
    offsets++;
    $display("offset %0d ps: third edge %s A's end, %s, ID read answered after %s%s", offset_ps,
      true_offset >= 0 ? $sformatf("%s after", nanoseconds(true_offset)) : $sformatf("%s before",
      nanoseconds(-true_offset)), outcome, nanoseconds(response_ps - taken_ps), trial_errors == 0 ? "" : "  FAIL");
  endtask

  initial begin
    longint first_ps;
    longint last_ps;
    longint step_ps;

    // offsets of the second reset's third edge from the end of A, later is positive
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -8000;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 6000;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 250;

    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    $display("core period %0.3f ns, TAPS %0d, offsets %0d to %0d ps in steps of %0d ps", period_ps / 1000.0, TAPS,
      first_ps, last_ps, step_ps);
    trial(0, 1'b0);
    for (longint offset_ps = first_ps; offset_ps <= last_ps; offset_ps += step_ps)
      trial(offset_ps, 1'b1);

    $display("second config reset: %0d offsets; B taken after the reset edge on %0d (third edge %s to %s after A's end), before it on %0d, dropped on %0d",
      offsets, taken_after, nanoseconds(window_first), nanoseconds(window_last), taken_before, dropped);
    if (taken_after == 0)
      fail("no offset had the core take B after the config side's reset edge, so the sweep missed the window");
    if (errors == 0) begin
      $display("CONFIG-RESET-COMMAND PASS");
    end
    else begin
      $display("CONFIG-RESET-COMMAND FAIL (%0d errors)", errors);
      $error("config reset command case failed");
    end
    $finish;
  end

  // time-out
  initial begin
    #1000000;
    $display("CONFIG-RESET-COMMAND FAIL (timed out)");
    $error("config reset command case timed out");
    $finish;
  end

endmodule
