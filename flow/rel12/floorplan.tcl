# ============================================================================
# floorplan.tcl : release 1.2 floorplan with the 1.1 pins
# ============================================================================

source [file dirname [info script]]/settings.tcl

# ---------------------------------------------------------------- read design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_corner
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- outline
# The outline was sized so that the core held the synthesized cells and
# the macros at the starting utilization, with the die at the aspect ratio
# around it, and was frozen with the RTL. The sizing still runs, and the
# floorplan reports the outline it would give beside the frozen one. Flops
# count at the size of the scan twins that replace them after the
# floorplan.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded $inst]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# (aspect * H - 2m) (H - 2m) = core area, solved for the die height H
set m $core_margin
set b [expr {-2.0 * $m * ($aspect + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set sized_rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set rows       $outline_rows
set core_h     [expr {$rows * $row_height}]
set die_h      [expr {$core_h + 2 * $m}]
set sites      $outline_sites
set core_w     [expr {$sites * $site_width}]
set die_w      [expr {$core_w + 2 * $m}]
puts [format "Outline: frozen %d rows, %d sites; the sizing gives %d rows; utilization %.1f%%" \
  $rows $sites $sized_rows [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_w}]
set core_y1 [expr {$m + $core_h}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_w $die_h $core_w $core_h $cell_area $macro_area]

# ---------------------------------------------------------------- keep-out
set keepout_cx [expr {$die_w / 3.0}]
set keepout_cy [expr {$die_h / 2.0}]
set half       [expr {$keepout_size / 2.0}]
set keepout    [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] \
                     [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# ---------------------------------------------------------------- macro lookup
proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macro_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    fail "macro [$inst getName] does not match $pattern"
  }
  return $index
}

set banks {}
set links {}
set lists {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram_256x128   { lappend banks  [list [macro_index $inst {gen_bank\\?\[(\d+)\\?\]}] $inst] }
    fakeram7_256x32   { lappend links  [list [macro_index $inst {gen_link\\?\[(\d+)\\?\]}] $inst] }
    fakeram_256x64    { lappend lists  [list [macro_index $inst {gen_gate\\?\[(\d+)\\?\]}] $inst] }
    fakeregfile_64x64 { lappend tables $inst }
  }
}
set banks [lsort -integer -index 0 $banks]
set links [lsort -integer -index 0 $links]
set lists [lsort -integer -index 0 $lists]
if {[llength $banks] != 12 || [llength $links] != 3 || [llength $lists] != 4 || [llength $tables] != 1} {
  fail "expected 12 banks, 3 link memories, 4 gate lists and 1 queue table, found\
        [llength $banks], [llength $links], [llength $lists] and [llength $tables]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ---------------------------------------------------------------- cell banks
# Group 0 fills the core west of the keep-out and groups 1 and 2 the core
# east of it. Each group is two mirrored pairs, MY then R0, so that both
# pin edges face the pair's own channel, and pairs stand back to back.
lassign [macro_size [lindex $banks 0 1]] bank_w bank_h
set bank_y [snap_down [expr {$keepout_cy - $bank_h / 2.0}] $row_height $core_y0]

set west_span [expr {[lindex $keepout 0] - $macro_halo - $core_x0}]
set east_x0   [expr {[lindex $keepout 2] + $macro_halo}]
set east_span [expr {$core_x1 - $east_x0}]
set west_channel [snap_down [expr {($west_span - 4 * $bank_w) / 2.0}] $site_width 0]
set east_channel [snap_down [expr {($east_span - 8 * $bank_w) / 4.0}] $site_width 0]
foreach {side channel} [list west $west_channel east $east_channel] {
  if {$channel < $channel_min} {
    fail [format "the %s bank pairs get %.2f um channels, under %.1f um" $side $channel $channel_min]
  }
}
puts [format "Bank channels: %.3f um west of the keep-out, %.3f um east" $west_channel $east_channel]

set pair_x [list $core_x0 [expr {$core_x0 + 2 * $bank_w + $west_channel}]]
set pair_w [list [expr {2 * $bank_w + $west_channel}] [expr {2 * $bank_w + $west_channel}]]
set east_pitch [expr {2 * $bank_w + $east_channel}]
set east_start [snap_down [expr {$core_x1 - 4 * $east_pitch}] $site_width $core_x0]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_x [expr {$east_start + $pair * $east_pitch}]
  lappend pair_w $east_pitch
}

foreach {bank inst} [join $banks] {
  set pair [expr {$bank / 2}]
  set x    [lindex $pair_x $pair]
  if {$bank % 2 == 0} {
    put_macro $inst $x $bank_y MY
  } else {
    put_macro $inst [expr {$x + [lindex $pair_w $pair] - $bank_w}] $bank_y R0
  }
}

# ---------------------------------------------------------------- north band
# Each north macro asks for a centre from what it serves: a link memory the
# middle of its group, a gate list the middle of its two ports' pins, the
# queue table the middle of the banks. A sweep from west to east then keeps
# a row channel between neighbours, and pins face the die centre.
set group_mid {}
for {set group 0} {$group < 3} {incr group} {
  set first [lindex $pair_x [expr {2 * $group}]]
  set last  [expr {[lindex $pair_x [expr {2 * $group + 1}]] + [lindex $pair_w [expr {2 * $group + 1}]]}]
  lappend group_mid [expr {($first + $last) / 2.0}]
}
set port_pitch [expr {$core_w / 8.0}]

set wanted {}
foreach {group inst} [join $links] {
  lappend wanted [list [lindex $group_mid $group] $inst]
}
foreach {engine inst} [join $lists] {
  lappend wanted [list [expr {$core_x0 + (2 * $engine + 1) * $port_pitch}] $inst]
}
lappend wanted [list [expr {([lindex $pair_x 0] + $core_x1) / 2.0}] [lindex $tables 0]]
set wanted [lsort -real -index 0 $wanted]

set north_w 0.0
foreach item $wanted {
  set north_w [expr {$north_w + [lindex [macro_size [lindex $item 1]] 0]}]
}
set room [expr {$core_w - $north_w - ([llength $wanted] - 1) * $north_gap}]
if {$room < 0} {
  fail [format "the north band lacks %.2f um for its macros" [expr {-$room}]]
}

# Clamp each macro between the west sweep and what the rest still needs.
set next_x $core_x0
set still  $north_w
set count  [llength $wanted]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $wanted $i] centre inst
  lassign [macro_size $inst] w h
  set still [expr {$still - $w}]
  set latest [expr {$core_x1 - $still - ($count - 1 - $i) * $north_gap - $w}]
  set x [expr {max($next_x, min($centre - $w / 2.0, $latest))}]
  set x [snap_down $x $site_width $core_x0]
  set y [snap_down [expr {$core_y1 - $h}] $row_height $core_y0]
  set orient [expr {$x + $w / 2.0 < $die_w / 2.0 ? "MY" : "R0"}]
  put_macro $inst $x $y $orient
  set next_x [expr {$x + $w + $north_gap}]
}

