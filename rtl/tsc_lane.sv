module tsc_lane #(
  parameter int TAPS = 5,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic [359:0]       stream,
  input  logic               next_valid,
  input  logic               next_half_rate,
  input  logic               shadow_we,
  input  logic [TAPS*18-1:0] shadow_taps,
  input  logic               apply,
  output logic               out_valid,
  output logic signed [13:0] out_sample
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam bit ODD = LANE % 2 == 1;
  localparam bit TWO_SUM_STAGES = TAPS == 7;
  localparam int LAST = TWO_SUM_STAGES ? 9 : 8;
  localparam int SUM_WIDTH = 33 + $clog2(TAPS);
  localparam int FIRST_PART = (TAPS + 1) / 2;
  localparam int PARTS = TWO_SUM_STAGES ? 2 : 1;
  localparam int ROW_SUM_WIDTH = 23 + $clog2(TAPS);

  // pass-through set: 1.0 on the tap for offset 0
  localparam logic [TAPS*18-1:0] PASS = (TAPS*18)'(65536) << (18 * HALF);

  logic [3:1] applied;
  logic shadow_clk;
  logic [TAPS*18-1:0] shadow;
  logic active_clk;
  logic [TAPS*18-1:0] active;

  logic [LAST-1:3] stage_valid;
  logic output_enable;

  logic operand_clk;
  logic signed [14:0] operand [TAPS];
  logic row_clk;
  logic signed [22:0] low_row [TAPS];
  logic signed [22:0] middle_row [TAPS];
  logic signed [22:0] high_row [TAPS];
  logic row_sum_clk;
  logic signed [ROW_SUM_WIDTH-1:0] low_sum [PARTS];
  logic signed [ROW_SUM_WIDTH-1:0] middle_sum [PARTS];
  logic signed [ROW_SUM_WIDTH-1:0] high_sum [PARTS];
  logic sum_clk;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] rounded;
  logic signed [SUM_WIDTH-17:0] quotient;
  logic signed [13:0] saturated;
  logic output_clk;

  // tap registers: the shadow set is written by the loader, the active set feeds the multipliers
  tsc_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_we | rst),
    .test_en(test_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= PASS;
    end else begin
      shadow <= shadow_taps;
    end
  end

  // swap three edges after apply, when the first word of the new set reaches the operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      applied <= '0;
    end else begin
      applied <= {applied[2:1], apply};
    end
  end

  tsc_clock_gate u_active_gate (
    .clk(clk),
    .enable(applied[3] | rst),
    .test_en(test_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= PASS;
    end else begin
      active <= shadow;
    end
  end

  // valid pipeline, which also enables each stage's gate a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      output_enable <= 1'b0;
    end else begin
      stage_valid[3] <= next_valid & ~(ODD & next_half_rate);
      stage_valid[LAST-1:4] <= stage_valid[LAST-2:3];
      output_enable <= stage_valid[LAST-2] | stage_valid[LAST-1];
    end
  end

  // stage 4: operands through the full/half-rate neighbour select; the data stages have
  // no reset, because the output register shows zeros until a valid word reaches it
  tsc_clock_gate u_operand_gate (
    .clk(clk),
    .enable(stage_valid[3] | rst),
    .test_en(test_en),
    .gclk(operand_clk)
  );

  if (ODD) begin : g_odd
    // odd lanes stop at half rate, so they only take full-rate neighbours
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int FULL = LANE + tap - HALF + 8;

      always_ff @(posedge operand_clk) begin
        operand[tap] <= stream[15*FULL +: 15];
      end
    end
  end else begin : g_even
    logic window_half_rate;

    always_ff @(posedge clk) begin
      if (rst) begin
        window_half_rate <= 1'b0;
      end else begin
        window_half_rate <= next_half_rate;
      end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int FULL = LANE + tap - HALF + 8;
      localparam int SPREAD = LANE + 2 * (tap - HALF) + 8;

      always_ff @(posedge operand_clk) begin
        if (window_half_rate) begin
          operand[tap] <= stream[15*SPREAD +: 15];
        end else begin
          operand[tap] <= stream[15*FULL +: 15];
        end
      end
    end
  end

  // stage 5: each product as three rows, on five-bit parts of its operand
  tsc_clock_gate u_row_gate (
    .clk(clk),
    .enable(stage_valid[4] | rst),
    .test_en(test_en),
    .gclk(row_clk)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_row
    logic signed [17:0] full_tap;
    logic signed [5:0] low_operand;
    logic signed [5:0] middle_operand;
    logic signed [4:0] high_operand;

    assign full_tap = active[18*tap +: 18];
    assign low_operand = {1'b0, operand[tap][4:0]};
    assign middle_operand = {1'b0, operand[tap][9:5]};
    assign high_operand = operand[tap][14:10];

    always_ff @(posedge row_clk) begin
      low_row[tap] <= full_tap * low_operand;
      middle_row[tap] <= full_tap * middle_operand;
      high_row[tap] <= full_tap * high_operand;
    end
  end

  // stage 6: each row summed over the taps, over each half of them at seven taps
  tsc_clock_gate u_row_sum_gate (
    .clk(clk),
    .enable(stage_valid[5] | rst),
    .test_en(test_en),
    .gclk(row_sum_clk)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_row_sum
    localparam int FIRST = part == 0 ? 0 : FIRST_PART;
    localparam int LIMIT = PARTS == 1 ? TAPS : (part == 0 ? FIRST_PART : TAPS);
    logic signed [ROW_SUM_WIDTH-1:0] low_total;
    logic signed [ROW_SUM_WIDTH-1:0] middle_total;
    logic signed [ROW_SUM_WIDTH-1:0] high_total;

    always_comb begin
      low_total = '0;
      middle_total = '0;
      high_total = '0;
      for (int tap = FIRST; tap < LIMIT; tap++) begin
        low_total += ROW_SUM_WIDTH'(low_row[tap]);
        middle_total += ROW_SUM_WIDTH'(middle_row[tap]);
        high_total += ROW_SUM_WIDTH'(high_row[tap]);
      end
    end

    always_ff @(posedge row_sum_clk) begin
      low_sum[part] <= low_total;
      middle_sum[part] <= middle_total;
      high_sum[part] <= high_total;
    end
  end

  // stage 7: the three rows' sums joined, in two stages at seven taps
  tsc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_valid[6] | rst),
    .test_en(test_en),
    .gclk(sum_clk)
  );

  if (TWO_SUM_STAGES) begin : g_two_sums
    logic signed [ROW_SUM_WIDTH-1:0] low_joined;
    logic signed [ROW_SUM_WIDTH-1:0] middle_joined;
    logic signed [ROW_SUM_WIDTH-1:0] high_joined;
    logic total_clk;

    always_ff @(posedge sum_clk) begin
      low_joined <= low_sum[0] + low_sum[1];
      middle_joined <= middle_sum[0] + middle_sum[1];
      high_joined <= high_sum[0] + high_sum[1];
    end

    tsc_clock_gate u_total_gate (
      .clk(clk),
      .enable(stage_valid[7] | rst),
      .test_en(test_en),
      .gclk(total_clk)
    );

    always_ff @(posedge total_clk) begin
      sum <= SUM_WIDTH'(low_joined) + (SUM_WIDTH'(middle_joined) <<< 5) + (SUM_WIDTH'(high_joined) <<< 10);
    end
  end else begin : g_one_sum
    always_ff @(posedge sum_clk) begin
      sum <= SUM_WIDTH'(low_sum[0]) + (SUM_WIDTH'(middle_sum[0]) <<< 5) + (SUM_WIDTH'(high_sum[0]) <<< 10);
    end
  end

  // last stage: round half away from zero to two fraction bits, saturate, output register
  assign rounded = sum + (sum[SUM_WIDTH-1] ? SUM_WIDTH'(32767) : SUM_WIDTH'(32768));
  assign quotient = rounded[SUM_WIDTH-1:16];

  always_comb begin
    if (quotient > 8191) begin
      saturated = 14'sd8191;
    end else if (quotient < -8192) begin
      saturated = -14'sd8192;
    end else begin
      saturated = quotient[13:0];
    end
  end

  tsc_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable | rst),
    .test_en(test_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= stage_valid[LAST-1];
      out_sample <= stage_valid[LAST-1] ? saturated : '0;
    end
  end

endmodule
