# ============================================================================
# settings.tcl : release 1.2 layout settings over those of 1.0
# ============================================================================

source [file dirname [info script]]/../settings.tcl

# ---------------------------------------------------------------- scan chains by clock leaf
# Report of the chains as they were stitched by location and as they run
# after the tree, leaf by leaf
set chain_report    $report_dir/scan_chains_leaf.rpt
# A leaf under another branch of the tree counts this much further off
# (um) for each level up to the cell that the two leaves share.
set chain_branch_penalty 20.0

# ---------------------------------------------------------------- port nets
# Hold repair would put a delay cell on a port's own net, ahead of the
# port buffer, where the ports want a plain buffer. The nets are kept from
# repair as their buffers are.
proc keep_port_nets {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "Port nets: $kept kept from repair"
}

# ---------------------------------------------------------------- pins
# The committed abstract of release 1.1, whose pins 1.2 keeps
set pin_abstract views/oxblood_fb_eco1/oxblood_fb.lef

# ---------------------------------------------------------------- root clock gates
set clock_root_gate ICGx4_ASAP7_75t_SL
set clock_chain_reach 20.0
