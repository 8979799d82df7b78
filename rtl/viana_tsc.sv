module viana_tsc #(
  parameter int TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  adc_sample_i,
  input  logic [11:0]  adc_ref_i,
  input  logic         adc_valid_i,
  output logic [2:0]   adc_ref_sel_o,
  output logic [47:0]  adc_trim_o,
  output logic [111:0] dsp_sample_o,
  output logic         dsp_valid_o,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data_i,
  input  logic         cfg_in_valid_i,
  input  logic         cfg_in_last_i,
  output logic         cfg_in_ready_o,
  output logic [31:0]  cfg_out_data_o,
  output logic         cfg_out_valid_o,
  output logic         cfg_out_last_o,
  input  logic         cfg_out_ready_i,
  input  logic [255:0] dac_in_data_i,
  input  logic         dac_in_valid_i,
  output logic [255:0] dac_out_data_o,
  output logic         dac_out_valid_o,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // cycles from an ADC word to its corrected word
  localparam int LATENCY = TAPS == 7 ? 9 : 8;
  localparam int ESTIMATOR_HOLD_BITS = 7;

  logic rst_n_sync;
  logic rst;
  logic cfg_rst_n_sync;
  logic cfg_rst;

  logic word_valid;
  logic [11:0] word_ref;
  logic [359:0] stream;
  logic word_half_rate;
  logic next_valid;
  logic next_half_rate;
  logic [7:0] lane_valid;

  logic [LATENCY-3:1] flight;
  logic [2:1] applied;
  logic lanes_enable;
  logic lanes_clk;
  logic [LATENCY-3:1] odd_flight;
  logic [2:1] odd_applied;
  logic odd_apply;
  logic odd_enable;
  logic odd_lanes_clk;
  logic estimator_request;
  logic estimator_work;
  logic [ESTIMATOR_HOLD_BITS-1:0] estimator_hold;
  logic estimator_clk;

  logic half_rate;
  logic lane_run;
  logic est_run;
  logic [7:0] freeze;
  logic [3:0] visit_log2_len;
  logic [7:0] visit_settle;
  logic [2:0] visit_duty;
  logic sequence_restart;
  logic [4:0] mu_skew;
  logic [4:0] mu_gain;
  logic [4:0] mu_offset;
  logic [7:0] trim_lo;
  logic [7:0] trim_hi;
  logic [7:0] trim_back;
  logic [3:0] trim_latency;
  logic [7:0] trim_limit_clear;
  logic [7:0] trim_limit;
  logic [47:0] trim;
  logic [2:0] ref_sel;

  logic param_write;
  logic [2:0] param_channel;
  logic [1:0] param_field;
  logic [15:0] param_wdata;
  logic [15:0] param_rdata;

  logic tag_active;
  logic visit_part;
  logic tag_visit;
  logic tag_first;
  logic tag_last;
  logic tag_half_rate;
  logic [2:0] tag_channel;
  logic [3:0] tag_log2_len;
  logic history_valid;
  logic [2:0] history_channel;
  logic [63:0] history_word;

  logic update_valid;
  logic [2:0] update_channel;
  logic [31:0] update_skew;
  logic [31:0] update_gain;
  logic [31:0] update_offset;
  logic update_busy;
  logic clearing;
  logic [7:0] window_full;
  logic [2:0] sum_channel;
  logic [1:0] sum_field;
  logic [31:0] sum_data;
  logic hist_request;
  logic [9:0] hist_address;
  logic hist_done;
  logic [63:0] hist_data;

  logic visit_ending;
  logic visit_end;
  logic load_request;
  logic load_config;
  logic [2:0] load_channel;
  logic [7:0] load_entry;
  logic [15:0] load_gain;
  logic [15:0] load_offset;
  logic [5:0] load_wait;
  logic [3:0] load_latency;
  logic [7:0] trim_apply;
  logic [7:0] shadow_we;
  logic [TAPS*18-1:0] shadow_taps;
  logic [7:0] apply;
  logic [7:0] lane_apply;
  logic load_hold;
  logic mode_reload;
  logic mode_target;
  logic mode_switch;
  logic switch_half_rate;
  logic reload_busy;
  logic [11:0] apply_offset;
  logic loader_busy;
  logic coef_request;
  logic coef_write;
  logic [7:0] coef_address;
  logic [127:0] coef_wdata;
  logic coef_done;
  logic [127:0] coef_rdata;

  logic send;
  logic [3:0] send_op;
  logic [11:0] send_address;
  logic [127:0] send_data;
  logic receive;
  logic receive_done;
  logic receive_aborted;
  logic [7:0] receive_status;
  logic [127:0] receive_data;
  logic core_reset;
  logic request;
  logic [3:0] request_op;
  logic [11:0] request_address;
  logic [127:0] request_data;
  logic respond;
  logic [7:0] respond_status;
  logic [127:0] respond_data;

  // resets
  tsc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  tsc_reset_sync u_config_reset (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(cfg_rst_n_sync)
  );

  assign cfg_rst = ~cfg_rst_n_sync;

  // sample path
  tsc_input u_input (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .adc_sample_i(adc_sample_i),
    .adc_ref_i(adc_ref_i),
    .adc_valid_i(adc_valid_i),
    .adc_ref_sel_o(adc_ref_sel_o),
    .adc_trim_o(adc_trim_o),
    .lane_run(lane_run),
    .mode_switch(mode_switch),
    .switch_half_rate(switch_half_rate),
    .apply(apply),
    .apply_offset(apply_offset),
    .trim(trim),
    .ref_sel(ref_sel),
    .word_valid(word_valid),
    .word_ref(word_ref),
    .stream(stream),
    .word_half_rate(word_half_rate),
    .next_valid(next_valid),
    .next_half_rate(next_half_rate)
  );

  // a rate change swaps every lane's taps on the word that switches mode
  assign lane_apply = apply | {8{mode_switch}};

  // lane array root gate: the registered enable covers a word from stage 1 until it leaves the
  // output register and a swap until three edges after apply, and shadow writes open it at once
  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
      applied <= '0;
      lanes_enable <= 1'b0;
    end else begin
      flight <= {flight[LATENCY-4:1], next_valid};
      applied <= {applied[1], |lane_apply};
      lanes_enable <= word_valid | next_valid | (|flight) | (|lane_apply) | (|applied);
    end
  end

  tsc_clock_gate u_lanes_gate (
    .clk(clk),
    .enable(lanes_enable | (|lane_apply) | (|shadow_we) | rst),
    .test_en(scan_en),
    .gclk(lanes_clk)
  );

  // odd lanes: a gate below the root that closes at half rate, where they take no word; it
  // follows the words of full rate as the root follows every word
  assign odd_apply = |(lane_apply & 8'hAA);

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_flight <= '0;
      odd_applied <= '0;
      odd_enable <= 1'b0;
    end else begin
      odd_flight <= {odd_flight[LATENCY-4:1], next_valid & ~next_half_rate};
      odd_applied <= {odd_applied[1], odd_apply};
      odd_enable <= word_valid & ~word_half_rate | next_valid & ~next_half_rate | (|odd_flight) | odd_apply | (|odd_applied);
    end
  end

  tsc_clock_gate u_odd_lanes_gate (
    .clk(lanes_clk),
    .enable(odd_enable | odd_apply | (|(shadow_we & 8'hAA)) | rst),
    .test_en(scan_en),
    .gclk(odd_lanes_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic lane_clk;

    if (lane % 2 == 1) begin : g_odd
      assign lane_clk = odd_lanes_clk;
    end else begin : g_even
      assign lane_clk = lanes_clk;
    end

    tsc_lane #(
      .TAPS(TAPS),
      .LANE(lane)
    ) u_lane (
      .clk(lane_clk),
      .rst(rst),
      .test_en(scan_en),
      .stream(stream),
      .next_valid(next_valid),
      .next_half_rate(next_half_rate),
      .shadow_we(shadow_we[lane]),
      .shadow_taps(shadow_taps),
      .apply(lane_apply[lane]),
      .out_valid(lane_valid[lane]),
      .out_sample(dsp_sample_o[14*lane +: 14])
    );
  end

  // lane 0 runs in both modes, so its valid is the word's
  assign dsp_valid_o = lane_valid[0];

  // estimator root gate: requests from outside the subtree open it at once, and it stays open
  // for 127 cycles after the last sign of work inside, so that its pipelines drain after a pause.
  // Running estimation asks for it only in each slot's first part (settle and visit): with VISIT.D > 0
  // (one visit in eight in partial load) it closes between visits once a visit's work has drained.
  assign estimator_request = est_run & visit_part | sequence_restart | param_write | mode_reload | (|trim_limit_clear) | hist_request | coef_request;
  assign estimator_work = tag_active & visit_part | visit_ending | history_valid | update_valid | update_busy | clearing | loader_busy | reload_busy | mode_switch | (|trim_apply) | (|shadow_we) | (|apply);

  always_ff @(posedge clk) begin
    if (rst) begin
      estimator_hold <= '1;
    end else if (estimator_request | estimator_work) begin
      estimator_hold <= '1;
    end else if (estimator_hold != '0) begin
      estimator_hold <= estimator_hold - 1'b1;
    end
  end

  tsc_clock_gate u_estimator_gate (
    .clk(clk),
    .enable(estimator_request | (estimator_hold != '0) | rst),
    .test_en(scan_en),
    .gclk(estimator_clk)
  );

  // estimator gate in idle: with estimation paused and no configuration access in execution, nothing
  // outside asks for the clock, the hold runs down while nothing inside works, and the gate is closed
  // once it is out, so the clock stops at most 127 cycles after the last work
  assert property (@(posedge clk) disable iff (rst)
    !est_run & !u_regs.executing |-> !estimator_request)
    else $error("estimator clock requested with estimation paused and no access pending");

  assert property (@(posedge clk) disable iff (rst)
    !est_run & !u_regs.executing & !estimator_work & estimator_hold != '0 |=> estimator_hold == $past(estimator_hold) - 1'b1)
    else $error("estimator gate hold not running down with estimation paused and no work pending");

  assert property (@(posedge clk) disable iff (rst)
    !est_run & !u_regs.executing & estimator_hold == '0 |-> !u_estimator_gate.enable)
    else $error("estimator gate open with estimation paused, no access pending and its hold out");

  // estimator gate between visits: with estimation running in a slot's later part (VISIT.D > 0), running
  // estimation does not ask for the clock, and with no other request or work the hold runs down, so that the
  // gate closes 127 cycles after the visit's work
  assert property (@(posedge clk) disable iff (rst)
    u_lms.enabled & !u_lms.restart & u_lms.repeat_count != 3'd0 &
    !(sequence_restart | param_write | mode_reload | (|trim_limit_clear) | hist_request | coef_request) |-> !estimator_request)
    else $error("estimator clock requested between visits");

  assert property (@(posedge clk) disable iff (rst)
    u_lms.enabled & !u_lms.restart & u_lms.repeat_count != 3'd0 & !estimator_request &
    !(visit_ending | history_valid | update_valid | update_busy | clearing | loader_busy | reload_busy | mode_switch |
      (|trim_apply) | (|shadow_we) | (|apply)) & estimator_hold != '0 |=> estimator_hold == $past(estimator_hold) - 1'b1)
    else $error("estimator gate hold not running down between visits");

  tsc_correlator #(
    .TAPS(TAPS)
  ) u_correlator (
    .clk(estimator_clk),
    .rst(rst),
    .test_en(scan_en),
    .word_ref(word_ref),
    .out_sample(dsp_sample_o),
    .tag_active(tag_active),
    .tag_visit(tag_visit),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_half_rate(tag_half_rate),
    .tag_channel(tag_channel),
    .tag_log2_len(tag_log2_len),
    .history_valid(history_valid),
    .history_channel(history_channel),
    .history_word(history_word)
  );

  tsc_history u_history (
    .clk(estimator_clk),
    .rst(rst),
    .test_en(scan_en),
    .history_valid(history_valid),
    .history_channel(history_channel),
    .history_word(history_word),
    .update_valid(update_valid),
    .update_channel(update_channel),
    .update_skew(update_skew),
    .update_gain(update_gain),
    .update_offset(update_offset),
    .clearing(clearing),
    .window_full(window_full),
    .sum_channel(sum_channel),
    .sum_field(sum_field),
    .sum_data(sum_data),
    .hist_request(hist_request),
    .hist_address(hist_address),
    .hist_done(hist_done),
    .hist_data(hist_data)
  );

  tsc_lms u_lms (
    .clk(estimator_clk),
    .root_clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .word_valid(word_valid),
    .est_run(est_run),
    .freeze(freeze),
    .half_rate(half_rate),
    .visit_log2_len(visit_log2_len),
    .visit_settle(visit_settle),
    .visit_duty(visit_duty),
    .sequence_restart(sequence_restart),
    .clearing(clearing),
    .mu_skew(mu_skew),
    .mu_gain(mu_gain),
    .mu_offset(mu_offset),
    .trim_lo(trim_lo),
    .trim_hi(trim_hi),
    .trim_back(trim_back),
    .trim_latency(trim_latency),
    .tag_visit(tag_visit),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_half_rate(tag_half_rate),
    .tag_channel(tag_channel),
    .tag_log2_len(tag_log2_len),
    .tag_active(tag_active),
    .visit_part(visit_part),
    .update_valid(update_valid),
    .update_channel(update_channel),
    .update_skew(update_skew),
    .update_gain(update_gain),
    .update_offset(update_offset),
    .update_busy(update_busy),
    .visit_ending(visit_ending),
    .visit_end(visit_end),
    .mode_reload(mode_reload),
    .mode_target(mode_target),
    .mode_switch(mode_switch),
    .switch_half_rate(switch_half_rate),
    .reload_busy(reload_busy),
    .loader_busy(loader_busy),
    .load_request(load_request),
    .load_config(load_config),
    .load_hold(load_hold),
    .load_channel(load_channel),
    .load_entry(load_entry),
    .load_gain(load_gain),
    .load_offset(load_offset),
    .load_wait(load_wait),
    .load_latency(load_latency),
    .trim_apply(trim_apply),
    .param_write(param_write),
    .param_channel(param_channel),
    .param_field(param_field),
    .param_wdata(param_wdata),
    .param_rdata(param_rdata),
    .trim_limit_clear(trim_limit_clear),
    .trim_limit(trim_limit),
    .trim(trim),
    .ref_sel(ref_sel)
  );

  tsc_loader #(
    .TAPS(TAPS)
  ) u_loader (
    .clk(estimator_clk),
    .rst(rst),
    .test_en(scan_en),
    .load_request(load_request),
    .load_config(load_config),
    .load_hold(load_hold),
    .load_channel(load_channel),
    .load_entry(load_entry),
    .load_gain(load_gain),
    .load_offset(load_offset),
    .load_wait(load_wait),
    .load_latency(load_latency),
    .trim_apply(trim_apply),
    .shadow_we(shadow_we),
    .shadow_taps(shadow_taps),
    .apply(apply),
    .apply_offset(apply_offset),
    .busy(loader_busy),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata)
  );

  // register file and configuration
  tsc_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .request(request),
    .request_op(request_op),
    .request_address(request_address),
    .request_data(request_data),
    .respond(respond),
    .respond_status(respond_status),
    .respond_data(respond_data),
    .half_rate(half_rate),
    .lane_run(lane_run),
    .est_run(est_run),
    .freeze(freeze),
    .visit_log2_len(visit_log2_len),
    .visit_settle(visit_settle),
    .visit_duty(visit_duty),
    .sequence_restart(sequence_restart),
    .mu_skew(mu_skew),
    .mu_gain(mu_gain),
    .mu_offset(mu_offset),
    .trim_lo(trim_lo),
    .trim_hi(trim_hi),
    .trim_back(trim_back),
    .trim_latency(trim_latency),
    .trim_limit_clear(trim_limit_clear),
    .trim_limit(trim_limit),
    .param_write(param_write),
    .param_channel(param_channel),
    .param_field(param_field),
    .param_wdata(param_wdata),
    .param_rdata(param_rdata),
    .update_busy(update_busy),
    .visit_end(visit_end),
    .loader_busy(loader_busy),
    .mode_reload(mode_reload),
    .mode_target(mode_target),
    .mode_switch(mode_switch),
    .sum_channel(sum_channel),
    .sum_field(sum_field),
    .sum_data(sum_data),
    .update_valid(update_valid),
    .clearing(clearing),
    .window_full(window_full),
    .hist_request(hist_request),
    .hist_address(hist_address),
    .hist_done(hist_done),
    .hist_data(hist_data),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata)
  );

  // parameter write clear of the update
  // the channels share their next field values, so a write at the update's add or trim edge would load the
  // updating channel as well, whatever channel and field it names. The register file holds the write while
  // update_busy is high.
  assert property (@(posedge clk) disable iff (rst)
    param_write |-> !u_lms.stage_add & !u_lms.stage_trim)
    else $error("parameter write to channel %0d at the add or trim edge of the update of channel %0d",
      param_channel, u_lms.pipe_channel);

  tsc_cfg_cdc u_cfg_cdc (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .send(send),
    .send_op(send_op),
    .send_address(send_address),
    .send_data(send_data),
    .receive(receive),
    .receive_done(receive_done),
    .receive_aborted(receive_aborted),
    .receive_status(receive_status),
    .receive_data(receive_data),
    .core_reset(core_reset),
    .request(request),
    .request_op(request_op),
    .request_address(request_address),
    .request_data(request_data),
    .respond(respond),
    .respond_status(respond_status),
    .respond_data(respond_data)
  );

  tsc_cfg_stream u_cfg_stream (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .port_reset_n(cfg_rst_n),
    .test_en(scan_en),
    .cfg_in_data_i(cfg_in_data_i),
    .cfg_in_valid_i(cfg_in_valid_i),
    .cfg_in_last_i(cfg_in_last_i),
    .cfg_in_ready_o(cfg_in_ready_o),
    .cfg_out_data_o(cfg_out_data_o),
    .cfg_out_valid_o(cfg_out_valid_o),
    .cfg_out_last_o(cfg_out_last_o),
    .cfg_out_ready_i(cfg_out_ready_i),
    .send(send),
    .send_op(send_op),
    .send_address(send_address),
    .send_data(send_data),
    .receive(receive),
    .receive_done(receive_done),
    .receive_aborted(receive_aborted),
    .receive_status(receive_status),
    .receive_data(receive_data),
    .core_reset(core_reset)
  );

  // through bus
  tsc_through u_through (
    .clk(clk),
    .test_en(scan_en),
    .in_data(dac_in_data_i),
    .in_valid(dac_in_valid_i),
    .out_data(dac_out_data_o),
    .out_valid(dac_out_valid_o)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
