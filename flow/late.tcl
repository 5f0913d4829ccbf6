# ============================================================================
# late.tcl : settings of the clock tree, routing and fill stages
# ============================================================================

# ---------------------------------------------------------------- clock tree
# SLVT buffers, large leaf clusters and clock wires estimated on M5 keep
# insertion near the plan's common 300 ps target. With LVT buffers and
# clusters of 24 the clk_core tree came to 12 levels and 390 to 421 ps.
set clock_wire_layer   M5
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_buffers      {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     40
set clock_cluster_size 32
set macro_clock_pins   {clk wclk rclk}

# ---------------------------------------------------------------- routing
# Clock nets keep off M2 and M3, where the cell pins crowd.
set clock_layers     M4-M7
set route_adjustment 0.25

# ---------------------------------------------------------------- timing repair
# Margins in ps. SRAM inputs need hold buffers at every corner.
set setup_margin    5
set hold_margin     5
# Shift hold is repaired on estimated wires only, so it keeps more margin
set shift_hold_margin 15

# ---------------------------------------------------------------- routed repair and fill
set eco_rounds      3
# Each threshold flavour has its own fillers, which go beside cells of the
# same flavour.
set fill_cells      {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------- macro clock taps
# Reach in um, tap delay in ps and wire delay in ps per um, from the
# estimates of the first tree.
set macro_tap_buffer   BUFx8_ASAP7_75t_SL
set macro_tap_reach    60
set macro_tap_delay    18
set macro_tap_wire     0.15
