module gating_case (clk, enable, data, dac_in_data_i, result, dac_out_data_o);
  input clk;
  input enable;
  input [3:0] data;
  input dac_in_data_i;
  output [3:0] result;
  output dac_out_data_o;
  wire gated;
  wire buffered;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(buffered));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R free_flop_one (.CLK(clk), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_R free_flop_two (.CLK(buffered), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_R free_flop_three (.CLK(buffered), .D(data[3]), .QN(result[3]));
  DFFHQNx1_ASAP7_75t_R \u_through.first_data[0]  (.CLK(clk), .D(dac_in_data_i), .QN(dac_out_data_o));
endmodule
