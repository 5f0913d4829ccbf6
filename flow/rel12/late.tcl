# ============================================================================
# late.tcl : release 1.2 tree, repair and recovery settings
# ============================================================================

source [file dirname [info script]]/../late.tcl

# ---------------------------------------------------------------- clock tree
# A tree buffer costs 20 to 25 ps at SS, more than its driver loses on the
# wire to a next buffer up to 40 um away.
set clock_late_reach 40.0
set clock_late_band  10.0
set clock_late_limit 12
set clock_core_buffer BUFx16f_ASAP7_75t_SL

# The divider enable registers land a quarter into the core gate's
# register window, since the estimate before routing reads the window's
# late end 15 to 40 ps high.
set clock_enable_share 0.25

# ---------------------------------------------------------------- power recovery
# Spare setup slack after the post-tree repair goes to smaller and slower
# cells, on every path that has it.
set recover_power_percent 100

# ---------------------------------------------------------------- hold repair
# Ahead of routing, hold is repaired to a slack of 0, since every later
# stage repairs it again on better wires. Routed shift hold keeps 2 ps,
# over the 0.5 ps by which the flow's final hold read better than
# sign-off's in run 010 (11.7 against 11.2 ps). A margin under 0 was
# tried (run 014) and ended with more hold buffers, not fewer.
set hold_margin           0
set shift_hold_margin     0
set routed_hold_margin    0
set eco_shift_hold_margin 2

# The kit's delay cells give about twice a small buffer's delay for its
# area. Only hold repair may take them, so no setup path gets one.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------- global routing
# The router stopped after 23 rounds with 7 edges over the adjusted
# capacity, all with free tracks. A fixed count of rounds lets it go on,
# and the reserve for pin access is 20% on M2 to M4 and 5% on M6, where
# the edges over capacity lay (run 014). Detailed routing ended
# clean with 25% in every layout of release 1.0 and 1.1.
set groute_iterations 100
set route_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.10 M6 0.05 M7 0.10}

