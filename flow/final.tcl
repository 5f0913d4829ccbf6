# ============================================================================
# final.tcl : fill, checks and hand-off views
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

read_both_corners
read_db $build_dir/eco_shift.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/check_placement_final.rpt
global_connect
check_supply_pins

# ---------------------------------------------------------------- checks
# Every signal port must meet a buffer, not logic, as place.tcl left it.
# The scan enable and scan mode are held constant in every mode, and
# their buffer trees start behind the ports' first loads.
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in {scan_en scan_mode}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || \
        ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend bare_ports [$bterm getName]
    }
  }
}
if {[llength $bare_ports] > 0} {
  fail "[llength $bare_ports] ports meet logic without a buffer: [lrange [lsort -unique $bare_ports] 0 9]"
}

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt

# The kit has one set of extraction rules. The SPEF is read for each
# corner, so that the fast corner's hold is timed on the routed wires too.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/final_hold.rpt
write_timing_summary $report_dir/final_summary.rpt
write_timing_summary $report_dir/final_slow.rpt slow
write_timing_summary $report_dir/final_fast.rpt fast

# ---------------------------------------------------------------- views
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
