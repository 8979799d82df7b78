module tsc_loader #(
  parameter int TAPS = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               load_request,
  input  logic               load_config,
  input  logic               load_hold,
  input  logic [2:0]         load_channel,
  input  logic [7:0]         load_entry,
  input  logic [15:0]        load_gain,
  input  logic [15:0]        load_offset,
  input  logic [5:0]         load_wait,
  input  logic [3:0]         load_latency,
  output logic [7:0]         trim_apply,
  output logic [7:0]         shadow_we,
  output logic [TAPS*18-1:0] shadow_taps,
  output logic [7:0]         apply,
  output logic [11:0]        apply_offset,
  output logic               busy,
  input  logic               coef_request,
  input  logic               coef_write,
  input  logic [7:0]         coef_address,
  input  logic [127:0]       coef_wdata,
  output logic               coef_done,
  output logic [127:0]       coef_rdata
);

  localparam int H = (TAPS - 1) / 2;
  localparam int FIRST_FIELD = 3 - H;

  // job slot 0 holds a visit end, slot 1 a configuration write
  logic job_clk;
  logic [1:0] pending;
  logic [1:0] unscaled;
  logic [1:0] held;
  logic [1:0][2:0] job_channel;
  logic [1:0][7:0] job_entry;
  logic [1:0][15:0] job_gain;
  logic [1:0][11:0] job_offset;
  logic [1:0][5:0] job_remaining;
  logic [1:0][5:0] job_trim_at;

  logic control_clk;
  logic engine_start;
  logic engine_slot_next;
  logic engine_slot;
  logic engine_read;
  logic engine_return;
  logic scaling;
  logic [2:0] tap_index;
  logic coef_start;
  logic coef_return;
  logic coef_read;
  logic [7:0] apply_next;
  logic [11:0] apply_offset_next;
  logic [7:0] trim_apply_next;

  logic memory_request;
  logic memory_write;
  logic [7:0] memory_address;
  logic [127:0] memory_rdata;

  logic word_clk;
  logic [127:0] word;

  logic multiply_clk;
  logic signed [17:0] field;
  logic [15:0] gain;
  logic select_valid;
  logic select_last;
  logic signed [17:0] selected_tap;
  logic [15:0] selected_gain;
  logic multiply_valid;
  logic multiply_last;
  logic signed [17:0] tap;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;

  logic scale_clk;
  logic scale_last;
  logic [TAPS*18-1:0] scaled;
  logic [2:0] shadow_channel;

  function automatic logic [11:0] round_offset(input logic [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(signed'(value)) + 17'sd16 - 17'(value[15]);
    return 12'(biased >>> 5);
  endfunction

  // jobs and their apply cycles
  tsc_clock_gate u_job_gate (
    .clk(clk),
    .enable(busy | load_request | rst),
    .test_en(test_en),
    .gclk(job_clk)
  );

  assign busy = |pending;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic taken;

    assign taken = load_request & (load_config == 1'(slot));

    always_ff @(posedge job_clk) begin
      if (rst) begin
        pending[slot] <= 1'b0;
        unscaled[slot] <= 1'b0;
        held[slot] <= 1'b0;
        job_channel[slot] <= '0;
        job_entry[slot] <= '0;
        job_gain[slot] <= '0;
        job_offset[slot] <= '0;
        job_remaining[slot] <= '0;
        job_trim_at[slot] <= '0;
      end else if (taken) begin
        pending[slot] <= 1'b1;
        unscaled[slot] <= 1'b1;
        held[slot] <= load_hold;
        job_channel[slot] <= load_channel;
        job_entry[slot] <= load_entry;
        job_gain[slot] <= load_gain;
        job_offset[slot] <= round_offset(load_offset);
        job_remaining[slot] <= load_wait - 6'd1;
        job_trim_at[slot] <= 6'(load_latency) + 6'd3;
      end else if (pending[slot]) begin
        job_remaining[slot] <= job_remaining[slot] - 6'd1;
        if (job_remaining[slot] == 6'd0) begin
          pending[slot] <= 1'b0;
        end
        if (engine_start & engine_slot_next == 1'(slot)) begin
          unscaled[slot] <= 1'b0;
        end
      end
    end
  end

  // the configuration write goes first when both wait, the memory port serves the loader first
  assign engine_slot_next = unscaled[1];
  assign engine_start = (|unscaled) & ~engine_read & ~engine_return & ~scaling & ~select_valid & ~multiply_valid & ~scale_last;
  assign coef_start = coef_request & ~engine_start & ~engine_read & ~engine_return & ~scaling & ~select_valid & ~multiply_valid & ~scale_last & ~coef_return & ~coef_done;

  always_comb begin
    apply_next = '0;
    apply_offset_next = '0;
    trim_apply_next = '0;
    for (int slot = 1; slot >= 0; slot--) begin
      if (pending[slot] & ~held[slot] & job_remaining[slot] == 6'd1) begin
        apply_next[job_channel[slot]] = 1'b1;
        apply_offset_next = job_offset[slot];
      end
      if (pending[slot] & ~held[slot] & job_remaining[slot] == job_trim_at[slot]) begin
        trim_apply_next[job_channel[slot]] = 1'b1;
      end
    end
  end

  tsc_clock_gate u_control_gate (
    .clk(clk),
    .enable(busy | coef_request | coef_return | coef_done | engine_read | engine_return | scaling | scale_last | (|shadow_we) | (|apply) | (|trim_apply) | rst),
    .test_en(test_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      engine_slot <= 1'b0;
      engine_read <= 1'b0;
      engine_return <= 1'b0;
      scaling <= 1'b0;
      tap_index <= '0;
      coef_return <= 1'b0;
      coef_read <= 1'b0;
      coef_done <= 1'b0;
      apply <= '0;
      apply_offset <= '0;
      trim_apply <= '0;
      shadow_we <= '0;
      shadow_channel <= '0;
    end else begin
      engine_read <= engine_start;
      engine_return <= engine_read;
      if (engine_start) begin
        engine_slot <= engine_slot_next;
      end
      if (engine_return) begin
        scaling <= 1'b1;
        tap_index <= '0;
        shadow_channel <= job_channel[engine_slot];
      end else if (scaling) begin
        tap_index <= tap_index + 3'd1;
        if (tap_index == 3'(TAPS - 1)) begin
          scaling <= 1'b0;
        end
      end

      coef_return <= coef_start;
      coef_read <= coef_start & ~coef_write;
      coef_done <= coef_return;

      apply <= apply_next;
      apply_offset <= apply_offset_next;
      trim_apply <= trim_apply_next;
      shadow_we <= {8{scale_last}} & (8'd1 << shadow_channel);
    end
  end

  // coefficient memory
  always_comb begin
    memory_request = engine_start | coef_start;
    memory_write = coef_start & coef_write;
    memory_address = engine_start ? job_entry[engine_slot_next] : coef_address;
  end

  tsc_sram_256x128 u_sram (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .req(memory_request),
    .we(memory_write),
    .addr(memory_address),
    .wdata(coef_wdata),
    .rdata(memory_rdata)
  );

  tsc_clock_gate u_word_gate (
    .clk(clk),
    .enable(engine_read | (coef_return & coef_read) | rst),
    .test_en(test_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word <= '0;
    end else begin
      word <= memory_rdata;
    end
  end

  assign coef_rdata = word;

  // scaling, one tap a cycle: s = t + rnd(t * g, 16), saturated to 18 bits
  assign field = word[18*(FIRST_FIELD + 32'(tap_index)) +: 18];
  assign gain = job_gain[engine_slot];

  tsc_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(scaling | select_valid | multiply_valid | rst),
    .test_en(test_en),
    .gclk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      selected_tap <= '0;
      selected_gain <= '0;
      multiply_valid <= 1'b0;
      multiply_last <= 1'b0;
      tap <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      select_valid <= scaling;
      select_last <= scaling & tap_index == 3'(TAPS - 1);
      if (scaling) begin
        selected_tap <= field;
        selected_gain <= gain;
      end
      multiply_valid <= select_valid;
      multiply_last <= select_last;
      if (select_valid) begin
        tap <= selected_tap;
        product_low <= 26'(selected_tap) * 26'(signed'({1'b0, selected_gain[7:0]}));
        product_high <= 26'(selected_tap) * 26'(signed'(selected_gain[15:8]));
      end
    end
  end

  function automatic logic [17:0] scale(input logic signed [17:0] value, input logic signed [25:0] low, input logic signed [25:0] high);
    logic signed [33:0] product;
    logic signed [33:0] biased;
    logic signed [18:0] result;
    product = (34'(high) <<< 8) + 34'(low);
    biased = product + 34'sd32768 - 34'(value < 0);
    result = 19'(value) + 19'(biased >>> 16);
    if (result > 19'sd131071) begin
      return 18'h1FFFF;
    end else if (result < -19'sd131072) begin
      return 18'h20000;
    end else begin
      return result[17:0];
    end
  endfunction

  tsc_clock_gate u_scale_gate (
    .clk(clk),
    .enable(multiply_valid | scale_last | rst),
    .test_en(test_en),
    .gclk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (rst) begin
      scaled <= '0;
      scale_last <= 1'b0;
    end else begin
      if (multiply_valid) begin
        scaled <= {scale(tap, product_low, product_high), scaled[TAPS*18-1:18]};
      end
      scale_last <= multiply_valid & multiply_last;
    end
  end

  assign shadow_taps = scaled;

endmodule
