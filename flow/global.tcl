# ============================================================================
# global.tcl : first global placement, before the scan chains
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_db $build_dir/scan.odb
read_slow_corner
read_constraints $::env(SDC_FUNC)

# ---------------------------------------------------------------- constraint checks
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $report_dir/check_setup.rpt
if {[file size $report_dir/check_setup.rpt] > 0} {
  fail "constraints leave gaps, see $report_dir/check_setup.rpt"
}

set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- clock root
# The root mux and the three branch gates stand in the free row nearest the
# die centre, so the tree reaches every corner over about half the die.
# Left to the placer, they went to the east edge beside clk_scan.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set root_cells {}
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no clock root cell $name"
  }
  lappend root_cells $inst
}
set root_width 0
foreach inst $root_cells {
  incr root_width [[$inst getMaster] getWidth]
}
set root_span [expr {$root_width + 4 * round($clock_root_gap * $dbu)}]

# Free stretches of each row, clear of taps, macros with their halo and the
# keep-out
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box    [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set best_row  ""
set best_cost 1e18
set reach [expr {round($clock_root_reach * $dbu)}]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [$box yMin]
  if {abs($y - $centre_y) > $reach} {
    continue
  }
  set site [[$row getSite] getWidth]
  set start [$box xMin]
  set stretches {}
  set used {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < [$box yMax] && $oy1 > $y && $ox0 < [$box xMax] && $ox1 > [$box xMin]} {
      lappend used [list $ox0 $ox1]
    }
  }
  foreach span [lsort -integer -index 0 $used] {
    lassign $span lo hi
    lappend stretches [list $start $lo]
    set start [expr {max($start, $hi)}]
  }
  lappend stretches [list $start [$box xMax]]
  foreach stretch $stretches {
    lassign $stretch lo hi
    set lo [expr {$lo + ($site - ($lo - [$box xMin]) % $site) % $site}]
    if {$hi - $lo < $root_span} {
      continue
    }
    set x [expr {max($lo, min($centre_x - $root_span / 2, $hi - $root_span))}]
    set x [expr {$x - ($x - $lo) % $site}]
    set cost [expr {abs($x + $root_span / 2 - $centre_x) + abs($y - $centre_y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_row  $row
      set best_x    $x
    }
  }
}
if {$best_row eq ""} {
  fail "no free row for the clock root cells"
}

set site  [[$best_row getSite] getWidth]
set x     $best_x
set y     [[$best_row getBBox] yMin]
set gap   [expr {round($clock_root_gap * $dbu / $site) * $site}]
foreach inst $root_cells {
  $inst setOrient [$best_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [expr {[[$inst getMaster] getWidth] + $gap}]
}
puts [format "Clock root: %d cells at (%.2f, %.2f) um, %.1f um from the die centre" \
  [llength $root_cells] [expr {$best_x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_cost / double($dbu)}]]

# ---------------------------------------------------------------- clock cells in SLVT
# Every clock path runs through the root mux, a branch gate and for most
# registers an inferred gate. In SLVT these cost about 45 ps less of the
# insertion delay at SS.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $clock_root_cells [$inst getName]] < 0 && ![string match ICG* $master]} {
    continue
  }
  set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]]
  if {$faster eq "NULL"} {
    fail "no SLVT flavour of $master"
  }
  if {[$faster getName] ne $master} {
    $inst swapMaster $faster
    incr swapped
  }
}
puts "Clock cells: $swapped swapped to SLVT"

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

save_stage global
