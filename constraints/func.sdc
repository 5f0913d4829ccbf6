# ============================================================================
# func.sdc : functional mode constraints of oxblood_fb
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's libraries. Sign-off
# reads the flat layout, so every inner object is a leaf pin found by pattern.

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 800 -waveform {0 400} [get_ports clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ---------------------------------------------------------------- clk_buf, clk_port
# The divider gates open for one core cycle in two and in four. Their outputs
# rise on clk_core rising edges and stay high for one core high phase.
create_generated_clock -name clk_buf -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins -hierarchical *u_buf_gate*/GCLK]
create_generated_clock -name clk_port -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -hierarchical *u_port_gate*/GCLK]
set_clock_uncertainty -setup 48 [get_clocks clk_buf]
set_clock_uncertainty -hold  10 [get_clocks clk_buf]
set_clock_uncertainty -setup 96 [get_clocks clk_port]
set_clock_uncertainty -hold  10 [get_clocks clk_port]

# ---------------------------------------------------------------- clk_apb
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold  10  [get_clocks clk_apb]

# ---------------------------------------------------------------- propagation
# The flow reads this file again after the clock tree with ::clock_tree_built
# set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode selects clk_core and clk_apb at the root muxes and leaves
# the scan enables off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk_core]
set port_clock [at_mean_arrival clk_port]
set apb_clock  [at_mean_arrival clk_apb]

# ---------------------------------------------------------------- MAC ports
set mac_inputs  [get_ports -filter "direction == input"  mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay  {*}$port_clock -max 1440 $mac_inputs
set_input_delay  {*}$port_clock -min 0    $mac_inputs
set_output_delay {*}$port_clock -max 1440 $mac_outputs
set_output_delay {*}$port_clock -min 0    $mac_outputs

# ---------------------------------------------------------------- forwarding link
set fwd_inputs  [get_ports -filter "direction == input"  fwd_*]
set fwd_outputs [get_ports -filter "direction == output" fwd_*]
set_input_delay  {*}$core_clock -max 360 $fwd_inputs
set_input_delay  {*}$core_clock -min 0   $fwd_inputs
set_output_delay {*}$core_clock -max 360 $fwd_outputs
set_output_delay {*}$core_clock -min 0   $fwd_outputs

# ---------------------------------------------------------------- time and phase
set time_inputs [get_ports {time_* phase_sync}]
set_input_delay {*}$core_clock -max 400 $time_inputs
set_input_delay {*}$core_clock -min 0   $time_inputs

# ---------------------------------------------------------------- APB
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ============================================================================
# Bounded paths
# ============================================================================

# ---------------------------------------------------------------- reset inputs
# Each reset pin feeds only the first stage of its two-flop synchronizer. The
# pin is bounded to one period of that synchronizer's clock, so the first
# stage sees a change within a cycle, and hold is not checked. The delay of
# 0 only gives the timer a clock for the pin, which the bound then replaces.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay 0 -clock clk_apb [get_ports rst_apb_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# ---------------------------------------------------------------- scan ports
# The chains carry data only in shift mode, which shift.sdc times. The chip
# uses no scan port in this mode, so they get a bound of one clk_core period
# in place of a budget, and hold is not checked.
set_input_delay  0 -clock clk_core [get_ports scan_in*]
set_output_delay 0 -clock clk_core [get_ports scan_out*]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 800 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ---------------------------------------------------------------- clk_apb and the core group
# The APB handshake holds its data from at least one clk_apb cycle before the
# request level rises until the acknowledge returns, and each side captures
# only after the other's level has passed a two-flop synchronizer. A bound of
# one clk_apb period (10000 ps) in both directions settles every data bit
# before it is captured, and hold is not checked across the crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_core clk_buf clk_port}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_buf clk_port}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_core clk_buf clk_port}]
set_false_path -hold -from [get_clocks {clk_core clk_buf clk_port}] -to [get_clocks clk_apb]

# ---------------------------------------------------------------- handshake levels
# The order in which the levels reach the other side decides an access's
# outcome at a core reset. An answer stands only if acknowledge is seen no
# later than reset_flag, which the core group sets one clk_port period
# (3200 ps) after the last answer that stands, so each level's path into its
# synchronizer is bounded to half a clk_port period (1600 ps). Two levels
# launched in order then arrive in order with at least 1600 ps between them,
# and the APB side sees the end of a core reset well within its 40 ns. The
# event requests and acknowledges and the request and reset_ack levels get
# the same bound, so no level of one side overtakes an earlier one.
set apb_side_stages [get_pins -hierarchical {
  u_apb_regs.u_acknowledge_sync.sync_stage1*/D
  u_apb_regs.u_reset_flag_sync.sync_stage1*/D
  u_apb_regs.u_event_request_sync.sync_stage1*/D
}]
set core_side_stages [get_pins -hierarchical {
  u_apb_regs.u_event_acknowledge_sync.sync_stage1*/D
  u_apb_regs.u_port.u_request_sync.sync_stage1*/D
  u_apb_regs.u_port.u_reset_ack_sync.sync_stage1*/D
}]
if {[llength $apb_side_stages] != 6 || [llength $core_side_stages] != 6} {
  error "handshake synchronizers: [llength $apb_side_stages] and [llength $core_side_stages] first stages found, 6 and 6 expected"
}
set_max_delay 1600 -ignore_clock_latency -from [get_clocks {clk_core clk_buf clk_port}] -to $apb_side_stages
set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_apb] -to $core_side_stages
