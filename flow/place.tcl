# ============================================================================
# place.tcl : port buffers, repair and detailed placement
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_db $build_dir/stitched.odb
read_slow_corner
read_constraints $::env(SDC_FUNC)

set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- port buffers
# Later timing repair removes buffers that it finds of no use, port buffers
# too, and sign-off wants one between every port and the logic, so they
# are kept from it.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Port buffers: $port_buffers kept from repair"

# ---------------------------------------------------------------- repair and legalize
# scan_en reaches every scan flop and inferred clock gate. Repair would
# leave it, and the clock muxes' selects, as constants of the case
# analysis, so the analysis is lifted while it builds their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt
global_connect
check_supply_pins

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/place_hold.rpt

write_timing_summary $report_dir/place_summary.rpt

save_stage placed
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
