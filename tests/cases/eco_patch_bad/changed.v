module pair (clk, scan_en, a, b, y);
  input clk;
  input scan_en;
  input a;
  input b;
  output y;
  wire q0, q1, n0, n1;

  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  OR2x2_ASAP7_75t_R g0 (.A(a), .B(q1), .Y(n0));
  XOR2x2_ASAP7_75t_R g1 (.A(b), .B(q0), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(y));
endmodule
