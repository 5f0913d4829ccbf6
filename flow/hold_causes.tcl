# ============================================================================
# hold_causes.tcl : cause of each hold buffer a stage added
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
set after_db  [setting HOLD_AFTER  $build_dir/cts.odb]
set before_db [setting HOLD_BEFORE ""]
set sdc       [setting HOLD_SDC    [setting SDC_FUNC constraints/func.sdc]]
set report    [setting HOLD_REPORT $report_dir/hold_causes.rpt]
# repair_timing names its hold buffers hold<n>, which are buffers or the
# kit's delay cells
set pattern   [setting HOLD_PATTERN {^hold[0-9]+$}]
set delay_masters {^(BUF|HB)}
set margin    [setting HOLD_MARGIN ""]
foreach file [list $after_db $before_db $sdc] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}
set started [clock seconds]

# ---------------------------------------------------------------- instances before the stage
read_both_corners
set known [dict create]
if {$before_db ne ""} {
  read_db $before_db
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# ---------------------------------------------------------------- added hold buffers
read_db $after_db
set block [ord::get_db_block]
set added {}
set others [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name]} {
    continue
  }
  if {[regexp $pattern $name] && [regexp $delay_masters [[$inst getMaster] getName]]} {
    lappend added $inst
  } elseif {$before_db ne ""} {
    regsub {[0-9]+$} $name {<n>} kind
    dict incr others $kind
  }
}
# A stage that added none is counted, once both databases were read.
if {[llength $added] == 0} {
  if {$before_db eq "" || [dict size $known] == 0} {
    fail "no instance matching $pattern in $after_db that is missing from '$before_db'"
  }
  set handle [open $report w]
  puts $handle "[dict size $known] instances before, [llength [$block getInsts]] after, none new matching $pattern"
  puts $handle [format "%-24s %7s %6s %9s" class buffers share endpoints]
  puts $handle [format "%-24s %7d %5.1f%% %9d" total 0 0.0 0]
  close $handle
  puts "Hold causes: no hold buffers added"
  exit 0
}
puts "Hold causes: [llength $added] hold buffers added"

# ---------------------------------------------------------------- clock branches
# Every register and macro gets the branch whose root cell it hangs below,
# found through the tree's buffers and gates. The names hold in any mode,
# so shift links can be told apart although all run on clk_scan there.
# The clk_core registers hang below the mux and the core gate.
set branch_roots [list \
  clk_core [lindex $clock_root_cells 0] \
  clk_core [lindex $clock_root_cells 1] \
  clk_buf  [lindex $clock_root_cells 2] \
  clk_port [lindex $clock_root_cells 3] \
  clk_apb  $scan_apb_root]
set root_branch [dict create]
foreach {branch root} $branch_roots {
  dict set root_branch $root $branch
}

# Instance names as the timer prints them
proc plain {name} {
  return [string map {\\ {}} $name]
}
set register_masters {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}

set branch_of [dict create]
foreach {branch root} $branch_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    fail "clock root $root not found"
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[dict exists $root_branch [$sink getName]] && [dict get $root_branch [$sink getName]] ne $branch} {
        continue
      }
      if {[$master isBlock] || [regexp $register_masters [$master getName]]} {
        dict set branch_of [plain [$sink getName]] $branch
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set registers 0
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] 1
  }
  if {[[$inst getMaster] isBlock] || [regexp $register_masters [[$inst getMaster] getName]]} {
    incr registers
  }
}
set unbranched [expr {$registers - [dict size $branch_of]}]
puts "Hold causes: [dict size $branch_of] of $registers registers and macros placed on a branch"

# ---------------------------------------------------------------- endpoints by structure
# Each buffer is followed through buffers to the pins it feeds. A buffer
# that reaches logic, or more than one endpoint, is settled by the timer.
set is_added [dict create]
foreach inst $added {
  dict set is_added [$inst getName] 1
}
set reached [dict create]
foreach inst $added {
  set endpoints {}
  set logic 0
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      set pin [plain [$sink getName]]/[[$iterm getMTerm] getName]
      if {[[$sink getMaster] isBlock]} {
        lappend endpoints [list macro $pin]
      } elseif {[regexp $register_masters $master]} {
        lappend endpoints [list register $pin]
      } elseif {[regexp $delay_masters $master]} {
        lappend pending [[$sink findITerm Y] getNet]
      } else {
        incr logic
      }
    }
  }
  dict set reached [$inst getName] [list [lsort -unique $endpoints] $logic]
}

