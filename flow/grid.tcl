# ============================================================================
# grid.tcl : power grid and supply connections
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_offset + $grid_shift}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_offset + $grid_shift}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_offset + $grid_shift}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart, under the 45 nm rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ---------------------------------------------------------------- macro grid
# The macros carry VDD and VSS as M4 bars along their width. M5 straps of
# their own cross the bars and join the core grid's M6 above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- supply pins of the 1.1 abstract
# pdngen makes the M7 straps the supply pins and runs them over the whole
# core, which now reaches past the 1.1 core. They are cut back to the 1.1
# span, so that the pins stay those of the 1.1 abstract.
set dbu      [$block getDefUnits]
set die_top  [[$block getDieArea] yMax]
set pin_low  [expr {round(($grid_edge - $rail_width / 2.0) * $dbu)}]
set pin_high [expr {$die_top - $pin_low}]
set m7       [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m7 || ([$sbox yMin] >= $pin_low && [$sbox yMax] <= $pin_high)} {
        continue
      }
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      set y0 [expr {max([$sbox yMin], $pin_low)}]
      set y1 [expr {min([$sbox yMax], $pin_high)}]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 $shape
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set outside 0
      foreach box [$bpin getBoxes] {
        if {[$box yMin] < $pin_low || [$box yMax] > $pin_high} {
          set outside 1
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $pin_low)}] \
          [$box xMax] [expr {min([$box yMax], $pin_high)}]]
      }
      if {!$outside} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

check_supply_pins

save_stage grid
