.. ===========================================================================
.. 005_first_signoff.rst : first full sign-off run
.. ===========================================================================

=================================
Run 005: First Full Sign-Off Run
=================================

1 What was run
==============

The layout of commit a9e39de (RTL with the reset controller's four-state
fix, 140,080 synthesized cells) was built with ``make gds`` on eight
threads in 25 minutes, and ``signoff run signoff/oxblood_fb.toml -j 3``
was run on it, both modes at SS, TT and FF. The bench had by then gained
the coverage cases, two of which fail on the RTL (section 3).

2 Layout
========

The routed layout has 166,077 standard cells, 11,026 taps and 20 macros
on a die of 372.4 by 232.7 um, at 54.9% utilization. Detailed routing
took 38 s and ended with no violation. The routed repair stage ended at
the figures below, at SS for setup and at both corners for hold.

=========  ==============  =============
Clock      Setup WNS (ps)  Hold WNS (ps)
=========  ==============  =============
clk_core   +77.7           +10.4
clk_buf    +141.5          +8.5
clk_port   +237.6          +9.0
clk_apb    +3533.9         +13.6
=========  ==============  =============

The clock report (``make clock-report``, routed SPEF) passed at both
corners: clk_core insertion 343.4 ps at SS against 350, clk_buf 391.4
and clk_port 354.4 against 420, the largest skew 73.5 ps (clk_buf with
its macros), and the worst crossing pair 64.3 ps, all against 80. At FF
every figure was lower.

3 Sign-off
==========

Passed: lock, size, design, placement, equiv, grid, lvs, corners, macros
and rtl. Sign-off's own timing gave, per mode and corner, the worst
slacks below (design-wide, ps).

=====  ======  ==========  =========
Mode   Corner  Setup WNS   Hold WNS
=====  ======  ==========  =========
func   SS      +83.6       +30.7
func   TT      +200.2      +17.7
func   FF      +241.7      +8.2
shift  SS      +4277.9     -254.1
shift  TT      +4730.3     -193.9
shift  FF      +4972.3     -169.4
=====  ======  ==========  =========

The failing checks, with their cause and fix:

- slack: hold in shift, 269 endpoints at SS, from APB registers into
  core registers along the chains and on the APB outputs. In shift both
  trees run on clk_scan, and the APB tree is about 190 ps shorter. Fixed
  by a shift-mode hold repair stage after the tree, and by putting each
  strip's APB registers first in its chain, so a chain crosses over once.
- electrical: 91 pins over the 320 ps slew limit, on scan_en's tree and
  on the clock muxes' select input. Repair had left them as constants of
  the case analysis. Fixed by lifting the analysis for that repair.
- parasitics: 16 nets without parasitics, the chain ends' nets and their
  buffers, whose names carried brackets. Fixed by plain names.
- structure: fwd_desc[16] is never read, the top bit of the queue field
  with four queues per port. Listed with its reason; the datasheet now
  says so.
- crossings: the synchronizers' resets were not named, and one chain
  ended on an APB register that drives scan_out. Both fixed.
- bench, coverage, mutants: the time_step run fails on a step while a
  configuration change is pending (the schedule holds until the change,
  against the datasheet's restart). Fixed in the gate engine after this
  run; coverage and mutants need a passing bench and did not run.
- power and ir: the workload named the run without its seed. Fixed.

The run was stopped after 105 minutes, once the failures above were
known and fixed in the flow, so drc, routing, clocks, sdc, constrained,
exceptions, gatesim and goals gave no verdict in it. The DRC windows
read by then held 500 to 1,000 markers each, mostly of the via rules
V4.M5.AUX.2 to V6.M7.AUX.2, LIG.S.4-5 and M4.S.5.
