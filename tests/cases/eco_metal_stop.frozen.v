module stop_case (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire q0;

  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(q0));
  INVx1_ASAP7_75t_R g2 (.A(q0), .Y(y));
  BUFx2_ASAP7_75t_R g3 (.A(c), .Y(z));
endmodule
