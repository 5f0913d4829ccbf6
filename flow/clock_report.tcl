# ============================================================================
# clock_report.tcl : clock insertion, skew and crossing pairs by corner
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- inputs
set corner [string toupper [setting CLOCK_CORNER ""]]
set corner_libs [dict create SS $slow_libs FF $fast_libs]
if {![dict exists $corner_libs $corner]} {
  fail "CLOCK_CORNER must be SS or FF, not '$corner'"
}
set tag [string tolower $corner]

set database [setting CLOCK_DB $build_dir/final.odb]
set spef     [setting CLOCK_SPEF ""]
set sdc      [setting SDC_FUNC constraints/func.sdc]
foreach file [list $database $spef $sdc] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# ---------------------------------------------------------------- limits (ps)
set clocks {clk_core clk_buf clk_port}
set insertion_limit [dict create \
  clk_core [setting CLOCK_INSERTION_CORE_LIMIT    350] \
  clk_buf  [setting CLOCK_INSERTION_DIVIDED_LIMIT 420] \
  clk_port [setting CLOCK_INSERTION_DIVIDED_LIMIT 420]]
set skew_limit     [setting CLOCK_SKEW_LIMIT     80]
set crossing_limit [setting CLOCK_CROSSING_LIMIT 80]

set started [clock seconds]

# ---------------------------------------------------------------- design and corner
read_db $database
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Each corner logs its constraints in a folder of its own, so that both
# corners can run at the same time.
set summary_dir $report_dir
set report_dir  $summary_dir/clocks_$tag
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer

# A clock net that the SPEF leaves out would be timed without wire, and
# the tree would look faster than it is.
if {$spef ne ""} {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare_drivers 0
  set bare_clock_drivers {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr bare_drivers
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set driver [get_pins -quiet $pattern]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $pattern]
    }
    if {[llength $driver] == 1 && [llength [get_property $driver clocks]] > 0} {
      lappend bare_clock_drivers $name
    }
  }
  if {[llength $bare_clock_drivers] > 0} {
    fail "$spef has no parasitics for [llength $bare_clock_drivers] clock drivers, first [lindex $bare_clock_drivers 0]"
  }
  set parasitics "read from $spef ($bare_drivers drivers without parasitics, none on a clock)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF given"
}

foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    fail "clock $name is not defined by $sdc"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $name is ideal, so no tree delay would be measured"
  }
  set edge_time($name) [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# Every register of the three clocks is triggered by a rising source edge,
# and only that edge's arrival is read below.
set falling [all_registers -fall_clock [get_clocks $clocks] -clock_pins]
if {[llength $falling] > 0} {
  fail "[llength $falling] registers take a falling clock edge, which this report does not measure, first [get_full_name [lindex $falling 0]]"
}

# ---------------------------------------------------------------- clock arrivals
# sinks: register clock pin -> {clock late early is_macro}, times from the
# clk_core port with the derates of the constraints; clock_pin: its instance
# -> the pin. The Liberty views do not mark the SRAMs as macros, so they are
# found by master.
set sinks [dict create]
set clock_pin [dict create]
set several {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set found [get_property $pin clocks]
  if {[llength $found] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set names {}
  foreach clock $found {
    set name [get_name $clock]
    if {$name in $clocks} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  if {[llength $names] > 1} {
    lappend several [get_full_name $pin]
    continue
  }
  set name  [lindex $names 0]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge_time($name)}]
  set early [expr {[get_property $pin arrival_min_rise] - $edge_time($name)}]
  set instance [get_property $pin instance]
  set macro [expr {[get_property $instance ref_name] in $macro_masters}]
  dict set sinks $pin [list $name $late $early $macro]
  dict set clock_pin $instance $pin
}
if {[llength $several] > 0} {
  fail "[llength $several] register clock pins see more than one of $clocks, first [lindex $several 0]"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
}

# Count, earliest and latest of each side, for one set of sinks
proc spread {entries} {
  set late  {}
  set early {}
  foreach entry $entries {
    lassign $entry clock late_time early_time
    lappend late $late_time
    lappend early $early_time
  }
  return [list count [llength $entries] \
    early_min [tcl::mathfunc::min {*}$early] early_max [tcl::mathfunc::max {*}$early] \
    late_min  [tcl::mathfunc::min {*}$late]  late_max  [tcl::mathfunc::max {*}$late]]
}

set by_clock [dict create]
dict for {pin entry} $sinks {
  dict lappend by_clock [lindex $entry 0],all $entry
  if {![lindex $entry 3]} {
    dict lappend by_clock [lindex $entry 0],registers $entry
  }
}

set failures {}
proc verdict {value limit what} {
  if {$value <= $limit} {
    return PASS
  }
  lappend ::failures $what
  return FAIL
}

set sink_sets {all "macros included" registers "macros left out"}
set insertion_rows {}
set skew_rows {}
foreach name $clocks {
  foreach {set label} $sink_sets {
    if {![dict exists $by_clock $name,$set]} {
      lappend failures "$name has no sinks ($label)"
      lappend insertion_rows [format "%-9s %-17s %6d %9s %9s %7s  %s" $name $label 0 - - - FAIL]
      lappend skew_rows [format "%-9s %-17s %9s %9s %9s %7s  %-4s  %9s" $name $label - - - - FAIL -]
      continue
    }
    set stats [spread [dict get $by_clock $name,$set]]
    set latest   [dict get $stats late_max]
    set earliest [dict get $stats early_min]
    set limit    [dict get $insertion_limit $name]
    lappend insertion_rows [format "%-9s %-17s %6d %9.1f %9.1f %7.1f  %s" \
      $name $label [dict get $stats count] $earliest $latest $limit \
      [verdict $latest $limit "$name insertion ($label)"]]
    set late_skew  [expr {$latest - [dict get $stats late_min]}]
    set early_skew [expr {[dict get $stats early_max] - $earliest}]
    set skew       [expr {max($late_skew, $early_skew)}]
    lappend skew_rows [format "%-9s %-17s %9.1f %9.1f %9.1f %7.1f  %-4s  %9.1f" \
      $name $label $late_skew $early_skew $skew $skew_limit \
      [verdict $skew $skew_limit "$name skew ($label)"] [expr {$latest - $earliest}]]
  }
}

# ---------------------------------------------------------------- macro clock pins
# Each SRAM clock pin against the window of its own clock's registers, on
# the late and on the early side.
set macro_rows {}
dict for {pin entry} $sinks {
  lassign $entry name late early macro
  if {!$macro} {
    continue
  }
  set stats [spread [dict get $by_clock $name,registers]]
  lappend macro_rows [format "%-8s %-52s %7.1f %7.1f %7.1f %+7.1f %7.1f %7.1f %7.1f %+7.1f" $name [get_full_name $pin] \
    $late [dict get $stats late_min] [dict get $stats late_max] \
    [expr {$late - ([dict get $stats late_min] + [dict get $stats late_max]) / 2.0}] \
    $early [dict get $stats early_min] [dict get $stats early_max] \
    [expr {$early - ([dict get $stats early_min] + [dict get $stats early_max]) / 2.0}]]
}
if {[llength $macro_rows] == 0} {
  lappend failures "no macro clock pin was found among the sinks"
}

# ---------------------------------------------------------------- crossing paths
# The worst path of each check to every endpoint of one clock from each of
# the other two, so every crossing endpoint gets its own line.
set path_cap 1000000
set crossing_lines {}
set path_count [dict create]
set crossing_ends [dict create]

# A path starts at a register output, whose instance leads to the clock pin
proc arrival_text {pin side} {
  if {$pin ni {"" NULL} && ![dict exists $::sinks $pin] && ![get_property $pin is_port]} {
    set instance [get_property $pin instance]
    if {[dict exists $::clock_pin $instance]} {
      set pin [dict get $::clock_pin $instance]
    }
  }
  if {![dict exists $::sinks $pin]} {
    return port
  }
  return [format %.1f [lindex [dict get $::sinks $pin] [expr {$side eq "late" ? 1 : 2}]]]
}

foreach {check delay launch_side capture_side} {setup max late early hold min early late} {
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -group_path_count $path_cap -endpoint_path_count 1]
      if {[llength $paths] >= $path_cap} {
        fail "$launch to $capture $check paths reach the cap of $path_cap, so the list would be cut"
      }
      dict set path_count $check,$launch,$capture [llength $paths]
      foreach path $paths {
        set start     [get_property $path startpoint]
        set end       [get_property $path endpoint]
        set end_clock [get_property $path endpoint_clock_pin]
        if {[dict exists $sinks $end_clock]} {
          dict set crossing_ends $end $end_clock
        }
        lappend crossing_lines [format "%-5s %-8s %-8s %9.1f %10s %10s  %s  %s" \
          $check $launch $capture [get_property $path slack] \
          [arrival_text $start $launch_side] [arrival_text $end_clock $capture_side] \
          [get_full_name $start] [get_full_name $end]]
      }
    }
  }
}

