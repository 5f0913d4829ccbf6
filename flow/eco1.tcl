# ============================================================================
# eco1.tcl : functional ECO of release 1.1 on the routed 1.0 layout
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use [concat $dont_use_cells $repair_dont_use]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------- timing of 1.0
read_spef -corner slow $::env(ECO_BASE)/final.spef
read_spef -corner fast $::env(ECO_BASE)/final.spef
write_timing_summary $report_dir/eco1_before_slow.rpt slow
write_timing_summary $report_dir/eco1_before_fast.rpt fast

# ---------------------------------------------------------------- edit commands
# The patch file that scripts/eco_plan.py writes is a list of these.
set eco_cells {}
set eco_flops {}
set touched   [dict create]

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "ECO names net $name, which the layout lacks"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO names cell $name, which the layout lacks"
  }
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# The layout keeps the brackets of a register's RTL name escaped, as the
# netlist reader stored those of 1.0, and a new register is named the same
# way. Looked up by its plain name, it is still found.
proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no master $master for $name"
  }
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  lappend ::eco_cells [odb::dbInst_create $::block $cell $name]
}

# A new register is a scan flop. Its clock and scan link follow once it
# has a place, from the clock source that the patched netlist gives.
proc eco_flop {name master source output} {
  eco_cell $name $master
  set inst [lindex $::eco_cells end]
  [$inst findITerm QN] connect [eco_find_net $output]
  dict set ::touched $output 1
  lappend ::eco_flops [list $inst $source]
}

proc eco_connect {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "cell $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net]
  dict set ::touched $net 1
}

proc eco_remove {name} {
  set inst [eco_find_inst $name]
  if {[$inst isDoNotTouch]} {
    fail "ECO removes $name, which is dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------- apply
# Every cell of 1.0 keeps its place: only the ECO's own cells may move.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------- clock trunk keep-out
# The clk_core trunk had 0.8 ps of insertion margin in 1.0, and a new wire
# alongside it takes that by its coupling. The tracks beside it are closed
# to the ECO's routing, and the signal nets of 1.0 that ran there are
# routed again elsewhere (scripts/eco_keepout.py), which gives the trunk
# back some of its delay.
set keepouts {}
proc eco_keepout {layer x1 y1 x2 y2} {
  set found [[$::db getTech] findLayer $layer]
  if {$found eq "NULL"} {
    fail "keep-out on unknown layer $layer"
  }
  lappend ::keepouts [odb::dbObstruction_create $::block $found $x1 $y1 $x2 $y2]
}
proc eco_clear {name} {
  set net [eco_find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::touched $name 1
}
source $::env(ECO_KEEPOUT)
puts "ECO: [llength $keepouts] keep-out obstructions beside the clk_core trunk"


source $::env(ECO_PATCH)
puts "ECO: [llength $eco_cells] cells added, [llength $eco_flops] of them registers"
set created [dict create]
foreach inst $eco_cells {
  dict set created $inst 1
}
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $created $inst]} {
    lappend released $inst
  }
}

# ---------------------------------------------------------------- first places
# Each new cell starts at the centre of the placed cells it connects to,
# a few times over, so that chains of new cells settle between their ends.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "new cell [$inst getName] connects to no placed cell"
  }
}

# ---------------------------------------------------------------- clock leaves of new registers
# A new register takes the clock leaf net of a register of 1.0 with the
# same clock source, and is placed beside it, because a rerouted leaf
# that reaches a far sink delays all its sinks and clk_core insertion has
# little margin. Within 25 um of its first place, it takes the register
# whose leaf has the earliest latest arrival among those 8 ps inside the
# limit, or else 3 ps inside; failing both, the nearest 8 ps inside. A
# register far from its data would draw long nets past the clock trunks.
# It then goes into that register's scan chain just ahead of it.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

set sources [dict create]
foreach inst $released {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend sources [clock_source $clock_net] $inst
}

set leaf_latest [dict create]
proc leaf_latest {net} {
  set name [$net getName]
  if {![dict exists $::leaf_latest $name]} {
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
        if {[llength $pin] != 1} {
          fail "clock sink $pin_name of [$net getName] is not found in timing"
        }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    dict set ::leaf_latest $name $latest
  }
  return [dict get $::leaf_latest $name]
}

