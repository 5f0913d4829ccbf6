.. ===========================================================================
.. 009_release_signoff.rst : full sign-off of the release layout
.. ===========================================================================

=====================================
Run 009: Full Sign-Off of the Release
=====================================

1 What was run
==============

A fresh clone of commit ba22be8 was built from an empty build folder
with ``make gds THREADS=8``, a second time after commit 31d331b (the
outline frozen with the RTL, and the routed SRAM branch trim kept inside
its window), again from an empty build folder. The clone was then moved
forward to commit 63d440c, whose later commits change documents, the
committed views and the sign-off configuration only, and ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` built the hand-off views and ran
the full sign-off of both modes at SS, TT and FF on that layout, in 138
minutes. The work tree built the same commit's layout with a DEF
identical to the clone's, and the project's own checks ran there. The
release bars (``--release``) compare the figures with runs/signoff.csv,
which this run wrote, so no release run was made yet.

2 Layout
========

Synthesis gave 146,210 cells (35,201 registers). The outline is the one
frozen with the RTL, 374.112 by 233.820 um, filled to 52.7% at the start.
The routed block holds 189,357 placed instances (178,275 cells, 11,062
taps and end caps, 20 macros) and 226,782 fill and decap cells; 1.1% of
the cells are SLVT. The tree stage added 7,675 hold buffers, the shift
stage 3,309 (the APB scan-clock chain took 13 stages and brought the APB
registers' mean arrival in shift from 261.7 to 556.8 ps, against the
core registers' 546.0 to 596.0 ps), and the routed shift hold stage 1,402.
Global routing left 5 overflowed gcell edges, each one track over, in the
bank 4 to 5 channel; detailed routing ended with no violation. The
routed trim left the SRAM branches at +6.2 ps (clk_port) and +2.0 ps
(clk_buf) from their targets, inside their windows. On the routed SPEF
the fill stage gave setup +88.9 ps at SS and hold +11.7 ps at FF in
func, and hold +11.7 ps at FF in shift.

3 Project checks on the release layout
======================================

The work tree's build of commit 31d331b gave a DEF identical to the
clean clone's. On it:

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
clock report, SS         PASS    insertion 349.2 / 367.6 / 356.7 ps; skew 29.6 / 30.7 / 29.5 ps;
                                 worst crossing pair 34.1 ps
clock report, FF         PASS    insertion 224.3 / 232.5 / 235.3 ps; skew 16.8 / 20.0 / 23.1 ps;
                                 worst crossing pair 22.5 ps
layout check (routed)    PASS    keep-out clear on M1 to M4, nothing above M7, pins on their edges
scan flush               PASS    eight chains (4,397 and 7 x 4,398 flops), no error
equivalence              PASS    20 steps, each exit 0
view check               PASS    3,600 arcs a corner within 1.15 ps of flat timing; LEF against DEF
four-state reset run     PASS    no control output unknown after each reset alone, with traffic
=======================  ======  ==============================================================

Insertion and skew are given for clk_core, clk_buf and clk_port, with
the SRAM clock pins included. clk_core insertion at SS is 0.8 ps under
its limit of 350 ps.

4 Sign-off
==========

SIGNOFF PASS, with 28 checks passed and lock, frozen, antenna, levels,
faults and record not applicable (excerpt in 009_signoff.txt). The main
figures, in ps unless stated:

=================================  ==========  ==========  ==========
Figure                             SS          TT          FF
=================================  ==========  ==========  ==========
Setup slack, func                  +94.0       +191.2      +238.7
Hold slack, func                   +33.8       +21.7       +11.2
Setup slack, shift                 +4454.9     +4870.8     +5094.6
Hold slack, shift                  +33.8       +21.7       +11.2
Latest clock arrival, func         314.7 (clk_core), 323.9 (clk_buf), 317.3 (clk_port)
=================================  ==========  ==========  ==========

Static IR drop at SS is 10.1 mV (1.60% of VDD) from the 385 feed points
of each net, power 102.6 mW (71.4 of it the SRAMs' Liberty figures). The
routing check found no marker, open or short; DRC found no violation in
183 of 912 windows (93,492 markers in 15 rules that stock blocks break,
not judged). Coverage is 99.8% of lines and 99.7% of branches, mutants
28 of 30 (all) and 18 of 20 (control). The hand-off views that the clone
built equal the committed ones (rebuilt, 4 of 4). Sign-off's clock
arrivals count from the clock's port with its own derates, so they lie
below the clock report's latest arrivals, which add the late derate to
the whole path.

5 Not checked
=============

No run with the release bars (``--release``) was made in this run, since
its record check needs the figures that this run wrote (it followed as
run 010). Global routing still
leaves 5 overflowed gcell edges, one track each, before detailed routing
(three different attempts are in run 007). clk_core insertion at SS is
0.8 ps under its limit in the clock report. Four mutants survive (0, 10,
101, 108) with no difference at the ports that the datasheet defines.
The SRAMs have typical-only timing views, so paths through them, their
power and the IR figure are estimates. DRC ran on 183 of the die's 912
windows, as sign-off draws them.
