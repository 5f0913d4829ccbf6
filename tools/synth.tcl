# ============================================================================
# synth.tcl : gatesyn synthesis of oxblood_fb at SS
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

set design     $::env(DESIGN)
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ---------------------------------------------------------------- libraries
set_thread_count $::env(THREADS)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

# SDF* and ICG* stay barred, because scan flops come by swap after the
# floorplan and every clock gate is instantiated by a wrapper.
set_dont_use [concat $dont_use_cells {SDF* ICG*}]

# ---------------------------------------------------------------- design rules
# Registers keep their RTL names and polarity, so that sign-off's RTL check
# and the equivalence check pair them one for one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design -include rtl {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# The core branch gate is always open, and would else become a wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ---------------------------------------------------------------- build
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
