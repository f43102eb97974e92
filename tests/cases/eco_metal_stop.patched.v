module stop_case (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire q0;
  wire q1;

  XOR2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n1), .QN(q0));
  INVx1_ASAP7_75t_R g2 (.A(q0), .Y(y));
  NOR2x1_ASAP7_75t_R g4 (.A(a), .B(c), .Y(n2));
  DFFLQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(q1));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(z));
endmodule
