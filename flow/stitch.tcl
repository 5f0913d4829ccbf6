# ============================================================================
# stitch.tcl : scan chains by location
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_db $build_dir/global.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
  fail "only $count scan flops for $scan_chains chains"
}

# ---------------------------------------------------------------- clock domains
# In shift mode the APB tree is much shorter than the core tree, so every
# link from an APB register to a core one needs hold delay. Within a strip
# the APB registers come first, so a chain crosses over once at most and
# never ends on an APB register.
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    return [$inst getName]
  }
  return ""
}

set apb_root $scan_apb_root
set apb_count 0
foreach flop $flops {
  set inst [lindex $flop 0]
  set apb  [expr {[clock_root [[$inst findITerm CLK] getNet]] eq $apb_root}]
  set domain([$inst getName]) $apb
  incr apb_count $apb
}
if {$apb_count == 0} {
  fail "no scan flop is clocked from $apb_root"
}

# ---------------------------------------------------------------- order
# The die is cut into as many upright strips as chains, each with the same
# number of flops. A chain runs through its strip in bands of twenty rows,
# east then west in turn, so each link joins near neighbours.
set band   [expr {20 * $row_height}]
set flops  [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row_band [expr {int($y / $band)}]
    set along    [expr {($row_band % 2) ? -$x : $x}]
    lappend keyed [list $inst $row_band $along [expr {1 - $domain([$inst getName])}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 0]
  }

  # A chain never ends on a synchronizer's first stage, so the flop ahead
  # of it takes the end instead.
  if {[string match *sync_stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  if {[string match *sync_stage1* [[lindex $order end] getName]]} {
    fail "chain $chain still ends on [[lindex $order end] getName]"
  }
  lappend chains $order
}

# ---------------------------------------------------------------- connect
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name"
  }
  return $port
}

set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-6s %7s  %-50s %s" chain flops first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [port_net $block "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output port leaves its tie net for the chain's last flop.
  set out_port [port_net $block "scan_out\[$chain\]"]
  set tie      [$out_port getNet]
  $out_port disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  set last_qn [[lindex $order end] findITerm QN]
  set func_net [$last_qn getNet]
  if {[llength [$func_net getITerms]] == 1 && [llength [$func_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
    set out_net $func_net
  } else {
    # The last flop keeps its own loads, and a buffer drives the port.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $func_net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $out_port connect $out_net

  puts $handle [format "%-6d %7d  %-50s %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $handle
global_connect
puts "Scan: $count flops in $scan_chains chains, $apb_count of them on the APB clock"

save_stage stitched
