# ============================================================================
# views_setup.tcl : corner and layout loading for the hand-off views
# ============================================================================

source [file dirname [info script]]/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- files
set views_dir   [setting VIEWS_DIR $build_dir/views]
set views_db    [setting VIEWS_DB $build_dir/final.odb]
set views_spef  [setting VIEWS_SPEF $build_dir/final.spef]
set handoff_sdc [setting HANDOFF_SDC constraints/oxblood_fb_handoff.sdc]
file mkdir $views_dir

# ---------------------------------------------------------------- corner
proc views_corner {} {
  set corner [string tolower [setting CORNER ""]]
  if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff, not '$corner'"
  }
  return $corner
}

# One corner a session: with both loaded, generated clocks and the model's
# clock-to-output would mix SS and FF delays.
proc load_corner {corner} {
  foreach file [list $::views_db $::views_spef $::handoff_sdc] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  read_db $::views_db
  set libs [dict get [dict create ss $::slow_libs ff $::fast_libs] $corner]
  foreach lib [concat $libs $::macro_libs] {
    read_liberty $lib
  }
  read_spef $::views_spef

  set ::handoff_corner [string toupper $corner]
  set log $::views_dir/sdc_$corner.log
  log_begin $log
  read_sdc $::handoff_sdc
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error|not found|matches nothing).*$} $text]
  if {[llength $complaints] > 0} {
    fail "$::handoff_sdc does not load cleanly:\n[join $complaints \n]"
  }
}

# Register and macro clock pins by clock: clock -> pin -> {late early}, in ps
# from the clock's own edge. Behind the divider gates clk_core goes on with
# the generated clocks, so each pin goes to the one clock that the timer
# reports on it, and a pin that reports several stops the run.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    if {[llength $clocks] > 1} {
      fail "[get_full_name $pin] sees the clocks [lmap clock $clocks { get_name $clock }]"
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set late  [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    dict set sinks [get_name $clock] $pin [list $late $early]
  }
  return $sinks
}
