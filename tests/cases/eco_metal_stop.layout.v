module stop_case (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire q0;
  wire spare_g000_low_0;

  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(q0));
  INVx1_ASAP7_75t_R g2 (.A(q0), .Y(y));
  BUFx2_ASAP7_75t_R g3 (.A(c), .Y(z));
  INVx2_ASAP7_75t_R spare_g000_inv_0 (.A(spare_g000_low_0));
  NAND2x1_ASAP7_75t_R spare_g000_nand2_0 (.A(spare_g000_low_0), .B(spare_g000_low_0));
  DFFHQNx1_ASAP7_75t_R spare_g000_dff_0 (.CLK(clk), .D(spare_g000_low_0));
  TIELOx1_ASAP7_75t_R spare_g000_tielo_0 (.L(spare_g000_low_0));
endmodule