# ---------------------------------------------------------------- timing with the buffers
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set shift_mode [expr {[llength [get_clocks -quiet clk_scan]] > 0}]
set mode [expr {$shift_mode ? "shift" : "functional"}]
if {$margin eq ""} {
  set margin [expr {$shift_mode ? $shift_hold_margin : $hold_margin}]
}
set slack_after_repair [worst_slack -min]

proc sta_pin {kind name} {
  if {$kind eq "port"} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    fail "timer finds no single pin for $name"
  }
  return $object
}

set buffer_endpoint [dict create]
set settled_by_timer 0
set unsettled {}
foreach inst $added {
  set name [$inst getName]
  lassign [dict get $reached $name] endpoints logic
  if {[llength $endpoints] == 1 && $logic == 0} {
    dict set buffer_endpoint $name [lindex $endpoints 0]
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -through [get_pins $name/A]] 0]
  if {[llength $path] == 0} {
    if {[llength $endpoints] == 0} {
      lappend unsettled $name
      dict set buffer_endpoint $name [list none [plain $name]/Y]
    } else {
      dict set buffer_endpoint $name [lindex $endpoints 0]
    }
    continue
  }
  incr settled_by_timer
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    dict set buffer_endpoint $name [list port [get_full_name $end]]
  } elseif {[dict exists $macros [file dirname [get_full_name $end]]]} {
    dict set buffer_endpoint $name [list macro [get_full_name $end]]
  } else {
    dict set buffer_endpoint $name [list register [get_full_name $end]]
  }
}

# Buffers per endpoint, and the endpoint's slack with the repair in place
set endpoint_buffers [dict create]
dict for {name endpoint} $buffer_endpoint {
  dict lappend endpoint_buffers $endpoint $name
}
set repaired [dict create]
dict for {endpoint names} $endpoint_buffers {
  lassign $endpoint kind pin
  if {$kind eq "none"} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -to [sta_pin $kind $pin]] 0]
  if {[llength $path] > 0} {
    dict set repaired $endpoint [get_property $path slack]
  }
}

# ---------------------------------------------------------------- timing without the buffers
# The stage's input cannot show the slack that the stage met, because the
# clocks were ideal there (or the stage's own tree was missing). Taking
# the stage's buffers out again gives the slack the repair started from.
remove_buffers [get_cells [dict keys $is_added]]
estimate_parasitics -placement
set slack_before_repair [worst_slack -min]

# Early arrival at the launching register's clock pin, less its edge. The
# timer gives no corner's arrival at a pin but in report_arrival's text.
proc launch_latency {start clock corner} {
  set pin ""
  foreach name {CLK clk} {
    set pin [get_pins -quiet [file dirname $start]/$name]
    if {[llength $pin] == 1} {
      break
    }
  }
  if {[llength $pin] != 1 || $clock eq "-"} {
    return ""
  }
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  lassign [[get_clocks $clock] waveform] rise fall
  set latency ""
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):\S+ f (\S+):\S+} $line -> name edge rise_arrival fall_arrival]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set edge_time [sta::time_sta_ui [expr {$edge eq "^" ? $rise : $fall}]]
    foreach arrival [list $rise_arrival $fall_arrival] {
      if {[string is double -strict $arrival]} {
        set value [expr {$arrival - $edge_time}]
        if {$latency eq "" || $value < $latency} {
          set latency $value
        }
      }
    }
  }
  return $latency
}

