# ============================================================================
# settings.tcl : layout settings by stage, shared procedures
# ============================================================================

source [file dirname [info script]]/libraries.tcl

# ---------------------------------------------------------------- design
set design      $::env(DESIGN)
set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- floorplan
set aspect          1.6
set utilization     0.52
# Outline frozen with the RTL at 52% (374.112 x 233.820 um), which the
# limits hold as the die area goal. The repaired RTL of release 1.3 filled
# the core inside a margin of 1.08 um to 53.3%, so the core reaches to
# 0.27 um of the die edge (52.7%). With no margin at all, two wires at
# east pins (apb_prdata[8] and apb_pslverr) touched other metal.
set outline_rows    864
set outline_sites   6918
set core_margin     0.27
set row_height      0.270
set site_width      0.054
set keepout_size    18.0
set keepout_layers  {M1 M2 M3 M4}
set channel_min     14.0
set macro_halo      2.0
set north_gap       14.0
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   M2-M7
set pin_layer_ns    M5
set pin_layers_east {M4 M6}

# ---------------------------------------------------------------- power grid
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.120
set m5_spacing      0.072
set m5_pitch        5.40
set m5_offset       0.300
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.40
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.128
set m7_pitch        10.80
set m7_offset       2.000
# Strap offsets count from the core edge of the 1.1 outline, 1.08 um in
# from the die edge, so that the M7 straps, which are the supply pins, lie
# where the 1.1 abstract has them.
set grid_edge       1.08
set grid_shift      [expr {$grid_edge - $core_margin}]
# Macro straps start 0.1 um in, so that the last pair on a 16.72 um macro
# still lies on its M4 bars (which end 0.048 um from each edge).
set macro_m5_offset 0.100

# ---------------------------------------------------------------- scan
# Flops kept out of the chains: reset synchronizers, the divider's phase
# counter, and the asynchronously cleared registers (which have no twin).
set scan_exclude    {*u_clock_reset*sync* *u_cold_sync* *phase_count*}
set scan_chains     8
# The cell that drives the APB clock tree
set scan_apb_root   u_clock_reset.u_apb_mux.u_mux
set scan_twins      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                     DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# ---------------------------------------------------------------- placement
set place_density   0.62
# The clock root: the clk_core mux and the three branch gates, in order
set clock_root_cells {u_clock_reset.u_core_mux.u_mux u_clock_reset.u_core_gate.u_icg
                      u_clock_reset.u_buf_gate.u_icg u_clock_reset.u_port_gate.u_icg}
set clock_root_gap   0.54
set clock_root_reach 40.0
# Cells that layout adds are never SLVT, so that repair never raises the
# SLVT share that synthesis left.
set repair_dont_use {*_ASAP7_75t_SL}
set ocv_early       0.95
set ocv_late        1.05
set macro_early     0.90
set macro_late      1.10

# ---------------------------------------------------------------- procedures
proc fail {message} {
  puts stderr "FLOW-FAIL: $message"
  exit 1
}

proc read_slow_corner {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Derates apply after the SDC, because a later read_sdc may set its own.
proc read_constraints {sdc} {
  set log $::report_dir/sdc_[file rootname [file tail $sdc]].log
  log_begin $log
  read_sdc $sdc
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $text]
  if {[llength $unmatched] > 0} {
    fail "constraints that match nothing in $sdc:\n[join $unmatched \n]"
  }
  set_timing_derate -early $::ocv_early
  set_timing_derate -late  $::ocv_late
  foreach master $::macro_masters {
    set cells [get_lib_cells */$master]
    set_timing_derate -early -cell_delay $::macro_early $cells
    set_timing_derate -late  -cell_delay $::macro_late  $cells
  }
  source $::platform/setRC.tcl
}

proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    fail "[llength $unconnected] supply pins off their net, first [lrange $unconnected 0 9]"
  }
}

proc scan_excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Scan twin of a plain flop, or nothing for any other cell
proc scan_twin {master} {
  if {![regexp {^(DFF[HL]QNx[1-3])(_ASAP7_75t_(R|L|SL))$} $master -> kind suffix]} {
    return ""
  }
  return [dict get $::scan_twins $kind]$suffix
}

proc read_both_corners {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc worst_to {clock delay {corner ""}} {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -to $clock {*}$scope]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Setup and hold WNS by capturing clock, then the design's WNS and TNS.
# With a corner named, the clocks' rows are that corner's alone.
proc write_timing_summary {file {corner ""}} {
  set handle [open $file w]
  if {$corner ne ""} {
    puts $handle "corner $corner"
  }
  puts $handle [format "%-12s %12s %12s" clock "setup WNS" "hold WNS"]
  foreach clock [get_clocks *] {
    puts $handle [format "%-12s %12s %12s" [get_name $clock] [worst_to $clock max $corner] [worst_to $clock min $corner]]
  }
  puts $handle [format "%-12s %12.1f %12.1f" design [worst_slack -max] [worst_slack -min]]
  puts $handle [format "%-12s %12.1f" "setup TNS" [total_negative_slack -max]]
  puts $handle [format "%-12s %12.1f" "hold TNS" [total_negative_slack -min]]
  close $handle
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}
