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

# SDF* stay barred, because scan flops come by swap after the floorplan.
# Of the clock gates only ICGx1 in RVT is left for inferred gating, so
# that every gate has the same delay ahead of its registers.
set_dont_use [concat $dont_use_cells {SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]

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

# ---------------------------------------------------------------- clock gating
# Enables shared by eight or more register bits become clock gates, which
# replace a hold multiplexer on every bit. The layout ties their test
# enables to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ---------------------------------------------------------------- build
# At the default effort the repaired RTL of release 1.3 came to 153,800
# cells, over the ceiling of 150,000; high effort builds it in 148,300.
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Gated registers pair with the RTL only through the hints, which go into
# the stages folder that the equivalence check reads.
write_hints $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