# ---------------------------------------------------------------- crossing pairs
# Every register of another of the three clocks in the timing fan-in of a
# crossing endpoint forms a pair with the endpoint's register. A pair's
# difference is the larger of its late and its early arrival differences.
set pair_count [dict create]
set worst_pair [dict create]
dict for {end end_clock} $crossing_ends {
  lassign [dict get $sinks $end_clock] capture capture_late capture_early
  foreach start [get_fanin -to $end -startpoints_only -trace_arcs timing] {
    if {![dict exists $sinks $start]} {
      continue
    }
    lassign [dict get $sinks $start] launch launch_late launch_early
    if {$launch eq $capture} {
      continue
    }
    set key $launch,$capture
    dict incr pair_count $key
    set difference [expr {max(abs($launch_late - $capture_late), abs($launch_early - $capture_early))}]
    if {![dict exists $worst_pair $key] || $difference > [lindex [dict get $worst_pair $key] 0]} {
      dict set worst_pair $key [list $difference [get_full_name $start] [get_full_name $end_clock]]
    }
  }
}

set pair_rows {}
set total_pairs 0
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    set key $launch,$capture
    set paths [dict get $path_count setup,$key]
    if {![dict exists $pair_count $key]} {
      lappend pair_rows [format "%-8s %-8s %7d %8d %9s %7.1f  %-4s" $launch $capture $paths 0 - \
        $crossing_limit [expr {$paths > 0 ? "FAIL" : "none"}]]
      if {$paths > 0} {
        lappend failures "$launch to $capture has paths but no register pair was found"
      }
      continue
    }
    set pairs [dict get $pair_count $key]
    incr total_pairs $pairs
    lassign [dict get $worst_pair $key] difference start_name end_name
    lappend pair_rows [format "%-8s %-8s %7d %8d %9.1f %7.1f  %-4s  %s -> %s" $launch $capture \
      $paths $pairs $difference $crossing_limit \
      [verdict $difference $crossing_limit "$launch to $capture crossing pairs"] $start_name $end_name]
  }
}
if {[llength $crossing_lines] == 0} {
  lappend failures "no crossing path among $clocks was found"
}
if {$total_pairs == 0} {
  lappend failures "no crossing register pair among $clocks was found"
}

# ---------------------------------------------------------------- reports
set elapsed [expr {[clock seconds] - $started}]
set rule [string repeat = 76]

