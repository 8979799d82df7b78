module tsc_lms (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        word_valid,
  input  logic        est_run,
  input  logic [7:0]  freeze,
  input  logic        half_rate,
  input  logic [3:0]  visit_log2_len,
  input  logic [7:0]  visit_settle,
  input  logic [2:0]  visit_duty,
  input  logic        sequence_restart,
  input  logic        clearing,
  input  logic [4:0]  mu_skew,
  input  logic [4:0]  mu_gain,
  input  logic [4:0]  mu_offset,
  input  logic [7:0]  trim_lo,
  input  logic [7:0]  trim_hi,
  input  logic [7:0]  trim_back,
  input  logic [3:0]  trim_latency,
  output logic        tag_active,
  output logic        visit_part,
  output logic        tag_visit,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_half_rate,
  output logic [2:0]  tag_channel,
  output logic [3:0]  tag_log2_len,
  input  logic        update_valid,
  input  logic [2:0]  update_channel,
  input  logic [31:0] update_skew,
  input  logic [31:0] update_gain,
  input  logic [31:0] update_offset,
  output logic        update_busy,
  output logic        visit_ending,
  output logic        visit_end,
  input  logic        mode_reload,
  input  logic        mode_target,
  output logic        mode_switch,
  output logic        switch_half_rate,
  output logic        reload_busy,
  input  logic        loader_busy,
  output logic        load_request,
  output logic        load_config,
  output logic        load_hold,
  output logic [2:0]  load_channel,
  output logic [7:0]  load_entry,
  output logic [15:0] load_gain,
  output logic [15:0] load_offset,
  output logic [5:0]  load_wait,
  output logic [3:0]  load_latency,
  input  logic [7:0]  trim_apply,
  input  logic        param_write,
  input  logic [2:0]  param_channel,
  input  logic [1:0]  param_field,
  input  logic [15:0] param_wdata,
  output logic [15:0] param_rdata,
  input  logic [7:0]  trim_limit_clear,
  output logic [7:0]  trim_limit,
  output logic [47:0] trim,
  output logic [2:0]  ref_sel
);

  // cycles from the edge after a visit's last word to the edge that applies its changes
  localparam int APPLY_LEAD = 46;

  // a held job stays in the loader until its shadow write is done
  localparam int RELOAD_WAIT = 16;

  logic sequence_clk;
  logic enabled;
  logic restart;
  logic [12:0] position;
  logic [2:0] repeat_count;
  logic [2:0] channel;
  logic [3:0] log2_len;
  logic [7:0] settle;
  logic [12:0] visit_last;
  logic [2:0] duty;
  logic step_two;

  logic counted;
  logic settling;
  logic visiting;
  logic part_end;
  logic slot_end;
  logic ending;
  logic [12:0] position_next;
  logic [2:0] repeat_next;
  logic [2:0] channel_next;
  logic reload;

  logic context_clk;
  logic [7:0] context_freeze;
  logic [4:0] context_mu_skew;
  logic [4:0] context_mu_gain;
  logic [4:0] context_mu_offset;
  logic [7:0] context_lo;
  logic [7:0] context_hi;
  logic [7:0] context_back;
  logic [3:0] context_latency;

  logic update_clk;
  logic visit_busy;
  logic [5:0] remaining;
  logic stage_add;
  logic stage_trim;
  logic stage_load;
  logic config_load;
  logic [2:0] config_channel;
  logic [2:0] pipe_channel;
  logic pipe_frozen;
  logic signed [17:0] skew_step;
  logic signed [17:0] gain_step;
  logic signed [17:0] offset_step;
  logic [15:0] delay_moved;

  logic reload_issue;
  logic reload_load;
  logic [2:0] reload_channel;

  logic [2:0] select;
  logic [15:0] selected_delay;
  logic signed [15:0] selected_gain;
  logic signed [15:0] selected_offset;
  logic [5:0] selected_trim;

  logic [7:0][15:0] delay;
  logic [7:0][15:0] gain;
  logic [7:0][15:0] offset;
  logic [7:0][5:0] trim_code;

  logic [15:0] delay_next;
  logic [15:0] gain_next;
  logic [15:0] offset_next;
  logic [5:0] trim_value_next;

  logic pins_clk;
  logic limit_clk;
  logic [7:0] limit_set;

  // visit sequence, counted in valid words; word n is seen in cycle n+1
  // a slot is settle and visit, then D more parts of the same length as rest
  assign counted = enabled & word_valid & ~reload_busy;
  assign settling = position < 13'(settle);
  assign visiting = repeat_count == 3'd0 & ~settling;
  assign part_end = position == visit_last;
  assign slot_end = part_end & repeat_count == duty;
  assign ending = counted & visiting & part_end;
  assign visit_end = ending;

  assign reload = ~enabled | restart;

  always_comb begin
    position_next = position;
    repeat_next = repeat_count;
    channel_next = channel;
    if (reload) begin
      position_next = '0;
      repeat_next = '0;
      channel_next = '0;
    end else if (counted) begin
      if (part_end) begin
        position_next = '0;
        repeat_next = repeat_count + 3'd1;
        if (slot_end) begin
          repeat_next = '0;
          channel_next = channel + (step_two ? 3'd2 : 3'd1);
        end
      end else begin
        position_next = position + 13'd1;
      end
    end
  end

  // the pin register takes the channel of the next slot at once; a restart moves it to channel 0
  assign ref_sel = sequence_restart ? 3'd0 : channel_next;

  // the visit sequence counts words in every part of a slot, also while the estimator's root gate is closed
  // between visits, so its gate takes the clock from ahead of the root gate
  tsc_clock_gate u_sequence_gate (
    .clk(root_clk),
    .enable(est_run | enabled | restart | tag_visit | rst),
    .test_en(test_en),
    .gclk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      enabled <= 1'b0;
      restart <= 1'b0;
      position <= '0;
      repeat_count <= '0;
      channel <= '0;
      log2_len <= 4'd8;
      settle <= 8'd16;
      visit_last <= 13'd271;
      duty <= '0;
      step_two <= 1'b0;
      tag_visit <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_half_rate <= 1'b0;
      tag_channel <= '0;
      tag_log2_len <= '0;
      visit_ending <= 1'b0;
    end else begin
      enabled <= est_run & ~clearing & ~reload_busy;
      restart <= sequence_restart;
      position <= position_next;
      repeat_count <= repeat_next;
      channel <= channel_next;

      // the sequence keeps the settings it started with
      if (reload) begin
        log2_len <= visit_log2_len;
        settle <= visit_settle;
        visit_last <= 13'(visit_settle) + (13'd1 << visit_log2_len) - 13'd1;
        duty <= visit_duty;
        step_two <= half_rate;
      end

      tag_visit <= counted & visiting;
      tag_first <= counted & repeat_count == 3'd0 & position == 13'(settle);
      tag_last <= ending;
      tag_half_rate <= step_two;
      tag_channel <= channel;
      tag_log2_len <= log2_len;

      // the next valid word ends a visit
      visit_ending <= ~reload & repeat_next == 3'd0 & position_next == visit_last;
    end
  end

  assign tag_active = enabled | restart;

  // the estimator needs its clock in a slot's first part (settle and visit) and while the sequence is not
  // counting; in the other parts of a slot (VISIT.D > 0) nothing below the root gate works but what the visit's
  // end started, which holds the gate open by itself
  assign visit_part = repeat_count == 3'd0 | ~enabled | restart;

  // settings of a visit end are those of the cycle that captures its last word, as for a restart;
  // the copy lags the registers by a cycle and holds from the visit end until its load request
  tsc_clock_gate u_context_gate (
    .clk(clk),
    .enable((est_run | enabled | restart) & ~ending & ~visit_busy | rst),
    .test_en(test_en),
    .gclk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (rst) begin
      context_freeze <= '0;
      context_mu_skew <= '0;
      context_mu_gain <= '0;
      context_mu_offset <= '0;
      context_lo <= '0;
      context_hi <= '0;
      context_back <= '0;
      context_latency <= '0;
    end else begin
      context_freeze <= freeze;
      context_mu_skew <= mu_skew;
      context_mu_gain <= mu_gain;
      context_mu_offset <= mu_offset;
      context_lo <= trim_lo;
      context_hi <= trim_hi;
      context_back <= trim_back;
      context_latency <= trim_latency;
    end
  end

  // update pipeline: shift, add, trim, load; the visit end is seen while visit_ending is high
  tsc_clock_gate u_update_gate (
    .clk(clk),
    .enable(visit_ending | visit_busy | update_valid | stage_add | stage_trim | stage_load | config_load | param_write | mode_reload | reload_busy | mode_switch | rst),
    .test_en(test_en),
    .gclk(update_clk)
  );

  function automatic logic signed [17:0] clamp18(input logic signed [31:0] value);
    if (value > 32'sd131071) begin
      return 18'sd131071;
    end else if (value < -32'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // nearest, ties away from zero: the floor shift, plus one where the bits shifted out reach half a step, or
  // pass it on a negative value
  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [31:0] shifted;
    logic [31:0] below;
    logic half;
    logic rest;
    shifted = value >>> shift;
    below = value & ~(32'hFFFF_FFFF << shift);
    half = shift != 5'd0 && below[shift - 5'd1];
    rest = (below & ~(32'd1 << (shift - 5'd1))) != 32'd0;
    return shifted + 32'(half && (value >= 0 || rest));
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [7:0] entry_index(input logic [15:0] code, input logic half);
    logic [16:0] centred;
    centred = 17'(code) + 17'h08000;
    return half ? centred[16:9] : code[15:8];
  endfunction

  function automatic logic [15:0] code16(input logic signed [18:0] value);
    if (value > 19'sd65535) begin
      return 16'hFFFF;
    end else if (value < 19'sd0) begin
      return 16'h0000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge update_clk) begin
    if (rst) begin
      visit_busy <= 1'b0;
      remaining <= '0;
      stage_add <= 1'b0;
      stage_trim <= 1'b0;
      stage_load <= 1'b0;
      config_load <= 1'b0;
      config_channel <= '0;
      pipe_channel <= '0;
      pipe_frozen <= 1'b0;
      skew_step <= '0;
      gain_step <= '0;
      offset_step <= '0;
      delay_moved <= '0;
    end else begin
      if (ending) begin
        visit_busy <= 1'b1;
        remaining <= 6'(APPLY_LEAD);
      end else if (stage_load) begin
        visit_busy <= 1'b0;
      end else if (visit_busy) begin
        remaining <= remaining - 6'd1;
      end

      stage_add <= update_valid;
      stage_trim <= stage_add;
      stage_load <= stage_trim;

      if (update_valid) begin
        pipe_channel <= update_channel;
        pipe_frozen <= context_freeze[update_channel];
        skew_step <= clamp18(round_shift(signed'(update_skew), context_mu_skew));
        gain_step <= clamp18(round_shift(signed'(update_gain), context_mu_gain));
        offset_step <= clamp18(round_shift(signed'(update_offset), context_mu_offset));
      end

      if (stage_add) begin
        delay_moved <= code16(19'(signed'({1'b0, selected_delay})) + 19'(skew_step));
      end

      config_load <= param_write;
      if (param_write) begin
        config_channel <= param_channel;
      end
    end
  end

  // rate change: every lane gets taps for the new rate, one loader job at a time, and the switch
  // follows the last job, so that mode and taps change on the same word
  always_ff @(posedge update_clk) begin
    if (rst) begin
      reload_busy <= 1'b0;
      reload_issue <= 1'b0;
      reload_channel <= '0;
      switch_half_rate <= 1'b0;
      mode_switch <= 1'b0;
    end else begin
      mode_switch <= 1'b0;
      if (mode_reload) begin
        reload_busy <= 1'b1;
        reload_issue <= 1'b1;
        reload_channel <= '0;
        switch_half_rate <= mode_target;
      end else if (reload_issue) begin
        reload_issue <= 1'b0;
      end else if (reload_busy & ~loader_busy) begin
        if (reload_channel == 3'd7) begin
          reload_busy <= 1'b0;
          mode_switch <= 1'b1;
        end else begin
          reload_channel <= reload_channel + 3'd1;
          reload_issue <= 1'b1;
        end
      end
    end
  end

  assign reload_load = reload_busy & reload_issue;

  // the configuration's load request follows its write by a cycle; busy covers it, so a clock gate
  // that follows update_busy stays open for it
  assign update_busy = visit_busy | config_load;

  assign load_request = (stage_load & ~pipe_frozen) | config_load | reload_load;
  assign load_config = config_load | reload_load;
  assign load_hold = reload_load;
  assign load_channel = config_load ? config_channel : (reload_load ? reload_channel : pipe_channel);
  assign load_entry = entry_index(selected_delay, reload_load ? switch_half_rate : half_rate);
  assign load_gain = selected_gain;
  assign load_offset = selected_offset;
  // a write applies as a visit end on the word seen in the cycle that performed it, which is never a visit's
  // last word, so the two never take effect on one word
  assign load_wait = config_load ? 6'(APPLY_LEAD) : (reload_load ? 6'(RELOAD_WAIT) : remaining);
  assign load_latency = config_load ? trim_latency : context_latency;

  // parameters of one channel for the update pipeline, the loader and register reads
  assign select = (stage_add | stage_trim | stage_load) ? pipe_channel : (config_load ? config_channel : (reload_load ? reload_channel : param_channel));
  assign selected_delay = delay[select];
  assign selected_gain = gain[select];
  assign selected_offset = offset[select];
  assign selected_trim = trim_code[select];

  always_comb begin
    case (param_field)
      2'd0: param_rdata = selected_delay;
      2'd1: param_rdata = selected_gain;
      2'd2: param_rdata = selected_offset;
      default: param_rdata = {10'd0, selected_trim};
    endcase
  end

  // trim sequencer on the moved delay code
  logic trim_down;
  logic trim_up;
  logic [15:0] delay_trimmed;
  logic [5:0] trim_next;

  always_comb begin
    logic [16:0] raised;
    trim_down = 1'b0;
    trim_up = 1'b0;
    delay_trimmed = delay_moved;
    trim_next = selected_trim;
    raised = 17'(delay_moved) + {1'b0, context_back, 8'd0};
    if (delay_moved[15:8] > context_hi) begin
      if (selected_trim != 6'd0) begin
        trim_next = selected_trim - 6'd1;
        delay_trimmed = (delay_moved[15:8] < context_back) ? 16'd0 : delay_moved - {context_back, 8'd0};
      end else begin
        trim_down = 1'b1;
      end
    end else if (delay_moved[15:8] < context_lo) begin
      if (selected_trim != 6'd63) begin
        trim_next = selected_trim + 6'd1;
        delay_trimmed = raised[16] ? 16'hFFFF : raised[15:0];
      end else begin
        trim_up = 1'b1;
      end
    end
  end

  // channel parameters: one value per field, loaded by the channel's field gate
  assign delay_next = param_write ? param_wdata : delay_trimmed;
  assign gain_next = param_write ? param_wdata : saturate16(19'(selected_gain) - 19'(gain_step));
  assign offset_next = param_write ? param_wdata : saturate16(19'(selected_offset) + 19'(offset_step));
  assign trim_value_next = param_write ? param_wdata[5:0] : trim_next;

  for (genvar index = 0; index < 8; index++) begin : g_channel
    logic written;
    logic moved;
    logic trimmed;
    logic delay_clk;
    logic gain_clk;
    logic offset_clk;
    logic trim_clk;
    logic [15:0] delay_value;
    logic [15:0] gain_value;
    logic [15:0] offset_value;
    logic [5:0] trim_value;

    assign written = param_write & param_channel == 3'(index);
    assign moved = stage_add & ~pipe_frozen & pipe_channel == 3'(index);
    assign trimmed = stage_trim & ~pipe_frozen & pipe_channel == 3'(index);

    tsc_clock_gate u_delay_gate (
      .clk(clk),
      .enable(written & param_field == 2'd0 | trimmed | rst),
      .test_en(test_en),
      .gclk(delay_clk)
    );

    tsc_clock_gate u_gain_gate (
      .clk(clk),
      .enable(written & param_field == 2'd1 | moved | rst),
      .test_en(test_en),
      .gclk(gain_clk)
    );

    tsc_clock_gate u_offset_gate (
      .clk(clk),
      .enable(written & param_field == 2'd2 | moved | rst),
      .test_en(test_en),
      .gclk(offset_clk)
    );

    tsc_clock_gate u_trim_gate (
      .clk(clk),
      .enable(written & param_field == 2'd3 | trimmed | rst),
      .test_en(test_en),
      .gclk(trim_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (rst) begin
        delay_value <= 16'h8000;
      end else begin
        delay_value <= delay_next;
      end
    end

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        gain_value <= '0;
      end else begin
        gain_value <= gain_next;
      end
    end

    always_ff @(posedge offset_clk) begin
      if (rst) begin
        offset_value <= '0;
      end else begin
        offset_value <= offset_next;
      end
    end

    always_ff @(posedge trim_clk) begin
      if (rst) begin
        trim_value <= 6'd32;
      end else begin
        trim_value <= trim_value_next;
      end
    end

    assign delay[index] = delay_value;
    assign gain[index] = gain_value;
    assign offset[index] = offset_value;
    assign trim_code[index] = trim_value;
  end

  // trims toward the pins, moved by the loader at their cycle
  tsc_clock_gate u_pins_gate (
    .clk(clk),
    .enable((|trim_apply) | rst),
    .test_en(test_en),
    .gclk(pins_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : g_trim
    always_ff @(posedge pins_clk) begin
      if (rst) begin
        trim[6*index +: 6] <= 6'd32;
      end else if (trim_apply[index]) begin
        trim[6*index +: 6] <= trim_code[index];
      end
    end
  end

  // trim_limit flags: sticky, cleared by a write of ones
  assign limit_set = {8{stage_trim & ~pipe_frozen & (trim_down | trim_up)}} & (8'd1 << pipe_channel);

  tsc_clock_gate u_limit_gate (
    .clk(clk),
    .enable((|trim_limit_clear) | stage_trim | rst),
    .test_en(test_en),
    .gclk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      trim_limit <= '0;
    end else begin
      trim_limit <= (trim_limit & ~trim_limit_clear) | limit_set;
    end
  end

endmodule
