# ============================================================================
# eco.tcl : release 1.2 routed repair and area recovery
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use [concat $dont_use_cells $repair_dont_use]
set block [ord::get_db_block]

# ---------------------------------------------------------------- macro branch trim
# The SRAM branches were centred on estimated wires. Extraction moves
# them and the registers by different amounts, so each branch root gains
# or loses trim stages here, and only those nets are routed again.
set rules $platform/rcx_patterns.rules
annotate_routed_parasitics $build_dir/eco_routed.spef
report_macro_branches $report_dir/branches_routed.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach root [macro_branch_roots] {
  trim_macro_branch $root extracted
}

# ---------------------------------------------------------------- core branch trim
# On extracted wires the worst crossing pair and the latest core register
# are given equal room under their limits, with stages added only.
set core_gate [$block findInst [lindex $clock_root_cells 1]]
lassign [core_crossing $core_gate] pair_worst pair_count core_latest
set core_aim [expr {($core_insertion_limit - $core_latest + $pair_worst - $core_pair_limit) / 2.0}]
lassign [trim_core_branch $core_gate $core_aim] core_stages core_delay
puts [format "Core branch: %d pairs, worst %.1f ps, latest core register %.1f ps, aim %.1f ps, %d trim stages adding %.1f ps" \
  $pair_count $pair_worst $core_latest $core_aim $core_stages $core_delay]

if {[llength $branch_cells] + [llength $branch_nets] > 0} {
  # Only the new stages may move while they are legalized.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $branch_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $branch_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $branch_nets] > 0} {
  detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
}

# ---------------------------------------------------------------- repair
# Each round extracts the routed wires, repairs setup, hold and limits,
# and routes the changed nets again. A round that loses is undone. The
# first round also gives setup slack beyond 1% of the period to area.
# With setup met, the worst paths are asked for 2% of the period more:
# the core trim delays the launch of the core to port paths, whose hold
# buffers were sized before it.
repair_routed_timing \
  -recover \
  -level \
  -rounds       $eco_rounds \
  -setup_margin 0 \
  -hold_margin  $routed_hold_margin \
  -extract_args [list -ext_model_file $rules]

# ---------------------------------------------------------------- limits of the held nets
# One more round for slew and capacitance alone, with the case analysis
# lifted so that the scan enable and clock mux select nets are seen. Its
# setup margin lies far below any path, so no setup repair runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_routed_timing \
  -rounds       1 \
  -skip_hold \
  -setup_margin -1000 \
  -extract_args [list -ext_model_file $rules]
annotate_routed_parasitics $build_dir/eco.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits_held.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
write_timing_summary $report_dir/eco_summary.rpt
report_macro_branches $report_dir/branches_eco.rpt

save_stage eco
