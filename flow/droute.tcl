# ============================================================================
# droute.tcl : detailed routing
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ---------------------------------------------------------------- route
detailed_route \
  -output_drc $report_dir/droute_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

save_stage routed
