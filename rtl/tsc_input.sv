module tsc_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [95:0]  adc_sample_i,
  input  logic [11:0]  adc_ref_i,
  input  logic         adc_valid_i,
  output logic [2:0]   adc_ref_sel_o,
  output logic [47:0]  adc_trim_o,
  input  logic         lane_run,
  input  logic         mode_switch,
  input  logic         switch_half_rate,
  input  logic [7:0]   apply,
  input  logic [11:0]  apply_offset,
  input  logic [47:0]  trim,
  input  logic [2:0]   ref_sel,
  output logic         word_valid,
  output logic [11:0]  word_ref,
  output logic [359:0] stream,
  output logic         word_half_rate,
  output logic         next_valid,
  output logic         next_half_rate
);

  logic running;
  logic accepted;
  logic port_clk;
  logic odd_port_clk;
  logic next_half;
  logic [11:0] port_sample [8];
  logic [11:0] port_ref;
  logic port_valid;
  logic mode_clk;
  logic port_half_rate;

  logic [11:0] offset [8];
  logic [14:0] corrected [8];
  logic next_clk;
  logic [14:0] next_word [8];

  logic window_clk;
  logic [14:0] window_word [8];
  logic window_valid;
  logic previous_clk;
  logic [14:0] previous_word [8];
  logic previous_valid;

  logic odd_live;
  logic next_odd_clk;
  logic next_odd_zero;
  logic window_odd_clk;
  logic window_odd_zero;
  logic previous_odd_clk;
  logic previous_odd_zero;

  logic pins_clk;
  logic pins_change;

  // running flag for the port gate, set in reset
  always_ff @(posedge clk) begin
    running <= rst | lane_run;
  end

  // a word counts only if the gate was open and the core out of reset at its edge
  always_ff @(posedge clk) begin
    accepted <= running & ~rst;
  end

  // stage 1: port registers
  tsc_clock_gate u_port_gate (
    .clk(clk),
    .enable(running | rst),
    .test_en(test_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_ref <= adc_ref_i;
    port_valid <= adc_valid_i;
  end

  // the odd sub-ADCs are not captured for a half-rate word, whose odd samples stage 2 zeroes
  assign next_half = mode_switch ? switch_half_rate : port_half_rate;

  tsc_clock_gate u_odd_port_gate (
    .clk(clk),
    .enable(running & ~next_half | rst),
    .test_en(test_en),
    .gclk(odd_port_clk)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_port
    logic [11:0] value;

    if (channel % 2 == 0) begin : g_even
      always_ff @(posedge port_clk) begin
        value <= adc_sample_i[12*channel +: 12];
      end
    end else begin : g_odd
      always_ff @(posedge odd_port_clk) begin
        value <= adc_sample_i[12*channel +: 12];
      end
    end

    assign port_sample[channel] = value;
  end

  // the rate switches with the taps, on the word captured at the edge after the switch
  tsc_clock_gate u_mode_gate (
    .clk(clk),
    .enable(mode_switch | rst),
    .test_en(test_en),
    .gclk(mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (rst) begin
      port_half_rate <= 1'b0;
    end else begin
      port_half_rate <= switch_half_rate;
    end
  end

  assign word_valid = port_valid & accepted;
  assign word_half_rate = port_half_rate;
  assign word_ref = port_ref;

  // active offsets, loaded on apply
  for (genvar channel = 0; channel < 8; channel++) begin : g_offset
    logic gated_clk;
    logic [11:0] value;

    tsc_clock_gate u_gate (
      .clk(clk),
      .enable(apply[channel] | rst),
      .test_en(test_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= apply_offset;
      end
    end

    assign offset[channel] = value;
  end

  // stage 2: offset subtraction, zero for invalid words and disabled channels
  for (genvar channel = 0; channel < 8; channel++) begin : g_correct
    logic enabled;
    logic signed [14:0] sample;
    logic signed [14:0] difference;

    if (channel % 2 == 0) begin : g_even
      assign enabled = word_valid;
    end else begin : g_odd
      assign enabled = word_valid & ~port_half_rate;
    end

    assign sample = 15'(signed'(port_sample[channel])) <<< 2;
    assign difference = sample - 15'(signed'(offset[channel]));
    assign corrected[channel] = enabled ? difference : '0;
  end

  // stages 2 and 3 are clocked while a valid word enters or leaves them, so a stage
  // whose valid is low always holds zeros, as the neighbours of a gap need
  tsc_clock_gate u_next_gate (
    .clk(clk),
    .enable(word_valid | next_valid | rst),
    .test_en(test_en),
    .gclk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_half_rate <= 1'b0;
    end else begin
      next_valid <= word_valid;
      next_half_rate <= port_half_rate;
    end
  end

  tsc_clock_gate u_window_gate (
    .clk(clk),
    .enable(next_valid | window_valid | rst),
    .test_en(test_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= next_valid;
    end
  end

  tsc_clock_gate u_previous_gate (
    .clk(clk),
    .enable(window_valid | previous_valid | rst),
    .test_en(test_en),
    .gclk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= window_valid;
    end
  end

  // odd channels skip an edge that would load zeros over zeros, which at half rate is every edge;
  // each stage keeps a flag that its odd registers hold zeros
  assign odd_live = word_valid & ~port_half_rate;

  tsc_clock_gate u_next_odd_gate (
    .clk(clk),
    .enable((word_valid | next_valid) & (odd_live | ~next_odd_zero) | rst),
    .test_en(test_en),
    .gclk(next_odd_clk)
  );

  always_ff @(posedge next_odd_clk) begin
    if (rst) begin
      next_odd_zero <= 1'b1;
    end else begin
      next_odd_zero <= ~odd_live;
    end
  end

  tsc_clock_gate u_window_odd_gate (
    .clk(clk),
    .enable((next_valid | window_valid) & (~next_odd_zero | ~window_odd_zero) | rst),
    .test_en(test_en),
    .gclk(window_odd_clk)
  );

  always_ff @(posedge window_odd_clk) begin
    if (rst) begin
      window_odd_zero <= 1'b1;
    end else begin
      window_odd_zero <= next_odd_zero;
    end
  end

  tsc_clock_gate u_previous_odd_gate (
    .clk(clk),
    .enable((window_valid | previous_valid) & (~window_odd_zero | ~previous_odd_zero) | rst),
    .test_en(test_en),
    .gclk(previous_odd_clk)
  );

  always_ff @(posedge previous_odd_clk) begin
    if (rst) begin
      previous_odd_zero <= 1'b1;
    end else begin
      previous_odd_zero <= window_odd_zero;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_stage
    logic stage_next_clk;
    logic stage_window_clk;
    logic stage_previous_clk;
    logic [14:0] next_value;
    logic [14:0] window_value;
    logic [14:0] previous_value;

    if (channel % 2 == 0) begin : g_even
      assign stage_next_clk = next_clk;
      assign stage_window_clk = window_clk;
      assign stage_previous_clk = previous_clk;
    end else begin : g_odd
      assign stage_next_clk = next_odd_clk;
      assign stage_window_clk = window_odd_clk;
      assign stage_previous_clk = previous_odd_clk;
    end

    always_ff @(posedge stage_next_clk) begin
      if (rst) begin
        next_value <= '0;
      end else begin
        next_value <= corrected[channel];
      end
    end

    always_ff @(posedge stage_window_clk) begin
      if (rst) begin
        window_value <= '0;
      end else begin
        window_value <= next_value;
      end
    end

    always_ff @(posedge stage_previous_clk) begin
      if (rst) begin
        previous_value <= '0;
      end else begin
        previous_value <= window_value;
      end
    end

    assign next_word[channel] = next_value;
    assign window_word[channel] = window_value;
    assign previous_word[channel] = previous_value;
  end

  // samples n-1, n and n+1 for the lanes' neighbour select
  for (genvar channel = 0; channel < 8; channel++) begin : g_stream
    assign stream[15*channel +: 15] = previous_word[channel];
    assign stream[15*(channel+8) +: 15] = window_word[channel];
    assign stream[15*(channel+16) +: 15] = next_word[channel];
  end

  // trim and reference select pins, clocked only when a value changes
  assign pins_change = (trim != adc_trim_o) | (ref_sel != adc_ref_sel_o);

  tsc_clock_gate u_pins_gate (
    .clk(clk),
    .enable(pins_change | rst),
    .test_en(test_en),
    .gclk(pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    if (rst) begin
      adc_trim_o <= {8{6'd32}};
      adc_ref_sel_o <= '0;
    end else begin
      adc_trim_o <= trim;
      adc_ref_sel_o <= ref_sel;
    end
  end

endmodule
