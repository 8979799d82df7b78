module tsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // assertion is synchronized too, so that every register, clock-gate enable and SRAM control sees
  // the reset from the same edge, two edges after the pin
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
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
