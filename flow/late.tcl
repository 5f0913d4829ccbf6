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
# Clock nets keep off M2 and M3, where the cell pins crowd. Global routing
# keeps a quarter of M2 to M4 for pin access and vias. M5 to M7 hold no
# cell pins, and at 0.25 there M6 overflowed where the SRAM read buses
# cross the banks, though its tracks were free.
set clock_layers     M4-M7
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}

# ---------------------------------------------------------------- timing repair
# Margins in ps. SRAM inputs need hold buffers at every corner.
set setup_margin    5
set hold_margin     5
# Shift hold is repaired on estimated wires only, so it keeps more margin
set shift_hold_margin 15

# ---------------------------------------------------------------- routed repair and fill
set eco_rounds      3
set eco_shift_rounds      2
set eco_shift_hold_margin 5
# Each threshold flavour has its own fillers, which go beside cells of the
# same flavour.
set fill_cells      {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------- macro clock branches
set branch_nets  {}
set branch_cells {}
# The SRAM branches are balanced among themselves and then delayed at the
# root by trim buffers of the tree's own flavour, so that they track the
# register tree from SS to FF. The target lies a quarter into the
# registers' window from its early end, which leaves SRAM inputs more hold
# slack, and a branch may land half a stage off it.
set branch_root_buffer  BUFx8_ASAP7_75t_SL
set branch_trim_buffer  BUFx4_ASAP7_75t_SL
set branch_max_skew     20
set branch_target_share 0.25
set branch_cluster_size 4
set branch_trim_limit   16
set branch_trim_step    12.0

# Branch root beside the divider gate that drives net
proc create_macro_branch {net index} {
  set block  [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    fail "clock net [$net getName] has no driver for a macro branch"
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_root_buffer] clkbranch_$index]
  set branch_net [odb::dbNet_create $block clknet_branch_$index]
  $branch_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $branch_net
  lassign [$driver getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  return $root
}

proc macro_branch_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbranch_[0-9]+$} [$inst getName]]} {
      lappend roots $inst
    }
  }
  return $roots
}

# Macro clock pins below a branch root, found through the tree's buffers
proc branch_sinks {root} {
  set sinks {}
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Late arrivals at the slow corner, less the clock's edge
proc branch_window {root} {
  set sinks [branch_sinks $root]
  if {[llength $sinks] == 0} {
    fail "macro branch [$root getName] reaches no macro clock pin"
  }
  set clocks [get_property [get_pins [lindex $sinks 0]] clocks]
  if {[llength $clocks] != 1} {
    fail "macro branch [$root getName] sees [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set edge  [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $::macro_masters} {
      lappend registers [expr {[get_property $pin arrival_max_rise] - $edge}]
    }
  }
  set macros {}
  foreach name $sinks {
    lappend macros $name [expr {[get_property [get_pins $name] arrival_max_rise] - $edge}]
  }
  set low  [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set sum  0.0
  foreach {name arrival} $macros {
    set sum [expr {$sum + $arrival}]
  }
  return [dict create clock [get_name $clock] low $low high $high \
    target [expr {$low + $::branch_target_share * ($high - $low)}] mean [expr {$sum / ([llength $macros] / 2)}] macros $macros]
}

proc trim_stages {prefix} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_trim_* [$inst getName]]} {
      lappend stages $inst
    }
  }
  return $stages
}

# A stage goes in, or comes out, just ahead of the input pin that a chain
# delays, so the net that feeds the chain keeps its pins after the first.
proc add_trim_stage {input prefix {master ""}} {
  if {$master eq ""} {
    set master $::branch_trim_buffer
  }
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_trim_$index] ne "NULL"} {
    incr index
  }
  set name  ${prefix}_trim_$index
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set feed  [$input getNet]
  $input disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $input connect $net
  lassign [[$input getInst] getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  lappend ::branch_nets $feed $net
  lappend ::branch_cells $stage
}