set handle [open $summary_dir/clocks_$tag.rpt w]
puts $handle "$rule\nclocks_$tag.rpt : clock insertion, skew and crossing pairs at $corner\n$rule"
puts $handle "Written by flow/clock_report.tcl in $elapsed s.\n"
puts $handle "Database     $database"
puts $handle "Libraries    $corner cells, with the macros' single timing view"
puts $handle "Constraints  $sdc, read with the clock tree built (clocks propagated)"
puts $handle "Parasitics   $parasitics"
puts $handle ""
puts $handle "Arrivals are in ps at register clock pins, from the clk_core port, with"
puts $handle "the derates of the constraints (late and early). Macro clock pins are"
puts $handle "sinks of their clock, and every figure is given with them and without."
puts $handle ""
puts $handle "Insertion: earliest early and latest late arrival; the latest is checked."
puts $handle [format "%-9s %-17s %6s %9s %9s %7s  %s" clock sinks count earliest latest limit result]
puts $handle [join $insertion_rows \n]
puts $handle ""
puts $handle "Skew: latest minus earliest arrival of the domain's sinks, taken on the"
puts $handle "late and on the early side, of which the larger is checked. The last"
puts $handle "column mixes the sides (latest late minus earliest early), so it holds"
puts $handle "the derate spread too, and is given for reference only."
puts $handle [format "%-9s %-17s %9s %9s %9s %7s  %-4s  %9s" clock sinks late early skew limit result "late-early"]
puts $handle [join $skew_rows \n]
puts $handle ""
puts $handle "Macro clock pins: each SRAM clock pin's arrival against the lowest and"
puts $handle "highest arrival of its clock's registers, on the late and on the early"
puts $handle "side, and its offset from the middle of that window."
puts $handle [format "%-8s %-52s %7s %7s %7s %7s %7s %7s %7s %7s" clock pin late low high offset early low high offset]
puts $handle [join [lsort $macro_rows] \n]
puts $handle ""
puts $handle "Crossing pairs: a pair is a register of one clock and a register of"
puts $handle "another that it reaches by a timing path. The endpoints are those of"
puts $handle "the crossing paths in crossings_$tag.rpt, and every register of another"
puts $handle "of the three clocks in an endpoint's timing fan-in pairs with it. The"
puts $handle "difference is the larger of the late and the early arrival differences."
puts $handle [format "%-8s %-8s %7s %8s %9s %7s  %-4s  %s" launch capture ends pairs worst limit result "worst pair"]
puts $handle [join $pair_rows \n]
puts $handle ""
if {[llength $failures] == 0} {
  puts $handle "Result: PASS"
} else {
  puts $handle "Result: FAIL, [llength $failures] checks missed"
  foreach failure $failures {
    puts $handle "  $failure"
  }
}
close $handle

set handle [open $summary_dir/crossings_$tag.rpt w]
puts $handle "$rule\ncrossings_$tag.rpt : paths among clk_core, clk_buf and clk_port at $corner\n$rule"
puts $handle "Written by flow/clock_report.tcl from $database."
puts $handle ""
puts $handle "For each check and each ordered pair of the three clocks, the worst path"
puts $handle "to every endpoint of the capturing clock from the launching clock (one"
puts $handle "path per endpoint), so there is one line per crossing endpoint and"
puts $handle "launching clock. Arrivals are those the check uses, in ps from the"
puts $handle "clk_core port: late launch and early capture at setup, early launch and"
puts $handle "late capture at hold. A port has no clock pin and shows 'port'."
puts $handle ""
foreach {check label} {setup setup hold hold} {
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        puts $handle [format "%-5s %-8s -> %-8s %6d paths" $label $launch $capture [dict get $path_count $check,$launch,$capture]]
      }
    }
  }
}
puts $handle ""
puts $handle [format "%-5s %-8s %-8s %9s %10s %10s  %s  %s" check launch capture slack "launch at" "capture at" from to]
puts $handle [join $crossing_lines \n]
close $handle

puts "clocks_$tag.rpt: [llength $crossing_lines] crossing paths, $total_pairs register pairs, $elapsed s"
if {[llength $failures] > 0} {
  fail "clock checks missed at $corner: [join $failures {; }] (see $summary_dir/clocks_$tag.rpt)"
}
