// Netlist of the released small design as a layout writes it: buffers on
// the ports, scan flops in one chain (scan_in, r1, r2, r3, scan_out). For
// the ECO plan's tests (scripts/test_eco_plan.py). Written by hand.
module eco_case(clk, a, b, c, scan_en, scan_in, y, scan_out);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
  BUFx2_ASAP7_75t_R in_a (.A(a), .Y(a_b));
  BUFx2_ASAP7_75t_R in_b (.A(b), .Y(b_b));
  BUFx2_ASAP7_75t_R in_c (.A(c), .Y(c_b));
  BUFx2_ASAP7_75t_R in_se (.A(scan_en), .Y(se));
  BUFx2_ASAP7_75t_R in_si (.A(scan_in), .Y(si));
  NAND2xp5_ASAP7_75t_R g1 (.A(a_b), .B(b_b), .Y(n1));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(se), .SI(si), .QN(r1_q));
  SDFHx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(c_b), .SE(se), .SI(r1_q), .QN(r2_q));
  NOR2xp33_ASAP7_75t_R g2 (.A(r1_q), .B(r2_q), .Y(n2));
  SDFHx1_ASAP7_75t_R \r3$_DFF_P_  (.CLK(clk), .D(n2), .SE(se), .SI(r2_q), .QN(r3_q));
  BUFx2_ASAP7_75t_R out_y (.A(r3_q), .Y(y));
  BUFx2_ASAP7_75t_R out_so (.A(r3_q), .Y(scan_out));
endmodule
