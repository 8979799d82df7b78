module power_case (clk, enable, data, result);
  input clk;
  input enable;
  input data;
  output result;
  wire gated;
  wire stored;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R store (.CLK(gated), .D(data), .QN(stored));
  INVx1_ASAP7_75t_R invert (.A(stored), .Y(result));
endmodule
