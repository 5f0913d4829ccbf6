# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- repair
# Each round extracts the routed wires, repairs setup, hold and limits,
# and routes the changed nets again. A round that loses is undone.
set rules $platform/rcx_patterns.rules
repair_routed_timing \
  -rounds       $eco_rounds \
  -setup_margin 0 \
  -hold_margin  0 \
  -extract_args [list -ext_model_file $rules]

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $rules
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
write_timing_summary $report_dir/eco_summary.rpt

save_stage eco