# A leaf qualifies with at most one new sink so far and a latest arrival
# at least a margin inside its clock's insertion limit.
set insertion_limit [dict create clk_core 350.0 clk_buf 420.0 clk_port 420.0 clk_apb 420.0]
proc leaf_clock {net} {
  set sink [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
  return [get_name [lindex [get_property $sink clocks] 0]]
}

proc leaf_qualifies {net margin} {
  set name [$net getName]
  if {[dict exists $::new_sinks $name] && [dict get $::new_sinks $name] > 1} {
    return 0
  }
  return [expr {[leaf_latest $net] <= [dict get $::insertion_limit [leaf_clock $net]] - $margin}]
}

set new_sinks   [dict create]
set clock_lines {}
set chosen      {}
foreach entry $eco_flops {
  lassign $entry inst source
  if {![dict exists $sources $source]} {
    fail "new register [$inst getName] has clock source $source, which clocks no register of 1.0"
  }
  lassign [$inst getLocation] x y
  set near {}
  foreach candidate [dict get $sources $source] {
    lassign [$candidate getLocation] cx cy
    lappend near [list $candidate [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  set near [lrange [lsort -integer -index 1 $near] 0 399]
  set best ""
  foreach margin {8.0 3.0} {
    foreach pair $near {
      lassign $pair candidate distance
      set leaf [[$candidate findITerm CLK] getNet]
      if {$distance > 25.0 * $dbu} {
        break
      }
      if {![leaf_qualifies $leaf $margin]} {
        continue
      }
      set latest [leaf_latest $leaf]
      if {$best eq "" || $latest < $best_latest} {
        set best $candidate
        set best_latest $latest
      }
    }
    if {$best ne ""} {
      break
    }
  }
  foreach pair $near {
    if {$best ne ""} {
      break
    }
    set candidate [lindex $pair 0]
    if {[leaf_qualifies [[$candidate findITerm CLK] getNet] 8.0]} {
      set best $candidate
      set best_latest [leaf_latest [[$candidate findITerm CLK] getNet]]
    }
  }
  if {$best eq ""} {
    fail "no clock leaf of $source qualifies for new register [$inst getName]"
  }
  dict incr new_sinks [[[$best findITerm CLK] getNet] getName]
  lassign [$best getLocation] bx by
  $inst setLocation $bx $by
  lappend chosen [list $inst $best $best_latest]
}

# ---------------------------------------------------------------- legal places
foreach inst $released {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco1_check_placement.rpt
foreach inst $released {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- clock and scan hookup
foreach entry $chosen {
  lassign $entry inst best best_latest
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set serial [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $serial
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $clock_net $serial [[$inst findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  lassign [$inst getLocation] x y
  lassign [$best getLocation] bx by
  lappend clock_lines [format "%-60s %-32s %-56s %8.1f %6.1f" [$inst getName] [$clock_net getName] \
    [$best getName] $best_latest [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}]]
}
# ---------------------------------------------------------------- insertion before routing
# Each leaf with new sinks is timed again, its wires now estimated, and
# its latest arrival must stay within the clock report's insertion limit.
set leaf_lines {}
set over {}
foreach leaf [lsort [dict keys $new_sinks]] {
  set net    [$block findNet $leaf]
  set before [dict get $leaf_latest $leaf]
  dict unset leaf_latest $leaf
  set after  [leaf_latest $net]
  set clock  [leaf_clock $net]
  set limit  [dict get $insertion_limit $clock]
  lappend leaf_lines [format "%-32s %-9s %4d %8.1f %8.1f %7.1f" $leaf $clock [dict get $new_sinks $leaf] $before $after $limit]
  if {$after > $limit} {
    lappend over $leaf
  }
}
set handle [open $report_dir/eco1_leaves.rpt w]
puts $handle [format "%-32s %-9s %4s %8s %8s %7s" "clock leaf" clock new before after limit]
puts $handle [join $leaf_lines \n]
close $handle
if {[llength $over] > 0} {
  fail "new sinks take [llength $over] clock leaves over their insertion limit, first [lindex $over 0]"
}

set handle [open $report_dir/eco1_new_registers.rpt w]
puts $handle [format "%-60s %-32s %-56s %8s %6s" register "clock leaf" "chain successor and neighbour" "leaf ps" "um"]
puts $handle [join $clock_lines \n]
close $handle

# ---------------------------------------------------------------- routing
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental

# The first call can stop with violations left at the bank channels, and
# a second one goes on from its wires.
for {set call 0} {$call < 2} {incr call} {
  detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
}

# ---------------------------------------------------------------- repair
# Only what the ECO made worse can fail here, since 1.0 met every margin
# of this round. Cells of 1.0 stay locked, so repair adds or sizes only
# new cells.
foreach inst $released {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_routed_timing \
  -rounds       $eco_rounds \
  -setup_margin 0 \
  -hold_margin  0 \
  -extract_args [list -ext_model_file $rules]
foreach inst $released {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------- own cells
# The shift stage locks every cell but these.
set released_names [dict create]
foreach inst $released {
  dict set released_names [$inst getName] 1
}
set handle [open $build_dir/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle

annotate_routed_parasitics $build_dir/eco1.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco1_hold.rpt
write_timing_summary $report_dir/eco1_summary.rpt
write_timing_summary $report_dir/eco1_slow.rpt slow
write_timing_summary $report_dir/eco1_fast.rpt fast

save_stage eco1
