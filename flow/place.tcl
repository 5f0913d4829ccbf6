# ============================================================================
# place.tcl : global and detailed placement, timing at SS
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

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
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

proc worst_to {clock delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -to $clock]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set handle [open $report_dir/place_summary.rpt w]
puts $handle [format "%-12s %12s %12s" clock "setup WNS" "hold WNS"]
foreach clock [get_clocks *] {
  puts $handle [format "%-12s %12s %12s" [get_name $clock] [worst_to $clock max] [worst_to $clock min]]
}
puts $handle [format "%-12s %12.1f %12.1f" design [worst_slack -max] [worst_slack -min]]
puts $handle [format "%-12s %12.1f" "setup TNS" [total_negative_slack -max]]
close $handle

save_stage placed
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
