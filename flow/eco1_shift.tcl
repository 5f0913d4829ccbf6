# ============================================================================
# eco1_shift.tcl : shift hold repair after the functional ECO
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/eco1.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_dont_use [concat $dont_use_cells $repair_dont_use]
set block [ord::get_db_block]

# ---------------------------------------------------------------- held cells
# Cells of 1.0 stay where they are, so only the ECO's own cells and new
# hold buffers are placed.
set own [dict create]
set handle [open $build_dir/eco1_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set own $name 1
}
close $handle
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $own [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# ---------------------------------------------------------------- repair
set rules $platform/rcx_patterns.rules
repair_routed_timing \
  -rounds       $eco_shift_rounds \
  -setup_margin -1000 \
  -hold_margin  $eco_shift_hold_margin \
  -skip_design \
  -extract_args [list -ext_model_file $rules]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- timing
annotate_routed_parasitics $build_dir/eco_shift.spef
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco_shift_hold.rpt
write_timing_summary $report_dir/eco_shift_summary.rpt
write_timing_summary $report_dir/eco_shift_slow.rpt slow
write_timing_summary $report_dir/eco_shift_fast.rpt fast

save_stage eco_shift
