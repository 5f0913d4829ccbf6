# ============================================================================
# cts.tcl : clock tree, leaf-ordered scan chains, repair, recovery
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl
source [file dirname [info script]]/chains.tcl

read_both_corners
read_db $build_dir/placed.odb
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer

# The tree takes SLVT buffers, which repair may not use.
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- macros off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that read them. Their clock pins leave the
# net for the register tree and get branches of their own afterwards.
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
# The tree builder may copy a gate of the clock network, and it copied the
# APB root mux, which left half the APB registers ahead of the branch that
# the shift stage trims, and so 190 ps early in shift. No gate is copied.
clock_tree_synthesis \
  -root_buf    $clock_root_buffer \
  -buf_list    $clock_buffers \
  -max_skew    $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -no_gate_clones

# ---------------------------------------------------------------- root gates on the mux
# The tree builder balances the three branches at their root, and puts a
# buffer between the clock mux and one root gate or another (25 ps at SS
# in run 014). clk_core's insertion limit lies 70 ps under the divided
# clocks', so every root gate hangs on the mux itself, as in release 1.0,
# and no branch is delayed ahead of its gate.
set mux_net [[[$block findInst $scan_core_root] findITerm Y] getNet]
foreach name [lrange $clock_root_cells 1 end] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set net [$clock_pin getNet]
  set chain {}
  while {$net ne $mux_net} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength $chain] > 4} {
      fail "root gate $name is not behind buffers alone on the clock mux"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$chain eq {}} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $mux_net
  puts "Clock root: $name moved ahead of [llength $chain] buffers ([[lindex $chain 0] getName])"

  # Buffers left with no load go, from the gate's end of the chain
  foreach driver $chain {
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
}

# ---------------------------------------------------------------- divided gates behind a buffer
# The clock mux (AO22x2, the kit's largest) spent 40 to 50 ps at SS on the
# three root gates and the divider enable string. Every clock hangs on it,
# and clk_core's insertion limit is the tight one, so the two divided root
# gates and the enable string move behind one root buffer beside the mux,
# and the mux drives the core gate and that buffer alone. The divided
# trees come later by about the buffer's delay, inside their 420 ps limit.
set mux_inst     [$block findInst $scan_core_root]
set divided_net  [odb::dbNet_create $block clk_divided_root]
set divided_buf  [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_divided_root]
set core_gate    [$block findInst [lindex $clock_root_cells 1]]
set moved {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $core_gate} {
    lappend moved $iterm
  }
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $divided_net
}
[$divided_buf findITerm A] connect $mux_net
[$divided_buf findITerm Y] connect $divided_net
lassign [$mux_inst getLocation] mux_x mux_y
$divided_buf setLocation $mux_x [expr {$mux_y + round($row_height * $dbu)}]
$divided_buf setPlacementStatus PLACED
puts "Clock root: [llength $moved] loads of the clock mux moved behind clkbuf_divided_root"

# ---------------------------------------------------------------- single-load tree buffers
# The tree builder keeps a buffer at every level of its tree, also where a
# level has one branch, and so strings buffers that drive only the next
# buffer a few microns away. Each costs 15 to 25 ps at SS, which clk_core's
# insertion limit cannot spare, so in the tree behind the core gate such a
# buffer goes and its driver takes the next buffer directly. The divided
# clocks keep their trees, which their crossings with clk_core were
# balanced against.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lappend found $inst
    set found [concat $found [tree_buffers [[$inst findITerm Y] getNet]]]
  }
  return $found
}

# The buffer's loads move to its input net, and the buffer goes.
proc bypass_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  set input  [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc remove_single_load_buffers {root_net reach} {
  set removed 0
  foreach inst [tree_buffers $root_net] {
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![string match clkbuf_* [$next getName]]} {
      continue
    }
    set here  [$inst getLocation]
    set there [$next getLocation]
    set span [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) / 1000.0}]
    if {$span > $reach} {
      continue
    }
    bypass_buffer $inst
    incr removed
  }
  return $removed
}
set core_tree [[[$block findInst [lindex $clock_root_cells 1]] findITerm GCLK] getNet]
puts "Clock tree: [remove_single_load_buffers $core_tree $clock_chain_reach] single-load buffers removed behind the core gate"

# ---------------------------------------------------------------- root gate drive
# Each root gate drives its tree's first buffer across the core. The
# smallest gate spends 25 ps at SS on that load, which clk_core's
# insertion limit cannot spare, so every root gate takes a stronger drive.
set root_gate_master [[ord::get_db] findMaster $clock_root_gate]
foreach name [lrange $clock_root_cells 1 end] {
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  $inst swapMaster $root_gate_master
  puts "Clock root: $name from $before to $clock_root_gate"
}