set rows {}
dict for {endpoint names} $endpoint_buffers {
  lassign $endpoint kind pin
  set count [llength $names]
  set after [expr {[dict exists $repaired $endpoint] ? [dict get $repaired $endpoint] : ""}]
  if {$kind eq "none"} {
    lappend rows [dict create kind $kind pin $pin count $count class other_unreached \
      slack "" after $after corner - start - launch - capture - launch_branch - capture_branch - skew "" skew_slow "" skew_fast ""]
    continue
  }

  # Worst corner, and the skew at each
  set worst ""
  set corner_skew [dict create slow "" fast ""]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -sort_by_slack -to [sta_pin $kind $pin] -corner $corner] 0]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property $path slack]
    set launch_clock [get_property $path startpoint_clock]
    set launch_name [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
    if {[get_property [get_property $path startpoint] is_port] && $launch_name ne "-"} {
      # An input port launches at its input delay, which counts from the
      # mean register arrival.
      set latency [expr {[sta::time_sta_ui [[[$path path] start_path] arrival]] \
        - [sta::time_sta_ui [lindex [[get_clocks $launch_name] waveform] 0]]}]
    } else {
      set latency [launch_latency [get_full_name [get_property $path startpoint]] $launch_name $corner]
    }
    set skew ""
    if {$latency ne ""} {
      set skew [expr {[sta::time_sta_ui [expr {[$path target_clk_delay] + [$path check_crpr]}]] - $latency}]
    }
    dict set corner_skew $corner $skew
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set start [get_property $path startpoint]
      set launch_clock [get_property $path startpoint_clock]
      set capture_clock [get_property $path endpoint_clock]
      set worst [dict create slack $slack corner $corner start [get_full_name $start] \
        start_port [get_property $start is_port] \
        launch [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        capture [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] skew $skew]
    }
  }
  dict set worst skew_slow [dict get $corner_skew slow]
  dict set worst skew_fast [dict get $corner_skew fast]
  if {$worst eq ""} {
    lappend rows [dict create kind $kind pin $pin count $count class other_unconstrained \
      slack "" after $after corner - start - launch - capture - launch_branch - capture_branch - skew "" skew_slow "" skew_fast ""]
    continue
  }

  # Branches of both registers
  set capture_branch port
  if {$kind ne "port"} {
    set capture_inst [file dirname $pin]
    set capture_branch [expr {[dict exists $branch_of $capture_inst] ? [dict get $branch_of $capture_inst] : "-"}]
  }
  set launch_branch port
  if {![dict get $worst start_port]} {
    set launch_inst [file dirname [dict get $worst start]]
    set launch_branch [expr {[dict exists $branch_of $launch_inst] ? [dict get $branch_of $launch_inst] : "-"}]
  }

  # Class
  set pin_name [file tail $pin]
  if {$kind eq "macro"} {
    set class sram_input
  } elseif {$kind eq "register" && $pin_name eq "SI"} {
    if {$launch_branch eq "port"} {
      set class scan_from_port
    } elseif {$launch_branch eq $capture_branch} {
      set class scan_same_branch
    } else {
      set class scan_cross_branch
    }
  } elseif {$kind eq "port"} {
    set class output_port
  } elseif {$launch_branch eq "port"} {
    set class input_port
  } elseif {$shift_mode} {
    set class [expr {$launch_branch eq $capture_branch ? "shift_data_same_branch" : "shift_data_cross_branch"}]
  } elseif {[dict get $worst launch] ne [dict get $worst capture]} {
    set class functional_crossing
  } else {
    set class functional_one_clock
  }
  lappend rows [dict merge $worst [dict create kind $kind pin $pin count $count class $class after $after \
    launch_branch $launch_branch capture_branch $capture_branch]]
}

# ---------------------------------------------------------------- class summary
proc quantile {values fraction} {
  if {[llength $values] == 0} {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [format "%26s" -]
  }
  return [format "%7.1f %8.1f %9.1f" [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9]]
}

set class_order {sram_input scan_same_branch scan_cross_branch scan_from_port functional_crossing
                 functional_one_clock shift_data_same_branch shift_data_cross_branch output_port input_port
                 other_unconstrained other_unreached}
set total_buffers 0
set classes [dict create]
foreach row $rows {
  set class [dict get $row class]
  dict update classes $class entry {
    dict incr entry buffers [dict get $row count]
    dict incr entry endpoints
    if {[dict get $row slack] ne ""} {
      dict lappend entry slack [dict get $row slack]
      # Endpoints whose launch and capture clocks, if equal, leave the margin met
      if {[dict get $row skew] ne ""} {
        dict lappend entry skew [dict get $row skew]
        if {[dict get $row slack] + [dict get $row skew] >= $margin} {
          dict incr entry skew_endpoints
          dict incr entry skew_buffers [dict get $row count]
        }
      }
    }
    if {[dict get $row after] ne ""} {
      dict lappend entry after [dict get $row after]
    }
  }
  incr total_buffers [dict get $row count]
}
if {$total_buffers != [llength $added]} {
  fail "$total_buffers buffers in the classes, [llength $added] added"
}

set handle [open $report w]
puts $handle "after      $after_db"
puts $handle "before     [expr {$before_db eq "" ? "none, buffers by name alone" : $before_db}]"
puts $handle "sdc        $sdc ($mode mode, corners slow and fast)"
puts $handle "margin     $margin ps"
puts $handle "buffers    [llength $added], [dict size $endpoint_buffers] endpoints, $settled_by_timer settled by the timer, [llength $unsettled] reaching no endpoint"
puts $handle [format "hold WNS   %.1f ps without the stage's buffers, %.1f ps with them" $slack_before_repair $slack_after_repair]
puts $handle "branches   [dict size $branch_of] of $registers registers and macros found below a clock root"
if {[dict size $others] > 0} {
  set line {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $others] {
    lappend line "$kind $count"
  }
  puts $handle "also added [join [lrange $line 0 11] {, }]"
}
puts $handle ""
puts $handle "Slack is the worst hold slack over both corners with the stage's buffers taken out,"
puts $handle "given as 10th, 50th and 90th percentile in ps. Skew is the capture clock arrival"
puts $handle "less the launch clock arrival on that path, after the reconvergence credit, so it"
puts $handle "holds the derates on the branches that are not shared. Skew-fixed counts the"
puts $handle "endpoints (and their buffers) that would meet the margin with no skew."
puts $handle ""
puts $handle [format "%-24s %7s %6s %9s %26s %26s %26s %17s" class buffers share endpoints \
  "slack p10 p50 p90" "skew p10 p50 p90" "repaired p10 p50 p90" "skew-fixed ep/buf"]
