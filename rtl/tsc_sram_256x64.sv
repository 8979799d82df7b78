module tsc_sram_256x64 (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic req,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;
  logic macro_clk;

  // requests are ignored in reset, so an unknown request at power-up never reaches the macro
  assign access = req & ~rst;

  // the macro's Liberty charges energy on every clock edge
  tsc_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
