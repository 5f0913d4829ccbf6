# ============================================================================
# shift.tcl : release 1.2 shift hold repair after the tree
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [concat $dont_use_cells $repair_dont_use]
keep_port_nets

# ---------------------------------------------------------------- APB tree in shift
# In shift the scan clock reaches the APB registers through the APB mux and
# a tree far shorter than the core tree, and each path from them into a
# core register would need hold delay. The mux's scan clock input gets a
# chain of its own, trimmed into the core registers' window, which the
# functional clock never passes.
estimate_parasitics -placement
trim_scan_apb_branch
detailed_placement

# ---------------------------------------------------------------- repair
# In shift every register runs on clk_scan. Only delay is added, on shift
# paths and outputs, whose functional budgets are wide.
estimate_parasitics -placement
write_timing_summary $report_dir/shift_before_repair.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $shift_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement_shift.rpt

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $report_dir/shift_hold.rpt
write_timing_summary $report_dir/shift_summary.rpt

save_stage shift
