// Synthesized netlist of a small released design, for the ECO plan's tests
// (scripts/test_eco_plan.py). Written by hand.
module eco_case(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire r1_q;
  wire r2_q;
  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(r1_q));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(c), .QN(r2_q));
  NOR2xp33_ASAP7_75t_R g2 (.A(r1_q), .B(r2_q), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (.CLK(clk), .D(n2), .QN(y));
endmodule
