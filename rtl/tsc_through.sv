module tsc_through (
  input  logic         clk,
  input  logic         test_en,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] first_data;
  logic first_valid;
  logic second_clk;

  // stage one, ungated and without reset
  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_valid <= in_valid;
  end

  // stage two keeps the last valid word
  tsc_clock_gate u_gate (
    .clk(clk),
    .enable(first_valid),
    .test_en(test_en),
    .gclk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

  always_ff @(posedge clk) begin
    out_valid <= first_valid;
  end

endmodule
