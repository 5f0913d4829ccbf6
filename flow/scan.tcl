# ============================================================================
# scan.tcl : swap plain flops for their scan twins
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_db $build_dir/grid.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  fail "no scan_en port with a net"
}
set scan_en_net [$scan_en_port getNet]

# ---------------------------------------------------------------- swap
# The twins have two more pins, which the database refuses in a plain
# master swap, so each flop is made anew under its own name. D, CLK and QN
# keep their nets and SE joins scan_en. Until the chains are stitched after
# global placement, SI takes the flop's own QN, so that it is a timed
# endpoint and no open input.
set swapped  0
set excluded 0
set cleared  0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {[string match DFFASR* $master]} {
    incr cleared
    continue
  }
  if {[scan_excluded $inst]} {
    incr excluded
    continue
  }
  set twin [$db findMaster [scan_twin $master]]
  if {$twin eq "NULL"} {
    fail "flop $name ($master) has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {[dict get $nets QN] eq "NULL"} {
    fail "flop $name drives nothing"
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
# ---------------------------------------------------------------- gate test enables
# Gates that synthesis inferred leave their test enable tied low. It joins
# scan_en, so that every gated register shifts. The gates of the clock and
# reset unit keep scan_mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie    [$enable getNet]
  $enable disconnect
  $enable connect $scan_en_net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  incr gates
}
global_connect

set handle [open $report_dir/scan.rpt w]
puts $handle [format "%-40s %8d" "flops swapped to scan flops" $swapped]
puts $handle [format "%-40s %8d" "flops left out by name" $excluded]
puts $handle [format "%-40s %8d" "asynchronously cleared flops" $cleared]
puts $handle [format "%-40s %8d" "clock gates tied to scan_en" $gates]
close $handle
puts "Scan: $swapped swapped, $excluded left out by name, $cleared asynchronously cleared, $gates gates on scan_en"

save_stage scan

# The floorplan check judges the starting utilization on this view
write_def $build_dir/scan.def
