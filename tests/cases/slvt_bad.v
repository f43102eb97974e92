module slvt_bad (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(y));
  NOR2xp33_ASAP7_75t_L g4 (.A(a), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_R g5 (.A(n3), .Y(z));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
