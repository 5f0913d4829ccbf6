# ============================================================================
# views_flat.tcl : flat port arcs of oxblood_fb at one corner
# ============================================================================

source [file dirname [info script]]/views_setup.tcl

set corner [views_corner]
set started [clock seconds]
load_corner $corner

# Clock port that times each clock of the hand-off
set roots {clk_core clk_core clk_buf clk_core clk_port clk_core clk_apb clk_apb}
foreach clock [all_clocks] {
  if {![dict exists $roots [get_name $clock]]} {
    fail "clock [get_name $clock] has no root port in views_flat.tcl"
  }
}

# ---------------------------------------------------------------- JSON fields
# report_checks -format json gives four significant digits, so the data
# delay is taken from the path object and the port arrival, and only the
# capture latency, the library margin and the reconvergence credit are read
# from the JSON text.
proc json_number {text key} {
  if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
    fail "no $key in a JSON path report"
  }
  return [expr {$value * 1e12}]
}

proc capture_latency {text} {
  set start [string first {"target_clock_path"} $text]
  if {$start < 0} {
    return 0.0
  }
  set end [string first {"data_arrival_time"} $text $start]
  set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $start $end]]
  if {[llength $arrivals] == 0} {
    return 0.0
  }
  return [expr {[lindex $arrivals end] * 1e12}]
}

# The port's arrival in the path, which holds the launching edge: a clk_core
# input into a divided clock's register is launched a core cycle late.
proc first_arrival {text} {
  set start [string first {"source_path"} $text]
  if {$start < 0 || ![regexp -start $start {"arrival": ([-0-9.e+]+)} $text -> value]} {
    fail "no source path in a JSON path report"
  }
  return [expr {$value * 1e12}]
}

# Register clock pin of each register and macro instance
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [get_property $pin instance]] $pin
}

# Setup and hold arcs of one input edge: related clock port -> worst value.
# setup = data + setup time - early capture latency,
# hold  = late capture latency - hold time - data (JSON margins are given
# as the amount taken off the required time, so a hold time is negated).
# Data launched at the port has no clock path, so no reconvergence credit
# is counted, as in the model. A bound with -ignore_clock_latency has no
# capture clock in the report: its register's own latency is read, so the
# arc is the ordinary clocked one that the model writes.
proc input_arcs {port edge delay} {
  set from [list -${edge}_from [get_ports $port]]
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set paths [find_timing_paths {*}$from {*}$options]
  with_output_to_variable text { report_checks {*}$from {*}$options -format json }
  set checks [lrange [split [string map [list "\{\n  \"type\"" "\x01"] $text] "\x01"] 1 end]
  if {[llength $checks] != [llength $paths]} {
    fail "$port $edge $delay: [llength $paths] paths but [llength $checks] JSON checks"
  }
  set side [expr {$delay eq "max" ? "max" : "min"}]
  set start [get_property [get_ports $port] arrival_${side}_$edge]
  set arcs [dict create]
  foreach path $paths check $checks {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      fail "$port reaches the output [get_full_name $end] without a register"
    }
    if {[regexp {"target_clock": "([^"]*)"} $check -> clock]} {
      set latency [capture_latency $check]
    } else {
      set instance [get_full_name [get_property $end instance]]
      if {![dict exists $::clock_pin $instance]} {
        fail "$port: the bounded endpoint [get_full_name $end] is no register"
      }
      set pin [dict get $::clock_pin $instance]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        fail "$port: the bounded endpoint [get_full_name $end] sees [llength $clocks] clocks"
      }
      set clock [get_name [lindex $clocks 0]]
      set latency [get_property $pin [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
    set root [dict get $::roots $clock]
    set launch [expr {400.0 * round(([first_arrival $check] - $start) / 400.0)}]
    set data [expr {[get_property $path arrival] - $start - $launch}]
    set margin [json_number $check margin]
    if {$delay eq "max"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency - $margin - $data}]
    }
    if {![dict exists $arcs $root] || $value > [dict get $arcs $root]} {
      dict set arcs $root $value
    }
  }
  return $arcs
}

# ---------------------------------------------------------------- input arcs
set rows {}
set clock_ports [lsort -unique [dict values $roots]]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach {delay type} {max setup_rising min hold_rising} {
    foreach edge {rise fall} {
      dict for {root value} [input_arcs $name $edge $delay] {
        lappend rows [format "%s\t%s\t%s\t%s\t%.3f" $name $root $type $edge $value]
      }
    }
  }
}

# ---------------------------------------------------------------- nominal delays
# The model's delay arcs carry no derate, which the chip applies to the
# block as to any cell. Its checks keep the block's own derates.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
foreach master $macro_masters {
  set cells [get_lib_cells */$master]
  set_timing_derate -early -cell_delay 1.0 $cells
  set_timing_derate -late  -cell_delay 1.0 $cells
}

# ---------------------------------------------------------------- output arcs
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
  set root [dict get $roots $clock]
  foreach {side type} {max rising_edge_late min rising_edge_early} {
    foreach edge {rise fall} {
      set value [get_property $port arrival_${side}_$edge]
      if {$value ne ""} {
        lappend rows [format "%s\t%s\t%s\t%s\t%.3f" $name $root $type $edge $value]
      }
    }
  }
}

# ---------------------------------------------------------------- clock tree paths
# Latest and earliest arrival over every register and macro clock pin that
# a clock port reaches, rising and falling, from the port's own edges.
set tree [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [lindex $clocks 0]
  set root [dict get $roots [get_name $clock]]
  lassign [$clock waveform] rise fall
  foreach edge {rise fall} time [list $rise $fall] {
    set time [sta::time_sta_ui $time]
    foreach side {max min} {
      set value [get_property $pin arrival_${side}_$edge]
      if {$value eq ""} {
        continue
      }
      set value [expr {$value - $time}]
      set key $root,$side,$edge
      if {![dict exists $tree $key]
          || ($side eq "max" && $value > [dict get $tree $key])
          || ($side eq "min" && $value < [dict get $tree $key])} {
        dict set tree $key $value
      }
    }
  }
}
dict for {key value} $tree {
  lassign [split $key ,] root side edge
  lappend rows [format "%s\t%s\t%s\t%s\t%.3f" $root $root ${side}_clock_tree_path $edge $value]
}

# ---------------------------------------------------------------- write
set elapsed [expr {[clock seconds] - $started}]
set handle [open $views_dir/flat_$corner.arcs w]
puts $handle "# flat arcs of $views_db at [string toupper $corner], $handoff_sdc, $views_spef, $elapsed s"
puts $handle "# port\trelated\ttype\tedge\tps"
puts $handle [join $rows \n]
close $handle
puts "flat_$corner.arcs: [llength $rows] arcs in $elapsed s"
