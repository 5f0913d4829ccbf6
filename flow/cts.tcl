# ============================================================================
# cts.tcl : clock tree, post-tree timing repair at SS and FF
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/placed.odb
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer

# The tree takes SLVT buffers, which repair may not use.
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------- macros off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that read them. Their clock pins leave the
# net for the build and join a register leaf net afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins set aside"

# ---------------------------------------------------------------- tree
clock_tree_synthesis \
  -root_buf    $clock_root_buffer \
  -buf_list    $clock_buffers \
  -max_skew    $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- constraints with the tree
# Port budgets count from the mean register arrival, which the SDC finds
# again once the clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- macros onto the tree
# Each macro clock pin gets a buffer of its own beside it. The buffer taps
# the tree node within reach whose arrival, plus the tap's own delay, comes
# nearest the mean arrival of the registers of that clock, so the macros
# are clocked with their registers and neither early nor late.
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set dbu        [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $macro_tap_buffer]
set taps       0
# Mean arrival of the register clock pins on a clock's leaves
proc register_mean {buffers} {
  set sum   0.0
  set count 0
  foreach buffer $buffers {
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" \
            && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        set sum [expr {$sum + [pin_arrival [[$load getInst] getName]/CLK]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

foreach entry $macro_clocks {
  lassign $entry iterm net
  set key [$net getName]
  if {![info exists tree_of($key)]} {
    set tree_of($key)   [tree_buffers $net]
    set target_of($key) [register_mean $tree_of($key)]
  }
  set buffers $tree_of($key)
  set target  $target_of($key)
  if {$target eq ""} {
    fail "no registers below [$net getName] for [[$iterm getInst] getName]"
  }

  set box [$iterm getBBox]
  set px  [expr {([$box xMin] + [$box xMax]) / 2}]
  set py  [expr {([$box yMin] + [$box yMax]) / 2}]
  set best      ""
  set best_cost 1e18
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set reach [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    if {$reach > $macro_tap_reach} {
      continue
    }
    set predicted [expr {[pin_arrival [$buffer getName]/Y] + $macro_tap_delay + $macro_tap_wire * $reach}]
    set cost [expr {abs($predicted - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $buffer
    }
  }
  # With no tree buffer within reach, the nearest one serves.
  if {$best eq ""} {
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set cost [expr {abs($bx - $px) + abs($by - $py)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $buffer
      }
    }
    set best_cost [expr {abs([pin_arrival [$best getName]/Y] + $macro_tap_delay \
      + $macro_tap_wire * $best_cost / double($dbu) - $target)}]
  }
  if {$best eq ""} {
    fail "no tree buffer below [$net getName] for [[$iterm getInst] getName]"
  }

  set name    [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _]
  set tap     [odb::dbInst_create $block $tap_master clktap_$name]
  set tap_net [odb::dbNet_create $block clknet_tap_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$best findITerm Y] getNet]
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation $px $py
  $tap setPlacementStatus PLACED
  incr taps
  puts [format "Clock tree: %s/%s taps %s, target %.1f ps, %.1f off" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $target $best_cost]
}
global_connect
puts "Clock tree: $taps macro clock taps"

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
write_timing_summary $report_dir/cts_before_repair.rpt

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold.rpt
write_timing_summary $report_dir/cts_summary.rpt

save_stage cts