# ---------------------------------------------------------------- core tree drive
# The tree builder balances the core gate's tree against the deeper
# divided trees, and its buffers of x8 and x12 drive up to 30 registers
# at 30 to 40 ps a level at SS. clk_core's insertion limit lies 70 ps
# under the divided clocks', while its crossing pairs with them kept over
# 50 ps of their 80 ps limit, so every buffer of the core tree takes the
# strongest drive, which moves the core registers earlier as a whole.
set strong_master [[ord::get_db] findMaster $clock_core_buffer]
set strengthened 0
foreach inst [tree_buffers $core_tree] {
  if {[[$inst getMaster] getName] ne $clock_core_buffer} {
    $inst swapMaster $strong_master
    incr strengthened
  }
}
puts "Clock tree: $strengthened buffers behind the core gate set to $clock_core_buffer"

# The inferred clock gates of the core tree come out of the tree builder
# mostly in L or R cells, which cost about 10 ps more than SLVT at SS on
# the core registers' clock paths. They take the SLVT cell of their size.
set core_nets [list $core_tree]
foreach inst [tree_buffers $core_tree] {
  lappend core_nets [[$inst findITerm Y] getNet]
}
set gates_swapped 0
foreach net $core_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(ICGx[0-9p]+_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
      continue
    }
    [$iterm getInst] swapMaster [[ord::get_db] findMaster ${stem}_SL]
    incr gates_swapped
  }
}
puts "Clock tree: $gates_swapped clock gates behind the core gate set to SLVT"

# ---------------------------------------------------------------- macro branches
# Each divided clock's SRAM pins hang on a branch of their own from the
# divider gate, built once the register tree stands. The branch is delayed
# at its root alone, so that its arrival lands in the middle of the
# registers' window and a trim never moves a register.
set branches {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  set key [$net getName]
  if {![dict exists $branches $key]} {
    dict set branches $key [create_macro_branch $net [dict size $branches]]
  }
  $iterm connect [[[dict get $branches $key] findITerm Y] getNet]
}
global_connect

set branch_clock_nets {}
dict for {key root} $branches {
  lappend branch_clock_nets [[[$root findITerm Y] getNet] getName]
}
clock_tree_synthesis \
  -root_buf    $branch_root_buffer \
  -buf_list    $clock_buffers \
  -max_skew    $branch_max_skew \
  -sink_clustering_size $branch_cluster_size \
  -clk_nets    $branch_clock_nets
set_dont_use [concat $dont_use_cells $repair_dont_use]
keep_port_nets
detailed_placement

# ---------------------------------------------------------------- constraints with the tree
# Port budgets count from the mean register arrival, which the SDC finds
# again once the clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- late core registers
# Balanced against the divided trees, the registers behind the core gate
# came 20 ps later in the 0.27 um core margin than in the 1.08 um one, to
# 352.3 ps at SS. On the clock paths of the latest of them, those within
# clock_late_band of the last, a single-load buffer whose next buffer lies
# within clock_late_reach goes, the one nearest the register first, and so
# on while the latest stays more than half the skew limit above the
# earliest. A buffer goes only if every register below it stays half the
# skew limit above the earliest, because cuts that moved the early end
# took a core to port crossing pair to 79.7 ps.
proc clock_path_buffers {pin stop} {
  set block  [ord::get_db_block]
  set found  {}
  set iterm  [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  while 1 {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[$driver getName] eq $stop} {
      return $found
    }
    if {[string match clkbuf_* [$driver getName]]} {
      lappend found $driver
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } else {
      return $found
    }
  }
}

# The one tree buffer that a buffer drives, or nothing
proc sole_buffer_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
    return ""
  }
  return [lindex $loads 0]
}

proc removable {inst reach} {
  set next [sole_buffer_load $inst]
  if {$next eq ""} {
    return 0
  }
  set here  [$inst getLocation]
  set there [$next getLocation]
  set span [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) / 1000.0}]
  return [expr {$span <= $reach}]
}

