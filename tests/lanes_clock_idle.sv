module lanes_clock_idle (
  input logic clk,
  input logic rst,
  input logic lanes_clk
);
  // the idle run takes no word and swaps no taps, so the lane array's root gate stays shut: its clock may run on
  // at most one core clock edge in a hundred
  longint clk_edges = 0;
  longint lanes_edges = 0;

  always @(posedge clk) if (!rst) clk_edges <= clk_edges + 1;
  always @(posedge lanes_clk) if (!rst) lanes_edges <= lanes_edges + 1;

  final begin
    $display("lane array clock: %0d of %0d core clock edges", lanes_edges, clk_edges);
    if (clk_edges == 0 || lanes_edges * 100 > clk_edges)
      $error("lane array clock running in idle: %0d of %0d edges", lanes_edges, clk_edges);
  end
endmodule

bind viana_tsc lanes_clock_idle u_lanes_clock_idle (.clk(clk), .rst(rst), .lanes_clk(lanes_clk));
