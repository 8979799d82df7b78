module tsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // test_mode takes the reset straight from its pin. The bypass is two kit cells,
  // because synthesis builds a mux with a consensus term that leaves the raw reset
  // on an input that test_mode = 0 does not block
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(test_mode_n),
    .B2(second),
    .Y(rst_n_sync)
  );

endmodule