# ---------------------------------------------------------------- macro check
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  if {$lx < $core_x0 - 1e-6 || $ly < $core_y0 - 1e-6 || $ux > $core_x1 + 1e-6 || $uy > $core_y1 + 1e-6} {
    fail "macro $name lies outside the core"
  }
  if {$lx < [lindex $keepout 2] && $ux > [lindex $keepout 0] && $ly < [lindex $keepout 3] && $uy > [lindex $keepout 1]} {
    fail "macro $name overlaps the keep-out"
  }
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows are cut at the keep-out too, so that its rails stop there.
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
set halo_dbu [expr {round($macro_halo * $dbu)}]
set site     [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  set pieces [list [list [$box xMin] [expr {$kx0 - $halo_dbu}]] \
                   [list [expr {$kx1 + $halo_dbu}] [$box xMax]]]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $pieces {
    lassign $span from to
    set from [expr {$from + ($site_dbu - ($from % $site_dbu)) % $site_dbu}]
    set count [expr {($to - $from) / $site_dbu}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$piece $site $from $y $orient HORIZONTAL $count $site_dbu
    }
    incr piece
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- pins
# The pins are those of release 1.1, which the chip's floorplan holds:
# every signal port takes its layer and shape from the 1.1 abstract.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set handle [open $pin_abstract]
set shapes [dict create]
set pin ""
set use ""
set layer ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use ""
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> kind]} {
    set use $kind
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {[dict exists $shapes $pin]} {
      fail "pin $pin has more than one shape in $pin_abstract"
    }
    dict set shapes $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $handle

set tech [ord::get_db_tech]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    fail "port $name has no pin in $pin_abstract"
  }
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $shapes]} {
  fail "$placed ports placed, [dict size $shapes] pins in $pin_abstract"
}
puts "Pins: $placed placed as in $pin_abstract"
set north_ports [ports_matching {fwd_* time_* phase_sync rst_core_n}]

# ---------------------------------------------------------------- pin check
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match mac_* $name]} {
    set wanted_side bottom
  } elseif {$name eq "clk_core" || $name in $north_ports} {
    set wanted_side top
  } else {
    set wanted_side right
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set cx [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set cy [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  set gaps [list [list bottom $cy] [list top [expr {$die_h - $cy}]] \
                [list left $cx] [list right [expr {$die_w - $cx}]]]
  set side [lindex [lsort -real -index 1 $gaps] 0 0]
  if {$side ne $wanted_side} {
    fail "pin $name lies on the $side edge, not $wanted_side"
  }
  set layers [expr {$side eq "right" ? $pin_layers_east : $pin_layer_ns}]
  if {$layer ni $layers} {
    fail "pin $name is on $layer, not on $layers"
  }
}

save_stage floorplan
