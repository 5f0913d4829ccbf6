// ============================================================================
// equiv_enables_gate_to_buffer.v : gated clock that reaches a buffer
// ============================================================================

module gate_to_buffer(clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire gated;
  wire gated_buffered;
  wire held;
  ICGx1_ASAP7_75t_R \clockgate$_1  (
    .GCLK(gated),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_R clock_buffer (
    .A(gated),
    .Y(gated_buffered)
  );
  DFFHQNx1_ASAP7_75t_R \q$_DFFE_PP_  (
    .QN(held),
    .CLK(gated_buffered),
    .D(d)
  );
  INVx1_ASAP7_75t_R output_inverter (
    .A(held),
    .Y(q)
  );
endmodule
