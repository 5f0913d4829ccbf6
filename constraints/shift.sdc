# ============================================================================
# shift.sdc : scan shift mode constraints of oxblood_fb
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's libraries. Sign-off
# reads the flat layout, so every inner object is a leaf pin found by pattern.

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- clk_scan
# clk_scan reaches every register through the root muxes and the bypassed
# divider gates, so it is the only clock of this mode.
create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold  10  [get_clocks clk_scan]

# ---------------------------------------------------------------- propagation
# The flow reads this file again after the clock tree with ::clock_tree_built
# set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift selects clk_scan at the root muxes, opens the divider gates through
# their test enables and holds every macro enable off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Interfaces
# ============================================================================

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their cells take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fake*]

# Budgets count from the mean clock arrival at the registers once the clock
# tree is built, and from the clock's edge before that.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# ---------------------------------------------------------------- every port
# clk_core and clk_apb stop at the root muxes in this mode.
set shift_inputs  [get_ports -filter "direction == input && full_name !~ clk_*"]
set shift_outputs [all_outputs]
set_input_delay  {*}$scan_clock -max 4000 $shift_inputs
set_input_delay  {*}$scan_clock -min 0    $shift_inputs
set_output_delay {*}$scan_clock -max 4000 $shift_outputs
set_output_delay {*}$scan_clock -min 0    $shift_outputs
