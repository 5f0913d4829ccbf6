# ============================================================================
# chains.tcl : scan chains stitched again by clock leaf
# ============================================================================

# ---------------------------------------------------------------- chain walk
# The flop whose SI pin is on net or behind the buffers that repair put
# on it, or nothing
proc scan_successor {net} {
  set pending [list $net]
  set seen 0
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[incr seen] > 256} {
      fail "buffer tree on [$net getName] has no end"
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return $inst
      }
      if {[string match BUF* $master] && ![string match clkbuf* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return ""
}

# Buffers that drive nothing once the chains are stitched again
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The scan-in net of a chain behind its port buffer, which stays
proc scan_head_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on $port_name"
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {[scan_successor $net] eq ""} {
    fail "no scan flop behind $port_name"
  }
  return $net
}

proc scan_chain_flops {head} {
  set flops {}
  set net $head
  while {[set flop [scan_successor $net]] ne ""} {
    if {[llength $flops] > 100000} {
      fail "scan chain from [$head getName] does not end"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $flops
}

# ---------------------------------------------------------------- geometry
proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_length {flops} {
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr length [distance [flop_point [lindex $flops [expr {$index - 1}]]] [flop_point [lindex $flops $index]]]
  }
  return $length
}

# ---------------------------------------------------------------- leaf order
# Clock cells from a leaf net up to the first cell that is no buffer
proc leaf_ancestors {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master] && ![string match u_clock_reset.* [$driver getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

# Levels from leaf a up to the cell that it shares with leaf b
proc tree_distance {a b} {
  set depth [llength $a]
  for {set level 0} {$level < $depth} {incr level} {
    if {[lsearch -exact $b [lindex $a $level]] >= 0} {
      return $level
    }
  }
  return $depth
}

# Leaves are taken by distance from where the chain stands, with a leaf
# under another branch of the tree counted further off, and the flops of
# a leaf nearest first in turn, so each leaf is passed once.
proc order_by_leaf {flops start} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres [dict create]
  set paths   [dict create]
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [flop_point $flop] fx fy
      incr x $fx
      incr y $fy
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict set paths $leaf [leaf_ancestors [[[lindex $members 0] findITerm CLK] getNet]]
  }

  set dbu     [[ord::get_db_block] getDefUnits]
  set penalty [expr {int($::chain_branch_penalty * $dbu)}]
  set order {}
  set here $start
  set path {}
  while {[dict size $leaves] > 0} {
    set best ""
    set best_cost ""
    dict for {leaf centre} $centres {
      set cost [distance $here $centre]
      if {[llength $path] > 0} {
        incr cost [expr {$penalty * max(0, [tree_distance $path [dict get $paths $leaf]] - 1)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set members [dict get $leaves $best]
    set path [dict get $paths $best]
    dict unset leaves $best
    dict unset centres $best
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $here [flop_point [lindex $members $index]]]
        if {$nearest_distance eq "" || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set here [flop_point $flop]
    }
  }
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# ---------------------------------------------------------------- restitch
# The APB flops stay ahead of the core flops, as the chains were stitched,
# and the last flop keeps the scan output.
proc order_chains_by_leaf {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set handle [open $report w]
  puts $handle [format "%-6s %7s %7s %9s %9s %12s %12s" chain flops apb "leaves" "leaves" "length um" "length um"]
  puts $handle [format "%-6s %7s %7s %9s %9s %12s %12s" "" "" "" before after before after]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set head  [scan_head_net "scan_in\[$chain\]"]
    set flops [scan_chain_flops $head]
    if {[llength $flops] < 3} {
      fail "scan chain $chain has [llength $flops] flops"
    }
    set last [lindex $flops end]
    set apb  {}
    set core {}
    foreach flop [lrange $flops 0 end-1] {
      if {[clock_root [[$flop findITerm CLK] getNet]] eq $::scan_apb_root} {
        lappend apb $flop
      } else {
        lappend core $flop
      }
    }
    set start [flop_point [lindex $flops 0]]
    set apb_order [order_by_leaf $apb $start]
    if {[llength $apb_order] > 0} {
      set start [flop_point [lindex $apb_order end]]
    }
    set order [concat $apb_order [order_by_leaf $core $start] [list $last]]
    if {[llength $order] != [llength $flops]} {
      fail "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
    }

    set net $head
    foreach flop $order {
      set serial [$flop findITerm SI]
      $serial disconnect
      $serial connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength [scan_chain_flops $head]] != [llength $flops]} {
      fail "scan chain $chain broken by the new order"
    }
    puts $handle [format "%-6d %7d %7d %9d %9d %12.1f %12.1f" $chain [llength $flops] [llength $apb] \
      [leaf_changes $flops] [leaf_changes $order] \
      [expr {double([chain_length $flops]) / $dbu}] [expr {double([chain_length $order]) / $dbu}]]
  }
  puts $handle "[remove_idle_buffers] buffers left without loads were removed"
  close $handle
}

# Driver of a clock net above the inferred clock gates
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && ![string match u_clock_reset.* [$inst getName]]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    return [$inst getName]
  }
  return ""
}
