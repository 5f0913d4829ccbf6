# ============================================================================
# groute.tcl : release 1.2 global routing and repair
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/shift.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ---------------------------------------------------------------- layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}


# ---------------------------------------------------------------- route
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $groute_iterations -verbose

# ---------------------------------------------------------------- repair
# Hold is left to the routed repair. On global routes the crossings among
# the core clocks read some 20 ps short of their placement figures, and
# repair here added 2,320 hold buffers (run 014, second layout) for
# endpoints whose need only extracted wires can tell.
estimate_parasitics -global_routing
write_timing_summary $report_dir/groute_before_repair.rpt
global_route -start_incremental
# The scan enable and clock mux select trees are constants of the case
# analysis, which repair would skip, yet their routed wires must meet the
# slew limit too.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# The incremental route after repair can leave a few overflowed edges that
# a full route clears, so the guides for detailed routing come from one.
global_route -congestion_report_file $report_dir/congestion_final.rpt -congestion_iterations $groute_iterations -verbose
check_placement -verbose -report_file_name $report_dir/check_placement_groute.rpt

# ---------------------------------------------------------------- timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_limits.rpt
write_timing_summary $report_dir/groute_summary.rpt

save_stage groute
