# ============================================================================
# eco_shift.tcl : release 1.2 routed shift hold repair
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- repair
# The shift stage repaired hold on estimated wires. With the APB tree
# balanced to the core tree in shift, the APB data inputs missed hold by up
# to 12 ps at FF on the routed wires, so shift hold is repaired once more
# here. Its setup margin lies far below any path, so only hold is mended.
# The delay cells stay barred: on a routed port net the repair puts its
# cell ahead of the port buffer, where the ports want a plain buffer.
set rules $platform/rcx_patterns.rules
repair_routed_timing \
  -rounds       $eco_shift_rounds \
  -setup_margin -1000 \
  -hold_margin  $eco_shift_hold_margin \
  -skip_design \
  -extract_args [list -ext_model_file $rules]

# ---------------------------------------------------------------- timing
annotate_routed_parasitics $build_dir/eco_shift.spef
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco_shift_hold.rpt
write_timing_summary $report_dir/eco_shift_summary.rpt
write_timing_summary $report_dir/eco_shift_slow.rpt slow
write_timing_summary $report_dir/eco_shift_fast.rpt fast

save_stage eco_shift
