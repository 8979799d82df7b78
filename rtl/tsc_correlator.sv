module tsc_correlator #(
  parameter int TAPS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [11:0]  word_ref,
  input  logic [111:0] out_sample,
  input  logic         tag_active,
  input  logic         tag_visit,
  input  logic         tag_first,
  input  logic         tag_last,
  input  logic         tag_half_rate,
  input  logic [2:0]   tag_channel,
  input  logic [3:0]   tag_log2_len,
  output logic         history_valid,
  output logic [2:0]   history_channel,
  output logic [63:0]  history_word
);

  // word n: reference in cycle n+1, tags in cycle n+2, corrected word in cycle n+LATENCY
  localparam int LATENCY = TAPS == 7 ? 9 : 8;
  localparam int LINE = LATENCY - 1;

  // tag line stage k holds the tags of word n in cycle n+2+k
  logic [LINE:0] line_visit;
  logic [LINE:0] line_first;
  logic [LINE:0] line_last;
  logic [LINE:0] line_half_rate;
  logic [LINE:0][2:0] line_channel;
  logic [LINE:0][3:0] line_log2_len;
  logic [LINE:0][11:0] line_ref;
  logic [LINE:1] tag_clk;
  logic [LINE:0] ref_clk;

  logic signed [13:0] lane [8];

  logic down_clk;
  logic signed [13:0] down_wrap_next;
  logic signed [13:0] down_wrap;
  logic signed [13:0] center_next;
  logic signed [13:0] down_next;
  logic signed [13:0] up_next;
  logic pick_clk;
  logic signed [13:0] center;
  logic signed [13:0] down;
  logic signed [13:0] up_inside;
  logic signed [13:0] up;

  logic difference_clk;
  logic signed [14:0] difference;
  logic signed [14:0] slope;
  logic signed [11:0] reference;
  logic partial_visit;
  logic partial_first;
  logic partial_last;
  logic [2:0] partial_channel;
  logic [3:0] partial_log2_len;

  logic partial_clk;
  logic signed [20:0] skew_low;
  logic signed [20:0] skew_middle;
  logic signed [20:0] skew_high;
  logic signed [19:0] gain_low;
  logic signed [19:0] gain_middle;
  logic signed [19:0] gain_high;
  logic signed [14:0] partial_difference;
  logic product_visit;
  logic product_first;
  logic product_last;
  logic [2:0] product_channel;
  logic [3:0] product_log2_len;

  logic product_clk;
  logic signed [29:0] skew_product;
  logic signed [26:0] gain_product;
  logic signed [14:0] offset_product;
  logic low_visit;
  logic low_first;
  logic low_last;
  logic [20:0] skew_bias;
  logic [20:0] gain_bias;
  logic [13:0] offset_bias;

  logic low_clk;
  logic [20:0] skew_sum_low;
  logic [20:0] gain_sum_low;
  logic [13:0] offset_sum_low;
  logic skew_carry;
  logic gain_carry;
  logic offset_carry;
  logic signed [20:0] skew_upper;
  logic signed [17:0] gain_upper;
  logic signed [12:0] offset_upper;
  logic high_visit;
  logic high_first;
  logic high_last;

  logic high_clk;
  logic signed [20:0] skew_sum_high;
  logic signed [17:0] gain_sum_high;
  logic signed [12:0] offset_sum_high;

  logic final_clk;
  logic [20:0] skew_final_low;
  logic [20:0] gain_final_low;
  logic [13:0] offset_final_low;
  logic [2:0] final_channel;
  logic [2:0] final_extra;
  logic round_start;

  logic signed [41:0] skew_total;
  logic signed [38:0] gain_total;
  logic signed [26:0] offset_total;
  logic [7:0] extra_mask;

  logic round_clk;
  logic round_step;
  logic signed [33:0] skew_shifted;
  logic signed [30:0] gain_shifted;
  logic signed [22:0] offset_shifted;
  logic skew_exact;
  logic gain_exact;
  logic offset_exact;

  logic history_clk;

  // tag line; stage 0 is the sequencer's own tag register
  assign line_visit[0] = tag_visit;
  assign line_first[0] = tag_first;
  assign line_last[0] = tag_last;
  assign line_half_rate[0] = tag_half_rate;
  assign line_channel[0] = tag_channel;
  assign line_log2_len[0] = tag_log2_len;

  for (genvar k = 1; k <= LINE; k++) begin : g_line
    tsc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(line_visit[k] | line_visit[k-1] | rst),
      .test_en(test_en),
      .gclk(tag_clk[k])
    );

    always_ff @(posedge tag_clk[k]) begin
      if (rst) begin
        line_visit[k] <= 1'b0;
        line_first[k] <= 1'b0;
        line_last[k] <= 1'b0;
        line_half_rate[k] <= 1'b0;
        line_channel[k] <= '0;
        line_log2_len[k] <= '0;
      end else begin
        line_visit[k] <= line_visit[k-1];
        line_first[k] <= line_first[k-1];
        line_last[k] <= line_last[k-1];
        line_half_rate[k] <= line_half_rate[k-1];
        line_channel[k] <= line_channel[k-1];
        line_log2_len[k] <= line_log2_len[k-1];
      end
    end
  end

  // reference line
  for (genvar k = 0; k <= LINE; k++) begin : g_reference
    if (k == 0) begin : g_head
      tsc_clock_gate u_gate (
        .clk(clk),
        .enable(tag_active | rst),
        .test_en(test_en),
        .gclk(ref_clk[k])
      );

      always_ff @(posedge ref_clk[k]) begin
        if (rst) begin
          line_ref[k] <= '0;
        end else begin
          line_ref[k] <= word_ref;
        end
      end
    end else begin : g_body
      tsc_clock_gate u_gate (
        .clk(clk),
        .enable(line_visit[k-1] | rst),
        .test_en(test_en),
        .gclk(ref_clk[k])
      );

      always_ff @(posedge ref_clk[k]) begin
        if (rst) begin
          line_ref[k] <= '0;
        end else begin
          line_ref[k] <= line_ref[k-1];
        end
      end
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_lane
    assign lane[channel] = out_sample[14*channel +: 14];
  end

  // neighbour below channel 0 comes from the previous word
  always_comb begin
    logic [2:0] step;
    logic [2:0] below;
    step = line_half_rate[LINE-2] ? 3'd2 : 3'd1;
    below = line_channel[LINE-2] - step;
    down_wrap_next = lane[below];
  end

  tsc_clock_gate u_down_gate (
    .clk(clk),
    .enable(line_visit[LINE-2] | rst),
    .test_en(test_en),
    .gclk(down_clk)
  );

  always_ff @(posedge down_clk) begin
    if (rst) begin
      down_wrap <= '0;
    end else begin
      down_wrap <= down_wrap_next;
    end
  end

  // own word: centre and the neighbours inside it
  always_comb begin
    logic [2:0] channel;
    logic [2:0] step;
    logic [2:0] above;
    logic [2:0] below;
    channel = line_channel[LINE-1];
    step = line_half_rate[LINE-1] ? 3'd2 : 3'd1;
    above = channel + step;
    below = channel - step;
    center_next = lane[channel];
    up_next = lane[above];
    if (channel < step) begin
      down_next = down_wrap;
    end else begin
      down_next = lane[below];
    end
  end

  tsc_clock_gate u_pick_gate (
    .clk(clk),
    .enable(line_visit[LINE-1] | rst),
    .test_en(test_en),
    .gclk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      center <= '0;
      down <= '0;
      up_inside <= '0;
    end else begin
      center <= center_next;
      down <= down_next;
      up_inside <= up_next;
    end
  end

  // neighbour above channel 7 comes from the next word
  always_comb begin
    logic [2:0] channel;
    logic [2:0] step;
    logic [3:0] above;
    channel = line_channel[LINE];
    step = line_half_rate[LINE] ? 3'd2 : 3'd1;
    above = {1'b0, channel} + {1'b0, step};
    if (above[3]) begin
      up = lane[above[2:0]];
    end else begin
      up = up_inside;
    end
  end

  // d = y - 4r and e = y(c+step) - y(c-step)
  tsc_clock_gate u_difference_gate (
    .clk(clk),
    .enable(line_visit[LINE] | partial_visit | rst),
    .test_en(test_en),
    .gclk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (rst) begin
      difference <= '0;
      slope <= '0;
      reference <= '0;
      partial_visit <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_channel <= '0;
      partial_log2_len <= '0;
    end else begin
      difference <= 15'(center) - 15'(signed'({line_ref[LINE], 2'b00}));
      slope <= 15'(up) - 15'(down);
      reference <= line_ref[LINE];
      partial_visit <= line_visit[LINE];
      partial_first <= line_first[LINE];
      partial_last <= line_last[LINE];
      partial_channel <= line_channel[LINE];
      partial_log2_len <= line_log2_len[LINE];
    end
  end

  // products, stage one: e and r split in three parts
  tsc_clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_visit | product_visit | rst),
    .test_en(test_en),
    .gclk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (rst) begin
      skew_low <= '0;
      skew_middle <= '0;
      skew_high <= '0;
      gain_low <= '0;
      gain_middle <= '0;
      gain_high <= '0;
      partial_difference <= '0;
      product_visit <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_channel <= '0;
      product_log2_len <= '0;
    end else begin
      skew_low <= 21'(difference) * 21'(signed'({1'b0, slope[4:0]}));
      skew_middle <= 21'(difference) * 21'(signed'({1'b0, slope[9:5]}));
      skew_high <= 21'(difference) * 21'(signed'(slope[14:10]));
      gain_low <= 20'(difference) * 20'(signed'({1'b0, reference[3:0]}));
      gain_middle <= 20'(difference) * 20'(signed'({1'b0, reference[7:4]}));
      gain_high <= 20'(difference) * 20'(signed'(reference[11:8]));
      partial_difference <= difference;
      product_visit <= partial_visit;
      product_first <= partial_first;
      product_last <= partial_last;
      product_channel <= partial_channel;
      product_log2_len <= partial_log2_len;
    end
  end

  // products, stage two
  tsc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_visit | low_visit | rst),
    .test_en(test_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      skew_product <= '0;
      gain_product <= '0;
      offset_product <= '0;
      low_visit <= 1'b0;
      low_first <= 1'b0;
      low_last <= 1'b0;
      skew_bias <= '0;
      gain_bias <= '0;
      offset_bias <= '0;
    end else begin
      skew_product <= (30'(skew_high) <<< 10) + (30'(skew_middle) <<< 5) + 30'(skew_low);
      gain_product <= (27'(gain_high) <<< 8) + (27'(gain_middle) <<< 4) + 27'(gain_low);
      offset_product <= partial_difference;
      low_visit <= product_visit;
      low_first <= product_first;
      low_last <= product_last;
      skew_bias <= 21'(1) << (product_log2_len - 4'd1);
      gain_bias <= 21'(1) << (product_log2_len - 4'd1);
      offset_bias <= 14'(1) << (product_log2_len - 4'd5);
    end
  end

  // visit channel and length travel to the end of the visit
  always_ff @(posedge product_clk) begin
    if (rst) begin
      final_channel <= '0;
      final_extra <= '0;
    end else if (product_last) begin
      final_channel <= product_channel;
      final_extra <= 3'(product_log2_len - 4'd8);
    end
  end

  // accumulate, low part; each sum starts from its rounding bias
  tsc_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_visit | high_visit | rst),
    .test_en(test_en),
    .gclk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst) begin
      skew_sum_low <= '0;
      gain_sum_low <= '0;
      offset_sum_low <= '0;
      skew_carry <= 1'b0;
      gain_carry <= 1'b0;
      offset_carry <= 1'b0;
      skew_upper <= '0;
      gain_upper <= '0;
      offset_upper <= '0;
      high_visit <= 1'b0;
      high_first <= 1'b0;
      high_last <= 1'b0;
    end else begin
      if (low_visit) begin
        {skew_carry, skew_sum_low} <= 22'(low_first ? skew_bias : skew_sum_low) + 22'(skew_product[20:0]);
        {gain_carry, gain_sum_low} <= 22'(low_first ? gain_bias : gain_sum_low) + 22'(gain_product[20:0]);
        {offset_carry, offset_sum_low} <= 15'(low_first ? offset_bias : offset_sum_low) + 15'(offset_product[13:0]);
        skew_upper <= 21'(signed'(skew_product[29:21]));
        gain_upper <= 18'(signed'(gain_product[26:21]));
        offset_upper <= {13{offset_product[14]}};
      end
      high_visit <= low_visit;
      high_first <= low_first;
      high_last <= low_visit & low_last;
    end
  end

  // accumulate, high part, one cycle behind
  tsc_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_visit | rst),
    .test_en(test_en),
    .gclk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst) begin
      skew_sum_high <= '0;
      gain_sum_high <= '0;
      offset_sum_high <= '0;
    end else begin
      skew_sum_high <= (high_first ? '0 : skew_sum_high) + skew_upper + 21'(skew_carry);
      gain_sum_high <= (high_first ? '0 : gain_sum_high) + gain_upper + 18'(gain_carry);
      offset_sum_high <= (high_first ? '0 : offset_sum_high) + offset_upper + 13'(offset_carry);
    end
  end

  // the low parts are held while the next visit may already start
  tsc_clock_gate u_final_gate (
    .clk(clk),
    .enable(high_last | round_start | rst),
    .test_en(test_en),
    .gclk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (rst) begin
      skew_final_low <= '0;
      gain_final_low <= '0;
      offset_final_low <= '0;
      round_start <= 1'b0;
    end else begin
      if (high_last) begin
        skew_final_low <= skew_sum_low;
        gain_final_low <= gain_sum_low;
        offset_final_low <= offset_sum_low;
      end
      round_start <= high_last;
    end
  end

  // round, step one: shift the biased sums by v (v-4 for the offset), v = 8 + extra
  assign skew_total = {skew_sum_high, skew_final_low};
  assign gain_total = {gain_sum_high, gain_final_low};
  assign offset_total = {offset_sum_high, offset_final_low};

  tsc_clock_gate u_round_gate (
    .clk(clk),
    .enable(round_start | round_step | rst),
    .test_en(test_en),
    .gclk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (rst) begin
      skew_shifted <= '0;
      gain_shifted <= '0;
      offset_shifted <= '0;
      skew_exact <= 1'b0;
      gain_exact <= 1'b0;
      offset_exact <= 1'b0;
      round_step <= 1'b0;
    end else begin
      if (round_start) begin
        skew_shifted <= signed'(skew_total[41:8]) >>> final_extra;
        gain_shifted <= signed'(gain_total[38:8]) >>> final_extra;
        offset_shifted <= signed'(offset_total[26:4]) >>> final_extra;
        skew_exact <= skew_total[7:0] == '0 & (skew_total[15:8] & extra_mask) == '0;
        gain_exact <= gain_total[7:0] == '0 & (gain_total[15:8] & extra_mask) == '0;
        offset_exact <= offset_total[3:0] == '0 & (offset_total[11:4] & extra_mask) == '0;
      end
      round_step <= round_start;
    end
  end

  assign extra_mask = ~(8'hFF << final_extra);

  // round, step two: a tie below zero rounds away from zero; saturation is decided on the shifted value
  function automatic logic [23:0] finish24(input logic signed [33:0] shifted, input logic exact);
    if (shifted > 34'sd8388607) begin
      return 24'h7FFFFF;
    end else if (shifted <= -34'sd8388608) begin
      return 24'h800000;
    end else begin
      return shifted[23:0] - 24'(exact & (shifted <= 0));
    end
  endfunction

  function automatic logic [15:0] finish16(input logic signed [22:0] shifted, input logic exact);
    if (shifted > 23'sd32767) begin
      return 16'h7FFF;
    end else if (shifted <= -23'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0] - 16'(exact & (shifted <= 0));
    end
  endfunction

  tsc_clock_gate u_history_gate (
    .clk(clk),
    .enable(round_step | history_valid | rst),
    .test_en(test_en),
    .gclk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      history_word <= '0;
      history_channel <= '0;
      history_valid <= 1'b0;
    end else begin
      if (round_step) begin
        history_word <= {finish24(skew_shifted, skew_exact), finish24(34'(gain_shifted), gain_exact), finish16(offset_shifted, offset_exact)};
        history_channel <= final_channel;
      end
      history_valid <= round_step;
    end
  end

endmodule
