module vt_case (a, b, y);
  input a;
  input b;
  output y;
  wire first;
  wire second;
  wire third;

  NAND2xp33_ASAP7_75t_SL nand_first (.A(a), .B(b), .Y(first));
  INVx1_ASAP7_75t_SL invert_first (.A(first), .Y(second));
  INVx1_ASAP7_75t_SL invert_second (.A(second), .Y(third));
  BUFx2_ASAP7_75t_R drive (.A(third), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