proc remove_trim_stage {input prefix} {
  set stage [[[$input getNet] getFirstOutput] getInst]
  if {![string match ${prefix}_trim_* [$stage getName]]} {
    return 0
  }
  set feed [[$stage findITerm A] getNet]
  set net  [$input getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $feed
  lappend ::branch_nets $feed
  return 1
}

# Extraction alone does not reach the timer: the SPEF is written and read
# for each corner, so that the fast corner is timed on the routed wires too.
proc annotate_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc update_branch_parasitics {mode} {
  if {$mode eq "placement"} {
    estimate_parasitics -placement
  }
}

proc branch_line {root window} {
  return [format "%-12s %-9s registers %6.1f to %6.1f, target %6.1f; macros mean %6.1f (%+.1f), %d trim stages" \
    [$root getName] [dict get $window clock] [dict get $window low] [dict get $window high] \
    [dict get $window target] [dict get $window mean] \
    [expr {[dict get $window mean] - [dict get $window target]}] [llength [trim_stages [$root getName]]]]
}

# On estimated wires the stages go in one by one. On extracted wires,
# where nothing can be measured again before routing, the count comes
# from the delay of a stage already in the branch.
proc trim_macro_branch {root mode} {
  set window [branch_window $root]
  puts "Macro branch: before [branch_line $root $window]"
  if {$mode eq "placement"} {
    set step $::branch_trim_step
    while {[dict get $window target] - [dict get $window mean] > $step / 2.0} {
      if {[llength [trim_stages [$root getName]]] >= $::branch_trim_limit} {
        fail "macro branch [$root getName] needs more than $::branch_trim_limit trim stages"
      }
      set before [dict get $window mean]
      add_trim_stage [$root findITerm A] [$root getName]
      update_branch_parasitics $mode
      set window [branch_window $root]
      set step [expr {max(1.0, [dict get $window mean] - $before)}]
    }
  } else {
    set stages [trim_stages [$root getName]]
    set step $::branch_trim_step
    if {[llength $stages] > 0} {
      set stage [lindex $stages 0]
      set step [expr {[get_property [get_pins [$stage getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
    }
    # The nearest count, unless it leaves the branch outside the registers'
    # window where one stage more or less would not.
    set mean  [dict get $window mean]
    set count [expr {round(([dict get $window target] - $mean) / $step)}]
    if {$mean + $count * $step < [dict get $window low]} {
      incr count
    } elseif {$mean + $count * $step > [dict get $window high]} {
      incr count -1
    }
    puts [format "Macro branch: %s stage %.1f ps, %+d stages" [$root getName] $step $count]
    for {set i 0} {$i < $count} {incr i} {
      if {[llength [trim_stages [$root getName]]] >= $::branch_trim_limit} {
        fail "macro branch [$root getName] needs more than $::branch_trim_limit trim stages"
      }
      add_trim_stage [$root findITerm A] [$root getName]
    }
    for {set i 0} {$i < -$count} {incr i} {
      if {![remove_trim_stage [$root findITerm A] [$root getName]]} {
        break
      }
    }
    return $count
  }
  puts "Macro branch: after  [branch_line $root $window]"
  return 0
}

# Each macro pin against its clock's register window and the target
proc report_macro_branches {file} {
  set handle [open $file w]
  foreach root [macro_branch_roots] {
    set window [branch_window $root]
    puts $handle [branch_line $root $window]
    foreach {name arrival} [dict get $window macros] {
      puts $handle [format "  %-52s %6.1f %+6.1f" $name $arrival [expr {$arrival - [dict get $window target]}]]
    }
  }
  close $handle
}

# ---------------------------------------------------------------- APB tree in shift
set scan_apb_input   B1
set scan_core_root   u_clock_reset.u_core_mux.u_mux
set scan_trim_limit  40

# Register clock pins below a clock net, through the tree's buffers and
# clock gates
proc register_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Mean late arrival of the APB registers, and the target in the window of
# the registers below the core clock mux, in the mode loaded
proc pin_arrivals {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  return $arrivals
}

proc scan_apb_window {apb_pins core_pins} {
  set apb  [pin_arrivals $apb_pins]
  set core [pin_arrivals $core_pins]
  set low  [tcl::mathfunc::min {*}$core]
  set high [tcl::mathfunc::max {*}$core]
  set sum  0.0
  foreach arrival $apb {
    set sum [expr {$sum + $arrival}]
  }
  return [dict create low $low high $high \
    target [expr {$low + $::branch_target_share * ($high - $low)}] \
    mean [expr {$sum / [llength $apb]}]]
}

proc trim_scan_apb_branch {} {
  set mux   [[ord::get_db_block] findInst $::scan_apb_root]
  set input [$mux findITerm $::scan_apb_input]
  set pins  [register_pins_below [[$mux findITerm Y] getNet]]
  set core  [register_pins_below [[[[ord::get_db_block] findInst $::scan_core_root] findITerm Y] getNet]]
  if {[llength $pins] == 0 || [llength $core] == 0} {
    fail "no register below $::scan_apb_root or $::scan_core_root"
  }
  set window [scan_apb_window $pins $core]
  set step   $::branch_trim_step
  puts [format "Scan APB branch: %d registers, mean %.1f, core registers %.1f to %.1f, target %.1f" \
    [llength $pins] [dict get $window mean] [dict get $window low] [dict get $window high] [dict get $window target]]
  while {[dict get $window target] - [dict get $window mean] > $step / 2.0} {
    if {[llength [trim_stages clkscan_apb]] >= $::scan_trim_limit} {
      fail "the APB scan branch needs more than $::scan_trim_limit trim stages"
    }
    # After the first stage has shown its delay, the rest go in together.
    set count [expr {[llength [trim_stages clkscan_apb]] == 0 ? 1 : \
      max(1, int(([dict get $window target] - [dict get $window mean]) / $step))}]
    set before [dict get $window mean]
    for {set index 0} {$index < $count} {incr index} {
      add_trim_stage $input clkscan_apb
    }
    estimate_parasitics -placement
    set window [scan_apb_window $pins $core]
    set step [expr {max(1.0, ([dict get $window mean] - $before) / $count)}]
  }
  puts [format "Scan APB branch: mean %.1f against target %.1f after %d trim stages" \
    [dict get $window mean] [dict get $window target] [llength [trim_stages clkscan_apb]]]
}
