// reset synchronizers that assert at once, and a handshake output read inside: the check must fail
module reset_case (
  input clk,
  input cfg_clk,
  input rst_n,
  input cfg_rst_n,
  input test_mode,
  input request,
  output cfg_in_ready_o,
  output cfg_out_valid_o,
  output busy
);
  wire high, first, second, core_reset_n, test_mode_n, held, config_first, config_second;
  TIEHIx1_ASAP7_75t_R u_tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(high), .SETN(high), .RESETN(rst_n), .QN(first));
  DFFASRHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(first), .SETN(high), .RESETN(rst_n), .QN(second));
  INVx1_ASAP7_75t_R u_test_invert (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R u_bypass (.A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(second), .Y(core_reset_n));
  AND2x2_ASAP7_75t_R u_hold (.A(request), .B(core_reset_n), .Y(held));
  DFFHQNx1_ASAP7_75t_R u_busy (.CLK(clk), .D(held), .QN(busy));
  DFFHQNx1_ASAP7_75t_R u_config_first (.CLK(cfg_clk), .D(cfg_rst_n), .QN(config_first));
  DFFHQNx1_ASAP7_75t_R u_config_second (.CLK(cfg_clk), .D(config_first), .QN(config_second));
  AND2x2_ASAP7_75t_R u_ready (.A(cfg_rst_n), .B(config_second), .Y(cfg_in_ready_o));
  AND2x2_ASAP7_75t_R u_valid (.A(cfg_rst_n), .B(request), .Y(cfg_out_valid_o));
  DFFHQNx1_ASAP7_75t_R u_taken (.CLK(cfg_clk), .D(cfg_in_ready_o), .QN());
endmodule
