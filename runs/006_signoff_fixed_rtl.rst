.. ===========================================================================
.. 006_signoff_fixed_rtl.rst : full sign-off of the frozen RTL
.. ===========================================================================

======================================
Run 006: Full Sign-Off of Frozen RTL
======================================

1 What was run
==============

Commit 6510856 holds the frozen RTL of commit 7d38d13 (the gate
engine's step fix and the register sizing) and the flow fixes of run
005: the shift-mode hold stage, the APB registers first in each chain
strip, scan_en and the clock-mux selects repaired with the case
analysis lifted, and plain names at the chain ends. ``make gds`` ran on
eight threads in 26 minutes, and ``signoff run
signoff/oxblood_fb.toml -j 6 --record`` ran on the result in a clean
work tree of that commit, where the lock check has no lock folder to
compare with.

2 Layout
========

Synthesis gave 142,667 cells (34,375 registers, 1,306 inferred clock
gates). The die is 374.1 by 233.8 um, with 175,472 standard cells,
11,062 taps and 20 macros placed, 55.6% utilization after routing, and
2.2% of the cells in SLVT. The clock tree stage added 7,670 hold
buffers and the shift stage 5,583. Global routing ended with 166
overflowed gcell edges (M6 the most), and detailed routing took 30 s
and ended with no violation. The routed repair stage gave, on the
routed SPEF:

=========  =============  =============  =============  =============
Clock      Setup SS (ps)  Hold SS (ps)   Setup FF (ps)  Hold FF (ps)
=========  =============  =============  =============  =============
clk_core   +58.1          +30.8          +225.0         +10.7
clk_buf    +177.8         +41.1          +545.3         +8.2
clk_port   +277.0         +36.3          +495.8         +12.3
clk_apb    +666.8         +49.6          +728.5         +13.2
=========  =============  =============  =============  =============

3 Clock report
==============

``make clock-report`` on the routed SPEF (excerpts in 006_clocks.txt and
the crossing path lists in 006_crossings_ss.txt and 006_crossings_ff.txt)
gave the figures below, in ps. It fails at SS on one figure: the skew of
clk_buf with its SRAM clock pins, 89.8 against 80 (41.0 without them).

==================  ============  ============  =====
Figure              SS            FF            Limit
==================  ============  ============  =====
clk_core insertion  343.4         227.2         350
clk_buf insertion   409.8         267.9         420
clk_port insertion  372.5         242.3         420
Worst skew          89.8 (buf)    60.0 (buf)    80
Worst pair          80.0          50.0          80
==================  ============  ============  =====

The SRAM clock taps land 0 to 41 ps after their target by the tap
stage's own estimate and up to about 50 ps after it on the routed
wires. Two ways to correct them at the clock tree stage were tried on
a copy and dropped, because they did not converge: moving the taps
that miss by measured error (three rounds, errors of -75 to +220 ps),
and taps placed beside their node with the wire on the output (every
tap 33 to 132 ps late in the first round).

4 Sign-off
==========

The run took about 90 minutes on six cores. Passed: size, design,
structure, bench (17 of 17, on the RTL), placement, coverage (99.8% of
lines, 99.7% of branches; 3 of 1,205 points missed, 1 left out with its
reason), grid, crossings, equiv, lvs (traced metal; the kit has no LVS
deck and the SRAMs are black boxes), macros, parasitics, slack (48 of 48
items), corners, rtl (9 of 104,157 points by 20,000 random cycles),
power (102 mW at SS; SRAM power as the specification states it, so an
estimate), gatesim (24 of 24, the bench on both netlists from random
and all-ones starts) and ir. Sign-off's worst slacks, design-wide, in
ps:

=====  ======  ==========  =========
Mode   Corner  Setup WNS   Hold WNS
=====  ======  ==========  =========
func   SS      +56.5       +30.9
func   TT      +170.4      +19.3
func   FF      +226.6      +6.5
shift  SS      +4248.4     +30.9
shift  TT      +4711.3     +16.4
shift  FF      +4966.3     +1.2
=====  ======  ==========  =========

The static drop at SS with the feed points at the assumed 21.6 um chip
M8 pitch is 10.1 mV on VDD (1.60%) and 10.0 mV on VSS (1.59%), against
2%.

Failed: electrical, with 3 pins over the 320 ps slew limit at SS in both
modes (361 ps), on the APB clock mux's select net and its repair buffer.
Placement repairs that net with the case analysis lifted, but the
routed wire slows it again, and the routed repair stage keeps the
analysis. Next fix: lift it there too.

The routing check passed too (6 of 6 items: no rule marker, open or
short, no signal above M7). So did drc (3 of 3 items: the deck ran on
183 of the die's 912 windows, and its 95,525 markers lie in 15 rules
that stock blocks break too, which are not judged), clocks (16 of 16),
sdc, constrained, exceptions and goals. The run ended after 130 minutes
with SIGNOFF FAIL: 25 checks passed, and electrical and mutants failed.
The mutant check used the bench of commit 6510856, which catches 13 of
20 control mutants (bar 14); the survivors include two in the gate
engine's new step handling, and the cases added in commit 3421e6f catch
15 of 20 and 27 of 30 of all (CI rehearsal of commit c67bf6a). The run's
figures are in runs/signoff.csv (written by --record).

Excerpt of the sign-off report::

    PASS  drc          3 of 3 items passed, 7670 s
    FAIL  mutants      1 of 2 items passed, 7771 s
            fail control: 65 % (at least 70), 13 of 20 caught
    FAIL  electrical   11 of 13 items passed, 2558 s
            fail slew/func/SS: 3 pins over; worst max_cap36933/A 0.361 ns (at most 0.32)
    SIGNOFF FAIL oxblood_fb (not signed off): 25 passed; failed: mutants, electrical
