# ============================================================================
# synth_units.tcl : synthesis of oxblood_fb with its units kept
# ============================================================================

# The flow's script runs as it stands, so that every setting and the clock
# gating stay those of the flat netlist. Only linking is wrapped, to keep
# each unit named in argv as a module of its own with the ports of the text.
if {[llength $argv] == 0} {
  error "synth_units.tcl: no unit named"
}

rename link_design link_design_flat
proc link_design {args} {
  set_keep_hierarchy -ports {*}$::argv
  link_design_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
