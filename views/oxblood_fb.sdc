# ============================================================================
# oxblood_fb_handoff.sdc : functional constraints handed to the chip
# ============================================================================

# Written by scripts/handoff_sdc.py from constraints/oxblood_fb_handoff.sdc and the port delays that
# flow/views_budgets.tcl read on the routed layout at each corner.

# Times are in ps and loads in fF. The file reads on its own, without the
# sign-off helper that func.sdc sources, and sets no driving cell, which a
# timing model would count into every arc.
#
# The port budgets count from the block's mean register clock arrival, which
# lies about 100 ps later at SS than at FF, so they are written out for each
# corner. Set handoff_corner to SS or FF before reading the file.

if {![info exists ::handoff_corner] || $::handoff_corner ni {SS FF}} {
  error "oxblood_fb_handoff.sdc: set handoff_corner to SS or FF before reading this file"
}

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
  -edges {1 2 5} [get_pins {u_clock_reset.u_buf_gate.u_icg/GCLK}]
create_generated_clock -name clk_port -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins {u_clock_reset.u_port_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 48 [get_clocks clk_buf]
set_clock_uncertainty -hold  10 [get_clocks clk_buf]
set_clock_uncertainty -setup 96 [get_clocks clk_port]
set_clock_uncertainty -hold  10 [get_clocks clk_port]

# ---------------------------------------------------------------- clk_apb
create_clock -name clk_apb -period 10000 -waveform {0 5000} [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold  10  [get_clocks clk_apb]

# ---------------------------------------------------------------- propagation
set_propagated_clock [all_clocks]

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
set_load 10 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so their cells take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fake*]

# ---------------------------------------------------------------- budgets
# func.sdc counts every budget from a reference register that its helper
# picks near the mean clock arrival. The plain values below move that
# reference to the clock port: an input -max adds the register's late
# arrival and an input -min its early one, and outputs take the opposite
# sides off. For clk_port the divider gate's source latency, which the timer
# adds, is taken off again. flow/views_budgets.tcl reads these arrivals on
# the routed layout for each corner, and scripts/handoff_sdc.py writes its
# values into the corner blocks below, so the hand-off copy of this file
# holds the delays of the layout it was built from.

set mac_inputs  [get_ports {mac_rx_* mac_tx_ready}]
set mac_outputs [get_ports {mac_tx_valid mac_tx_data* mac_tx_start* mac_tx_cont* mac_tx_frag*
                            mac_tx_end* mac_tx_final* mac_tx_bytes* mac_tx_express*}]
set fwd_inputs  [get_ports {fwd_valid fwd_desc*}]
set fwd_outputs [get_ports {fwd_ready fwd_reset}]
set time_inputs [get_ports {time_ns* phase_sync}]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

if {$::handoff_corner eq "SS"} {
  set_input_delay  -clock clk_port -max  1672.4 $mac_inputs
  set_input_delay  -clock clk_port -min   167.8 $mac_inputs
  set_output_delay -clock clk_port -max  1272.2 $mac_outputs
  set_output_delay -clock clk_port -min  -232.4 $mac_outputs
  set_input_delay  -clock clk_core -max   652.9 $fwd_inputs
  set_input_delay  -clock clk_core -min   248.8 $fwd_inputs
  set_output_delay -clock clk_core -max   111.2 $fwd_outputs
  set_output_delay -clock clk_core -min  -292.9 $fwd_outputs
  set_input_delay  -clock clk_core -max   692.9 $time_inputs
  set_input_delay  -clock clk_core -min   248.8 $time_inputs
  set_input_delay  -clock clk_apb  -max  5141.6 $apb_inputs
  set_input_delay  -clock clk_apb  -min   120.2 $apb_inputs
  set_output_delay -clock clk_apb  -max  4879.8 $apb_outputs
  set_output_delay -clock clk_apb  -min  -141.6 $apb_outputs
} elseif {$::handoff_corner eq "FF"} {
  set_input_delay  -clock clk_port -max  1595.8 $mac_inputs
  set_input_delay  -clock clk_port -min   115.6 $mac_inputs
  set_output_delay -clock clk_port -max  1324.4 $mac_outputs
  set_output_delay -clock clk_port -min  -155.8 $mac_outputs
  set_input_delay  -clock clk_core -max   562.1 $fwd_inputs
  set_input_delay  -clock clk_core -min   173.0 $fwd_inputs
  set_output_delay -clock clk_core -max   187.0 $fwd_outputs
  set_output_delay -clock clk_core -min  -202.1 $fwd_outputs
  set_input_delay  -clock clk_core -max   602.1 $time_inputs
  set_input_delay  -clock clk_core -min   173.0 $time_inputs
  set_input_delay  -clock clk_apb  -max  5095.5 $apb_inputs
  set_input_delay  -clock clk_apb  -min    81.9 $apb_inputs
  set_output_delay -clock clk_apb  -max  4918.1 $apb_outputs
  set_output_delay -clock clk_apb  -min   -95.5 $apb_outputs
}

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
# The chains carry data only in shift mode. The chip uses no scan port in
# this mode, so they get a bound of one clk_core period in place of a
# budget, and hold is not checked.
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
