module param_write_edges_tb;

  localparam int CONFIG_PERIOD_PS = 4000;
  localparam int CONFIG_FIRST_RISE_PS = 2730;
  localparam int EDGE_MARGIN_PS = 100;
  localparam int FROZEN = 7;
  localparam int LEAD_WORDS = 48;
  localparam int ATTEMPTS = 4;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_COEF_WRITE = 4'd3;
  localparam int ADDR_EST_CTRL = 'h002;
  localparam int ADDR_STATUS = 'h006;
  localparam int ADDR_DELAY = 'h010;
  localparam int ADDR_GAIN = 'h011;
  localparam int ADDR_OFFSET = 'h012;
  localparam int ADDR_TRIM = 'h013;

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

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // core clock in whole picoseconds, so that the bench knows the time of every edge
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

  // core cycle that begins with the first core rise after a time, and whether that rise is clear of it
  function automatic longint cycle_after(longint time_ps);
    return (time_ps - low_ps) / period_ps + 2;
  endfunction

  function automatic bit clear_of_core_edges(longint time_ps);
    longint phase;
    phase = (time_ps - low_ps) % period_ps;
    return phase >= EDGE_MARGIN_PS && period_ps - phase >= EDGE_MARGIN_PS;
  endfunction

  // responses
  logic [31:0] response_words [$];
  int responses = 0;

  always @(posedge cfg_clk)
    if (cfg_out_valid_o && cfg_out_ready_i) begin
      response_words.push_back(cfg_out_data_o);
      if (cfg_out_last_o)
        responses++;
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

  task automatic take_response(int address, output logic [31:0] header, output logic [31:0] data);
    int waited;
    waited = 0;
    while (responses == 0 && waited < 400) begin
      @(posedge cfg_clk);
      waited++;
    end
    header = '0;
    data = '0;
    if (responses == 0) begin
      fail($sformatf("no response to the access of register %03h", address));
      header[23:16] = 8'hFF;
      return;
    end
    responses--;
    header = response_words.pop_front();
    if (header[27:24] != 4'd0)
      data = response_words.pop_front();
  endtask

  function automatic void status_check(int address, logic [31:0] header);
    if (header[23:16] != 8'd0)
      fail($sformatf("access of register %03h answered with status %0d", address, header[23:16]));
  endfunction

  function automatic string relative(longint value);
    return $sformatf("%s%0d", value > 0 ? "+" : "", value);
  endfunction

  task automatic register_write(int address, logic [31:0] value);
    logic [31:0] header;
    logic [31:0] data;
    send_word({OP_REG_WRITE, 4'd1, 12'd0, 12'(address)}, 1'b0);
    send_word(value, 1'b1);
    take_response(address, header, data);
    status_check(address, header);
  endtask

  task automatic register_read(int address, output logic [31:0] value);
    logic [31:0] header;
    send_word({OP_REG_READ, 4'd0, 12'd0, 12'(address)}, 1'b1);
    take_response(address, header, value);
    status_check(address, header);
  endtask

  task automatic register_check(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // unity centre tap, so that the lanes load known taps
  task automatic coefficient_write(int entry);
    logic [127:0] value;
    logic [31:0] header;
    logic [31:0] data;
    value = '0;
    value[18*3 +: 18] = 18'd65536;
    send_word({OP_COEF_WRITE, 4'd4, 12'd0, 12'(entry)}, 1'b0);
    for (int word = 0; word < 4; word++)
      send_word(value[32*word +: 32], word == 3);
    take_response(entry, header, data);
    status_check(entry, header);
  endtask

  // visits, updates and the write under test, seen in each core cycle
  bit streaming = 1'b0;
  int stall = 0;
  bit armed = 1'b0;
  bit aiming = 1'b0;
  int edge_offset = 0;
  longint add_lead = -1;
  int aim_late = 0;
  longint request_lead = 3;
  longint trigger_cycle = -1;
  longint planned_edge = -1;
  longint planned_add = -1;
  longint planned_request = -1;
  longint launch_index = -1;
  bit watching = 1'b0;
  longint request_cycle = -1;
  longint performed_cycle = -1;
  bit other_hold = 1'b0;
  longint add_cycle = -1;
  longint trim_cycle = -1;
  int add_channel = 0;

  // a write's last word is taken only at a config edge, so the update is moved onto the request instead: the
  // stream stops, LEAD_WORDS before the visit's last word, for as many cycles as the request would come late
  function automatic void plan_launch();
    longint earliest;
    longint index;
    longint expected;
    planned_add = trigger_cycle + add_lead;
    planned_edge = planned_add + edge_offset + aim_late;
    earliest = now_ps() + 2 * CONFIG_PERIOD_PS + CONFIG_PERIOD_PS / 2;
    index = (earliest - CONFIG_FIRST_RISE_PS + CONFIG_PERIOD_PS - 1) / CONFIG_PERIOD_PS;
    // the request crosses at the second config edge after its last word
    forever begin
      expected = cycle_after(config_rise_ps(index + 2)) + request_lead;
      if (expected >= planned_edge && clear_of_core_edges(config_rise_ps(index + 2)))
        break;
      index++;
    end
    stall = int'(expected - planned_edge);
    planned_add += stall;
    planned_edge += stall;
    planned_request = expected;
    launch_index = index;
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      if (dut.u_regs.executing && request_cycle < 0) begin
        request_cycle = cycle;
        other_hold = dut.visit_end | dut.loader_busy;
      end
      if (dut.param_write && performed_cycle < 0)
        performed_cycle = cycle;
    end
    if (trigger_cycle >= 0) begin
      if (dut.u_lms.stage_add && add_cycle < 0) begin
        add_cycle = cycle;
        add_channel = dut.u_lms.pipe_channel;
      end
      if (dut.u_lms.stage_trim && trim_cycle < 0)
        trim_cycle = cycle;
    end

    if (armed && dut.u_lms.counted && dut.u_lms.visiting && dut.u_lms.channel != FROZEN &&
        dut.u_lms.position == dut.u_lms.visit_last - LEAD_WORDS) begin
      armed = 1'b0;
      trigger_cycle = cycle;
      add_cycle = -1;
      trim_cycle = -1;
      if (aiming)
        plan_launch();
    end

    adc_valid_i = streaming && stall == 0;
    if (stall > 0)
      stall--;
  end

  // a DELAY write of the frozen channel whose last word the config side takes at a given edge
  task automatic timed_write(logic [31:0] value, longint index);
    logic [31:0] header;
    logic [31:0] data;
    request_cycle = -1;
    performed_cycle = -1;
    watching = 1'b1;
    send_word({OP_REG_WRITE, 4'd1, 12'd0, 12'(ADDR_DELAY + 4 * FROZEN)}, 1'b0);
    if (now_ps() > config_rise_ps(index) - CONFIG_PERIOD_PS / 4)
      fail("timed write: its edge passed before the header was taken");
    #((config_rise_ps(index) - CONFIG_PERIOD_PS / 4 - now_ps()) / 1000.0);
    if (!cfg_in_ready_o)
      fail("timed write: the config side not ready for the last word");
    cfg_in_data_i = value;
    cfg_in_valid_i = 1'b1;
    cfg_in_last_i = 1'b1;
    #(CONFIG_PERIOD_PS / 2000.0);
    cfg_in_valid_i = 1'b0;
    cfg_in_last_i = 1'b0;
    take_response(ADDR_DELAY + 4 * FROZEN, header, data);
    status_check(ADDR_DELAY + 4 * FROZEN, header);
    watching = 1'b0;
  endtask

  // one write aimed at the add edge (offset 0) or the trim edge (offset 1) of an update
  longint hit_cycle [2] = '{-1, -1};
  int hit_channel [2];

  task automatic aim(int offset, logic [31:0] value);
    string name;
    longint edge_cycle;
    name = offset == 0 ? "add" : "trim";
    for (int attempt = 1; attempt <= ATTEMPTS && hit_cycle[offset] < 0; attempt++) begin
      edge_offset = offset;
      aiming = 1'b1;
      launch_index = -1;
      trigger_cycle = -1;
      armed = 1'b1;
      wait (launch_index >= 0);
      aiming = 1'b0;
      timed_write(value, launch_index);
      while (trim_cycle < 0 && cycle < trigger_cycle + add_lead + 100)
        @(negedge clk);
      if (request_cycle < 0 || add_cycle < 0 || trim_cycle < 0) begin
        fail($sformatf("%s edge, attempt %0d: no request or no update seen", name, attempt));
        continue;
      end
      edge_cycle = offset == 0 ? add_cycle : trim_cycle;
      $display("%s edge, attempt %0d: channel %0d's update adds in cycle %0d and trims in %0d; the write to channel %0d's DELAY executes from cycle %0d (%s edge %s) and is performed in cycle %0d (%s edge %s)",
        name, attempt, add_channel, add_cycle, trim_cycle, FROZEN, request_cycle, name, relative(request_cycle - edge_cycle),
        performed_cycle, name, relative(performed_cycle - edge_cycle));
      if (request_cycle == edge_cycle && !other_hold) begin
        hit_cycle[offset] = edge_cycle;
        hit_channel[offset] = add_channel;
      end
      else if (request_cycle == edge_cycle) begin
        $display("%s edge, attempt %0d: missed (visit_end or loader_busy also held the write)", name, attempt);
      end
      else begin
        $display("%s edge, attempt %0d: missed (update %s cycles and request %s cycles from the plan)", name, attempt,
          relative(add_cycle - planned_add), relative(request_cycle - planned_request));
        add_lead += add_cycle - planned_add;
        request_lead += request_cycle - planned_request;
      end
    end
    if (hit_cycle[offset] < 0)
      fail($sformatf("no write reached execution on the %s edge of an update in %0d attempts", name, ATTEMPTS));
  endtask

  initial begin
    logic [31:0] status;

    // +aim_late=N aims every write N cycles after its edge, so that the case must report its edges missed
    if (!$value$plusargs("aim_late=%d", aim_late))
      aim_late = 0;

    // resets, then the history clear
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // the config side answers CORE_RESET until it has seen the core's reset flag fall
    for (int tries = 0; tries < 100; tries++) begin
      logic [31:0] header;
      send_word({OP_REG_READ, 4'd0, 12'd0, 12'(ADDR_STATUS)}, 1'b1);
      take_response(ADDR_STATUS, header, status);
      if (header[23:16] == 8'd0 && !status[16])
        break;
      if (tries == 99)
        fail("STATUS: the core never left reset and the history clear");
    end

    for (int entry = 127; entry <= 129; entry++)
      coefficient_write(entry);

    // the time from a write's last word to its request, on the idle core
    request_cycle = -1;
    planned_request = -1;
    begin
      longint index;
      index = (now_ps() + 4 * CONFIG_PERIOD_PS - CONFIG_FIRST_RISE_PS) / CONFIG_PERIOD_PS;
      while (!clear_of_core_edges(config_rise_ps(index + 2)))
        index++;
      timed_write(32'h0000_8000, index);
      request_lead = request_cycle - cycle_after(config_rise_ps(index + 2));
      $display("idle write: request %0d cycles after the core edge that takes it", request_lead);
    end

    // estimation with channel 7 frozen, on a stream of zero words
    register_write(ADDR_EST_CTRL, {16'd0, 8'(1 << FROZEN), 8'h01});
    streaming = 1'b1;

    // the time from a visit's word LEAD_WORDS before its last to the update's add edge
    trigger_cycle = -1;
    armed = 1'b1;
    wait (trigger_cycle >= 0);
    while (add_cycle < 0 && cycle < trigger_cycle + 1000)
      @(negedge clk);
    if (add_cycle < 0)
      fail("no update after the first visit");
    add_lead = add_cycle - trigger_cycle;
    $display("first visit: channel %0d's update adds %0d cycles after the trigger word", add_channel, add_lead);

    aim(0, 32'h0000_8040);
    aim(1, 32'h0000_8080);

    // the writes landed on the frozen channel only, and the zero stream leaves every update at zero
    streaming = 1'b0;
    repeat (400) @(posedge clk);
    register_check(ADDR_DELAY + 4 * FROZEN, 32'h0000_8080, $sformatf("channel %0d DELAY", FROZEN));
    if (hit_cycle[0] >= 0) begin
      register_check(ADDR_GAIN + 4 * hit_channel[0], 32'h0, $sformatf("channel %0d GAIN after the add-edge write", hit_channel[0]));
      register_check(ADDR_OFFSET + 4 * hit_channel[0], 32'h0, $sformatf("channel %0d OFFSET after the add-edge write", hit_channel[0]));
    end
    if (hit_cycle[1] >= 0) begin
      register_check(ADDR_DELAY + 4 * hit_channel[1], 32'h0000_8000, $sformatf("channel %0d DELAY after the trim-edge write", hit_channel[1]));
      register_check(ADDR_TRIM + 4 * hit_channel[1], 32'd32, $sformatf("channel %0d TRIM after the trim-edge write", hit_channel[1]));
    end

    $display("edges hit at %0.3f ns: add edge %s, trim edge %s", period_ps / 1000.0,
      hit_cycle[0] >= 0 ? $sformatf("in cycle %0d (channel %0d)", hit_cycle[0], hit_channel[0]) : "missed",
      hit_cycle[1] >= 0 ? $sformatf("in cycle %0d (channel %0d)", hit_cycle[1], hit_channel[1]) : "missed");
    if (errors == 0) begin
      $display("PARAM-WRITE-EDGES PASS");
    end
    else begin
      $display("PARAM-WRITE-EDGES FAIL (%0d errors)", errors);
      $error("parameter write edge case failed");
    end
    $finish;
  end

  // time-out
  initial begin
    #50000;
    $display("PARAM-WRITE-EDGES FAIL (timed out)");
    $error("parameter write edge case timed out");
    $finish;
  end

endmodule
