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

# ---------------------------------------------------------------- core branch trim
# The clock stage takes buffers off the core gate's tree for clk_core's
# insertion limit. Where the tree builder made the divided trees a level
# deeper, that left the core registers far ahead of the divided registers
# they trade with (crossing pairs of 115 ps at SS against 80, run 018).
# Trim stages at the core gate's clock input, of the SRAM branches'
# buffer, delay every register behind it alike. They go in after the
# tree, before any hold repair, until the worst pair on estimated wires
# comes down to core_pair_target, and at the routed stage more may go in
# until the worst pair lies as far under its limit as the latest core
# register under the insertion limit. The limits are the clock report's,
# and the first stage is guessed at the 22 ps that a branch stage took.
# A stage of the strongest clock buffer takes about 17 ps, and goes in
# where it comes nearer the aim, since the room between the two limits
# was about 12 ps in run 018.
set core_trim_step       22.0
set core_fine_buffer     BUFx16f_ASAP7_75t_SL
set core_fine_step       17.0
set core_insertion_limit 350.0
set core_pair_limit      80.0
set core_pair_target     70.0

# Worst late arrival difference between a register behind the core gate
# and a clk_buf or clk_port register that it trades with, found as the
# clock report finds its crossing pairs, with the pair count and the
# latest register behind the gate
proc core_crossing {core_gate} {
  set core_sinks [dict create]
  foreach name [register_pins_below [[$core_gate findITerm GCLK] getNet]] {
    set pin [get_pins $name]
    dict set core_sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set offsets {}
  foreach {launch capture} {clk_core clk_buf clk_core clk_port clk_buf clk_core clk_port clk_core} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set end_pin [get_property $path endpoint_clock_pin]
      if {$end_pin in {"" NULL}} {
        continue
      }
      set end_name [get_full_name $end_pin]
      foreach start [get_fanin -to [get_property $path endpoint] -startpoints_only -trace_arcs timing] {
        set start_name [get_full_name $start]
        if {[dict exists $core_sinks $start_name] == [dict exists $core_sinks $end_name]} {
          continue
        }
        if {[dict exists $core_sinks $start_name]} {
          set core_time [dict get $core_sinks $start_name]
          set other_pin $end_pin
        } else {
          set core_time [dict get $core_sinks $end_name]
          set other_pin $start
        }
        set other_clocks [lmap clock [get_property $other_pin clocks] {get_name $clock}]
        if {[llength $other_clocks] != 1 || [lindex $other_clocks 0] ni {clk_buf clk_port}} {
          continue
        }
        lappend offsets [expr {[get_property $other_pin arrival_max_rise] - $core_time}]
      }
    }
  }
  if {[llength $offsets] == 0} {
    fail "no crossing pair of a register behind the core gate was found"
  }
  return [list [tcl::mathfunc::max {*}$offsets] [llength $offsets] [tcl::mathfunc::max {*}[dict values $core_sinks]]]
}

# Stages at the core gate's clock input, each the one of the two buffers
# that comes nearer aim ps, while one does; each stage's delay is read as
# it goes in. Returns the count and the delay added.
proc trim_core_branch {core_gate aim} {
  set gate_pin  [get_pins [$core_gate getName]/CLK]
  set gate_time [get_property $gate_pin arrival_max_rise]
  set steps [dict create $::branch_trim_buffer $::core_trim_step $::core_fine_buffer $::core_fine_step]
  set delay 0.0
  set count 0
  while 1 {
    set master ""
    set error  [expr {abs($aim - $delay)}]
    dict for {cell step} $steps {
      if {abs($aim - $delay - $step) < $error} {
        set master $cell
        set error  [expr {abs($aim - $delay - $step)}]
      }
    }
    if {$master eq ""} {
      break
    }
    if {[llength [trim_stages core_branch]] >= $::branch_trim_limit} {
      fail "the core branch needs more than $::branch_trim_limit trim stages"
    }
    add_trim_stage [$core_gate findITerm CLK] core_branch $master
    incr count
    set added [expr {[get_property $gate_pin arrival_max_rise] - $gate_time}]
    dict set steps $master [expr {max(1.0, $added - $delay)}]
    set delay $added
  }
  return [list $count $delay]
}

# The divider enable registers are aimed at the early end of the core
# gate's register window. The estimate before routing reads the window 45
# to 51 ps high but their buffer string only about 17 ps high, so aimed a
# quarter into the window they came last of clk_core once the core branch
# was trimmed (351.1 ps at SS, run 018).
set clock_enable_share 0.0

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

