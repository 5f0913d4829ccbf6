# ============================================================================
# views_budgets.tcl : port budgets of func.sdc as plain delays
# ============================================================================

source [file dirname [info script]]/views_setup.tcl

set corner [views_corner]
load_corner $corner

# The helper runs here, on the hand-off's own clocks and boundary, so the
# reference registers are those that func.sdc would pick without a driving
# cell on the clock ports.
set ::clock_tree_built 1
source [setting SDC_HELPER_DIR /opt/signoff]/sdc.tcl

# ---------------------------------------------------------------- interfaces
# name clock budget inputs outputs, as in func.sdc
set interfaces {
  mac  clk_port 1440 {mac_rx_* mac_tx_ready}
                     {mac_tx_valid mac_tx_data* mac_tx_start* mac_tx_cont* mac_tx_frag* mac_tx_end* mac_tx_final* mac_tx_bytes* mac_tx_express*}
  fwd  clk_core 360  {fwd_valid fwd_desc*} {fwd_ready fwd_reset}
  time clk_core 400  {time_ns* phase_sync} {}
  apb  clk_apb  5000 {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}
                     {apb_prdata* apb_pready apb_pslverr apb_irq}
}

# ---------------------------------------------------------------- reference arrivals
# A generated clock's port delays are timed from its source latency (the
# clk_core port to the divider gate), which the plain values take off again.
# The timer credits the early to late spread of that latency back as clock
# reconvergence on every register behind the gate, so the side taken off is
# the one that the credit leaves standing.
set rows {}
foreach clock {clk_core clk_port clk_apb} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    fail "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [lindex $words 3]
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set sources [get_property [get_clocks $clock] sources]
  set source_late 0.0
  set source_early 0.0
  if {![get_property $sources is_port]} {
    set source_late  [get_property $sources arrival_max_rise]
    set source_early [get_property $sources arrival_min_rise]
  }
  dict set reference $clock [list $late $early $source_late $source_early]
  lappend rows [format "%-9s %-62s %8.1f %8.1f %8.1f %8.1f" $clock [get_full_name $pin] \
    $late $early $source_late $source_early]
}

# ---------------------------------------------------------------- plain delays
proc plain {clock kind budget} {
  lassign [dict get $::reference $clock] late early source_late source_early
  switch $kind {
    input_max  { return [expr {$budget + $late - $source_early}] }
    input_min  { return [expr {$early - $source_late}] }
    output_max { return [expr {$budget - $early + $source_late}] }
    output_min { return [expr {$source_early - $late}] }
  }
}

set lines {}
foreach {name clock budget inputs outputs} $interfaces {
  foreach {direction ports} [list input $inputs output $outputs] {
    if {[llength $ports] == 0} {
      continue
    }
    foreach side {max min} {
      set value [plain $clock ${direction}_$side [expr {$side eq "max" ? $budget : 0}]]
      lappend lines [format "  %-16s -clock %-8s -%s %7.1f \$%s_%ss" \
        set_${direction}_delay $clock $side $value $name $direction]
    }
  }
}

# ---------------------------------------------------------------- probe
# One port of each group is timed with its plain value and then with the
# helper's reference pin, in that order because OpenSTA can crash once a
# delay with a reference pin is replaced. Inputs must agree, outputs differ by the clock
# reconvergence credit that a reference pin earns and a plain value does not.
proc port_slacks {port} {
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through [get_ports $port] -group_path_count 1]
    lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return $result
}

set probes {}
foreach {name clock budget inputs outputs} $interfaces {
  foreach {direction ports} [list input $inputs output $outputs] {
    if {[llength $ports] == 0} {
      continue
    }
    set port [lindex [get_ports [lindex $ports 0]] 0]
    set command set_${direction}_delay
    $command -clock $clock -max [plain $clock ${direction}_max $budget] $port
    $command -clock $clock -min [plain $clock ${direction}_min 0] $port
    lassign [port_slacks $port] plain_setup plain_hold
    set words [at_mean_arrival $clock]
    $command {*}$words -max $budget $port
    $command {*}$words -min 0 $port
    lassign [port_slacks $port] reference_setup reference_hold
    lappend probes [format "%-5s %-7s %-18s %9.1f %9.1f %9.1f %9.1f" $name $direction [get_full_name $port] \
      $reference_setup $plain_setup $reference_hold $plain_hold]
  }
}

# ---------------------------------------------------------------- report
set rule [string repeat = 76]
set handle [open $views_dir/budgets_$corner.rpt w]
puts $handle "$rule\nbudgets_$corner.rpt : plain port delays at [string toupper $corner]\n$rule"
puts $handle "Layout $views_db with $views_spef, clocks and boundary of $handoff_sdc."
puts $handle ""
puts $handle "Reference register clock arrivals (ps from the clock's edge at the clk_core"
puts $handle "or clk_apb port) and the generated clock's source latency."
puts $handle [format "%-9s %-62s %8s %8s %8s %8s" clock "reference pin" late early "src late" "src early"]
puts $handle [join $rows \n]
puts $handle ""
puts $handle "Plain delays for oxblood_fb_handoff.sdc"
puts $handle [join $lines \n]
puts $handle ""
puts $handle "Probe slacks (ps), reference pin against plain value"
puts $handle [format "%-5s %-7s %-18s %9s %9s %9s %9s" group kind port "ref setup" "setup" "ref hold" "hold"]
puts $handle [join $probes \n]
close $handle
# The plain delays alone, which the hand-off SDC takes for this corner
set handle [open $views_dir/budgets_$corner.sdc w]
puts $handle [join $lines \n]
close $handle
puts "budgets_$corner.rpt and budgets_$corner.sdc written"
