// ============================================================================
// oxb_clock_mux.sv : clock mux for a static select
// ============================================================================

module oxb_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no clock mux cell. An AND-OR cell is placed by name instead,
  // and it is free of glitches only while select is held, as scan_mode is.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
