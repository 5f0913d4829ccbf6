# ============================================================================
# views_lef.tcl : LEF abstract of oxblood_fb with the keep-out open
# ============================================================================

source [file dirname [info script]]/views_setup.tcl

if {![file readable $views_db]} {
  fail "cannot read $views_db"
}
read_db $views_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- keep-out
# The routing blockages that the floorplan put over the thermal monitor give
# the hole, and each keep-out layer must have exactly one.
set keepout {}
foreach layer $keepout_layers {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 1} {
    fail "[llength $boxes] routing blockages on $layer, one keep-out expected"
  }
  if {$keepout ne "" && [lindex $boxes 0] ne $keepout} {
    fail "the keep-out on $layer lies apart from the one on [lindex $keepout_layers 0]"
  }
  set keepout [lindex $boxes 0]
}

# ---------------------------------------------------------------- abstract
# Every layer in use is blocked over the whole die, which the obstructions
# below then replace.
set stock $views_dir/oxblood_fb.stock.lef
write_abstract_lef -bloat_occupied_layers $stock

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box x0 y0 x1 y1
lassign $keepout kx0 ky0 kx1 ky1
set routing_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc rect {box} {
  return "     RECT  [join [lmap value $box { microns $value }] { }] ;"
}

set obstructions [list "  OBS"]
foreach layer $routing_layers {
  lappend obstructions "    LAYER $layer ;"
  if {$layer in $keepout_layers} {
    lappend obstructions [rect [list $x0 $y0 $x1 $ky0]]
    lappend obstructions [rect [list $x0 $ky1 $x1 $y1]]
    lappend obstructions [rect [list $x0 $ky0 $kx0 $ky1]]
    lappend obstructions [rect [list $kx1 $ky0 $x1 $ky1]]
  } else {
    lappend obstructions [rect $die_box]
  }
}
lappend obstructions "  END"

# ---------------------------------------------------------------- rewrite
# The stock obstructions also cover the threshold implant layers, which
# are left out: the chip places no cell over the block.
set handle [open $stock]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set output {}
set in_obs 0
set used {}
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obs 1
    continue
  }
  if {$in_obs} {
    if {$line eq "  END"} {
      set in_obs 0
      lappend output {*}$obstructions
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      lappend used $layer
    }
    continue
  }
  lappend output $line
}
set metals [lsearch -all -inline -regexp $used {^M[0-9]+$}]
if {$metals ne $routing_layers} {
  fail "the layout uses $metals, the abstract blocks $routing_layers"
}

set lef $views_dir/oxblood_fb.lef
set handle [open $lef w]
puts $handle [join $output \n]
close $handle
file delete $stock
puts "$lef: [llength [$block getBTerms]] pins, keep-out ([microns $kx0] [microns $ky0]) to ([microns $kx1] [microns $ky1]) open on $keepout_layers"