set core_pins [register_pins_below $core_tree]
set late_before [tcl::mathfunc::max {*}[pin_arrivals $core_pins]]
set late_floor  [tcl::mathfunc::min {*}[pin_arrivals $core_pins]]
set late_removed 0
while {$late_removed < $clock_late_limit} {
  set arrivals [pin_arrivals $core_pins]
  set late_time [tcl::mathfunc::max {*}$arrivals]
  if {$late_time - $late_floor <= $clock_max_skew / 2.0} {
    break
  }
  set candidate ""
  set judged [dict create]
  set ranked [lsort -real -decreasing -index 1 [lmap pin $core_pins arrival $arrivals {list $pin $arrival}]]
  foreach entry $ranked {
    lassign $entry pin arrival
    if {$arrival < $late_time - $clock_late_band} {
      break
    }
    foreach inst [clock_path_buffers $pin [lindex $clock_root_cells 1]] {
      set name [$inst getName]
      if {![dict exists $judged $name]} {
        set fit [removable $inst $clock_late_reach]
        if {$fit} {
          set below [pin_arrivals [register_pins_below [[$inst findITerm Y] getNet]]]
          set fit [expr {[tcl::mathfunc::min {*}$below] - $clock_max_skew / 2.0 >= $late_floor}]
        }
        dict set judged $name $fit
      }
      if {[dict get $judged $name]} {
        set candidate $inst
        break
      }
    }
    if {$candidate ne ""} {
      break
    }
  }
  if {$candidate eq ""} {
    break
  }
  bypass_buffer $candidate
  incr late_removed
  estimate_parasitics -placement
}
set late_time [tcl::mathfunc::max {*}[pin_arrivals $core_pins]]
puts [format "Clock tree: latest core gate register from %.1f to %.1f ps, %d buffers removed on late paths" \
  $late_before $late_time $late_removed]

# ---------------------------------------------------------------- core branch trim
set core_gate [$block findInst [lindex $clock_root_cells 1]]
lassign [core_crossing $core_gate] pair_worst pair_count core_latest
lassign [trim_core_branch $core_gate [expr {$pair_worst - $core_pair_target}]] core_stages core_delay
estimate_parasitics -placement
puts [format "Core branch: %d pairs, worst %.1f ps, latest core register %.1f ps, %d trim stages adding %.1f ps" \
  $pair_count $pair_worst $core_latest $core_stages $core_delay]

# ---------------------------------------------------------------- divider enable registers
# The divider enable registers are clocked by the mux itself, ahead of the
# root gates. The tree builder balances them against the whole tree, whose
# depth the divided clocks set, with a string of single-load buffers (11
# or 12 of 21 ps each), and so they came last of clk_core: 350.7 ps where
# the divided trees had one level more. The string is cut from the mux end
# until they lie inside the window of the registers behind the core gate.
proc root_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match clkbuf_* [$inst getName]]} {
      set pins [concat $pins [root_register_pins [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc single_load_buffers {net} {
  set found {}
  foreach inst [tree_buffers $net] {
    if {[sole_buffer_load $inst] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

set enable_pins [root_register_pins $mux_net]
if {[llength $enable_pins] == 0} {
  fail "no register hangs on the clock mux ahead of the root gates"
}
set core_pins   [register_pins_below $core_tree]
set core_late   [pin_arrivals $core_pins]
set core_low    [tcl::mathfunc::min {*}$core_late]
set core_high   [tcl::mathfunc::max {*}$core_late]
set enable_target [expr {$core_low + $clock_enable_share * ($core_high - $core_low)}]
set enable_late [tcl::mathfunc::max {*}[pin_arrivals $enable_pins]]
set enable_before $enable_late
set enable_step $branch_trim_step
set enable_removed 0
while {$enable_late - $enable_target > $enable_step / 2.0} {
  set chain [single_load_buffers $mux_net]
  if {[llength $chain] == 0} {
    break
  }
  bypass_buffer [lindex $chain 0]
  incr enable_removed
  estimate_parasitics -placement
  set before $enable_late
  set enable_late [tcl::mathfunc::max {*}[pin_arrivals $enable_pins]]
  set enable_step [expr {max(1.0, $before - $enable_late)}]
}
puts [format "Clock enables: %d registers from %.1f to %.1f ps, %d buffers removed; core gate registers %.1f to %.1f, target %.1f" \
  [llength $enable_pins] $enable_before $enable_late $enable_removed $core_low $core_high $enable_target]

# ---------------------------------------------------------------- branch trim
dict for {key root} $branches {
  trim_macro_branch $root placement
}
detailed_placement
estimate_parasitics -placement
report_macro_branches $report_dir/branches_cts.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
write_timing_summary $report_dir/cts_before_repair.rpt

# ---------------------------------------------------------------- scan chains by clock leaf
# Each chain keeps its flops, its scan-in net and its last flop, and is
# stitched again leaf by leaf, so that a scan link joins two flops that
# share a leaf buffer and meets hold without a delay cell.
order_chains_by_leaf $chain_report
estimate_parasitics -placement

# ---------------------------------------------------------------- repair and recovery
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power $recover_power_percent
detailed_placement
estimate_parasitics -placement
write_timing_summary $report_dir/cts_recovered.rpt
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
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
