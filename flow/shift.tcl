# ============================================================================
# shift.tcl : hold repair in scan shift after the clock tree
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- repair
# In shift every register runs on clk_scan, through the core tree or the
# much shorter APB tree, so links from APB registers into core ones and
# the APB outputs need hold delay. Only delay is added, on shift paths
# and APB outputs, whose functional budgets are wide.
estimate_parasitics -placement
write_timing_summary $report_dir/shift_before_repair.rpt
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement_shift.rpt

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report_dir/shift_hold.rpt
write_timing_summary $report_dir/shift_summary.rpt

save_stage shift
