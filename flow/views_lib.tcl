# ============================================================================
# views_lib.tcl : Liberty timing model of oxblood_fb at one corner
# ============================================================================

source [file dirname [info script]]/views_setup.tcl

set corner [views_corner]
set started [clock seconds]
load_corner $corner

# ---------------------------------------------------------------- parasitics
# A clock net left out of the SPEF would make the tree look faster than it is.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr bare
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set driver [get_pins -quiet $pattern]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $pattern]
  }
  if {[llength $driver] == 1 && [llength [get_property $driver clocks]] > 0} {
    fail "$views_spef has no parasitics for the clock driver $name"
  }
}

# ---------------------------------------------------------------- model
set library oxblood_fb_$corner
set model $views_dir/$library.lib
write_timing_model -library_name $library -cell_name oxblood_fb $model

# ---------------------------------------------------------------- insertion
# Earliest early and latest late arrival at every register and macro clock
# pin, in ps from the clock's edge at its port, with the derates of the
# constraints and an ideal edge at the port.
set clocks {clk_core clk_buf clk_port clk_apb}
set rows {}
set summary {}
set by_clock [clock_sinks]
foreach name $clocks {
  if {![dict exists $by_clock $name]} {
    fail "$name reaches no register clock pin"
  }
  set sinks [dict get $by_clock $name]
  set lates  [lmap entry [dict values $sinks] { lindex $entry 0 }]
  set earlies [lmap entry [dict values $sinks] { lindex $entry 1 }]
  set earliest [tcl::mathfunc::min {*}$earlies]
  set latest   [tcl::mathfunc::max {*}$lates]
  set mean [expr {([tcl::mathop::+ {*}$lates] + [tcl::mathop::+ {*}$earlies]) / (2.0 * [dict size $sinks])}]
  lappend rows [format "%-9s %7d %9.1f %9.1f %9.1f" $name [dict size $sinks] $earliest $mean $latest]
  lappend summary [format "%s %.1f/%.1f/%.1f" $name $earliest $mean $latest]
}

# The figures also go into the model's comment, so that they travel with it.
set handle [open $model]
set text [read $handle]
close $handle
set comment "insertion ps earliest/mean/latest at [string toupper $corner]: [join $summary {, }]"
if {[regsub {\n  comment : "";} $text "\n  comment : \"$comment\";" text] != 1} {
  fail "$model has no empty library comment to hold the insertion figures"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

set elapsed [expr {[clock seconds] - $started}]
set rule [string repeat = 76]
set handle [open $views_dir/$library.insertion.rpt w]
puts $handle "$rule\n$library.insertion.rpt : clock insertion at [string toupper $corner]\n$rule"
puts $handle "Layout $views_db with $views_spef, constraints $handoff_sdc."
puts $handle "Model $model, written in $elapsed s with this report."
puts $handle ""
puts $handle "Arrivals in ps at register and macro clock pins, from the clock's edge at"
puts $handle "its port with an ideal edge there, late and early derates applied."
puts $handle [format "%-9s %7s %9s %9s %9s" clock sinks earliest mean latest]
puts $handle [join $rows \n]
puts $handle ""
puts $handle "Unannotated drivers in the SPEF: $bare, none on a clock."
close $handle
puts "$library: model and insertion report written in $elapsed s"
