// Synthesized netlist of the small design after a change: r1 takes the XOR
// of a and b, r2 is gone and the new r4 takes its place. For the ECO plan's
// tests (scripts/test_eco_plan.py). Written by hand.
module eco_case(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire r1_q;
  wire r4_q;
  XOR2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(r1_q));
  DFFHQNx1_ASAP7_75t_R \r4$_DFF_P_  (.CLK(clk), .D(c), .QN(r4_q));
  NOR2xp33_ASAP7_75t_R g2 (.A(r1_q), .B(r4_q), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (.CLK(clk), .D(n2), .QN(y));
endmodule