foreach class $class_order {
  if {![dict exists $classes $class]} {
    continue
  }
  set entry [dict get $classes $class]
  foreach key {slack skew after} {
    if {![dict exists $entry $key]} {
      dict set entry $key {}
    }
  }
  foreach key {skew_endpoints skew_buffers} {
    if {![dict exists $entry $key]} {
      dict set entry $key 0
    }
  }
  puts $handle [format "%-24s %7d %5.1f%% %9d %26s %26s %26s %8d/%-8d" $class [dict get $entry buffers] \
    [expr {100.0 * [dict get $entry buffers] / $total_buffers}] [dict get $entry endpoints] \
    [spread [dict get $entry slack]] [spread [dict get $entry skew]] [spread [dict get $entry after]] \
    [dict get $entry skew_endpoints] [dict get $entry skew_buffers]]
}
puts $handle [format "%-24s %7d %5.1f%% %9d" total $total_buffers 100.0 [llength $rows]]

# ---------------------------------------------------------------- branch pairs
puts $handle ""
puts $handle "Branch pairs (launch to capture) by class. Skew is that of the worst path to each"
puts $handle "endpoint at each corner, and worst-at counts the endpoints by their worst corner."
puts $handle ""
puts $handle [format "%-24s %-20s %7s %9s %26s %26s %11s" class "launch > capture" buffers endpoints \
  "SS skew p10 p50 p90" "FF skew p10 p50 p90" "worst-at SS/FF"]
set pairs [dict create]
foreach row $rows {
  set key [list [dict get $row class] "[dict get $row launch_branch] > [dict get $row capture_branch]"]
  dict update pairs $key entry {
    dict incr entry buffers [dict get $row count]
    dict incr entry endpoints
    dict incr entry [dict get $row corner]
    foreach corner {slow fast} {
      dict lappend entry skew_$corner
      if {[dict get $row skew_$corner] ne ""} {
        dict lappend entry skew_$corner [dict get $row skew_$corner]
      }
    }
  }
}
foreach class $class_order {
  dict for {key entry} $pairs {
    lassign $key pair_class pair
    if {$pair_class ne $class} {
      continue
    }
    foreach corner {slow fast} {
      if {![dict exists $entry $corner]} {
        dict set entry $corner 0
      }
    }
    puts $handle [format "%-24s %-20s %7d %9d %26s %26s %5d/%-5d" $class $pair [dict get $entry buffers] \
      [dict get $entry endpoints] [spread [dict get $entry skew_slow]] [spread [dict get $entry skew_fast]] \
      [dict get $entry slow] [dict get $entry fast]]
  }
}

# ---------------------------------------------------------------- endpoints
puts $handle ""
puts $handle "Endpoints, worst first."
puts $handle ""
puts $handle [format "%-22s %4s %8s %8s %-6s %8s %-9s %-9s %-9s %-9s %-60s %s" class bufs slack repaired corner skew \
  launch capture "l.branch" "c.branch" endpoint startpoint]
foreach row [lsort -command {apply {{a b} {
    set x [dict get $a slack]
    set y [dict get $b slack]
    if {$x eq ""} { set x 1e9 }
    if {$y eq ""} { set y 1e9 }
    expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
  }}} $rows] {
  set slack [dict get $row slack]
  set after [dict get $row after]
  set skew  [dict get $row skew]
  puts $handle [format "%-22s %4d %8s %8s %-6s %8s %-9s %-9s %-9s %-9s %-60s %s" [dict get $row class] [dict get $row count] \
    [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [expr {$after eq "" ? "-" : [format %.1f $after]}] \
    [dict get $row corner] [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
    [dict get $row launch] [dict get $row capture] [dict get $row launch_branch] [dict get $row capture_branch] \
    [dict get $row pin] [dict get $row start]]
}
close $handle
puts "Hold causes: [llength $rows] endpoints in $report ([expr {[clock seconds] - $started}] s)"
