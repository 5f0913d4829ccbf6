# ============================================================================
# eco1_leaf_limit_cut.tcl : the ECO stage with its pre-route leaf limit cut
# ============================================================================
# A bad input for the check in flow/eco1.tcl that times each clock leaf
# with new sinks again before routing: the limit that the check compares
# with is taken 10 ps under the clock report's, so that leaves within
# 10 ps of their limit (7 of release 1.1's 40 touched leaves) are over it.
# The stage must stop at that check. The choice of leaves for the new
# registers still uses the true limits. Run by make eco-leaf-fault.

set script flow/eco1.tcl
set handle [open $script]
set text [read $handle]
close $handle

set old {set limit  [dict get $insertion_limit $clock]}
set new {set limit  [expr {[dict get $insertion_limit $clock] - 10.0}]}
set count 0
set start 0
while {[set found [string first $old $text $start]] >= 0} {
  incr count
  set start [expr {$found + [string length $old]}]
}
if {$count != 1} {
  puts stderr "CASE-FAIL: $script holds the check's limit line $count times, not once"
  exit 2
}
set text [string map [list $old $new] $text]
info script $script
uplevel #0 $text
