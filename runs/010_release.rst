.. ===========================================================================
.. 010_release.rst : release 1.0, sign-off with the release bars
.. ===========================================================================

=====================================================
Run 010: Release 1.0, Sign-Off with the Release Bars
=====================================================

1 What was run
==============

Release 1.0 is commit b6049d8. A fresh clone of that commit, placed
beside the locked files so that the lock check compares them, was built
from an empty build folder with one command::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

which ran every layout stage from synthesis to the GDS, built the
hand-off views (``make views``) and then ran ``signoff run
signoff/oxblood_fb.toml -j 6 --release``: the full sign-off of both
modes at SS, TT and FF with the release bars, under which nothing may be
open and the record check compares the run's figures with
runs/signoff.csv (written by run 009). The layout stages and the views
took about 14 minutes and sign-off 141 (155 minutes in all).

The clone's final.def is byte for byte the one of run 009's clean clone
(commit 31d331b's flow, which later commits did not change), so the
layout figures of run 009 (section 2 of its record) hold for this
release, and the project's own checks ran again in this clone (section
3).

2 Verdict
=========

SIGNOFF PASS, release bars on, with 30 checks passed: lock (the
project's copies of the locked files equal them), rebuilt (4 of 4
committed views equal the rebuilt ones) and record (18 of 18 figures
within 2% of runs/signoff.csv) passed besides the 27 that also passed in
run 009. Not applicable: frozen (the configuration freezes nothing),
antenna (the kit has no antenna rules), levels (no hardened block) and
faults (no [[fault]] is listed). The excerpt is in 010_signoff.txt.

Every figure of the report equals run 009's, apart from the bench's
simulation time (26.7 s against 23.5 s). The main figures, in ps unless
stated:

=================================  ==========  ==========  ==========
Figure                             SS          TT          FF
=================================  ==========  ==========  ==========
Setup slack, func                  +94.0       +191.2      +238.7
Hold slack, func                   +33.8       +21.7       +11.2
Setup slack, shift                 +4454.9     +4870.8     +5094.6
Hold slack, shift                  +33.8       +21.7       +11.2
=================================  ==========  ==========  ==========

Static IR drop at SS 10.1 mV (1.60% of VDD) from 385 feed points a net,
power 102.6 mW; routing with no marker, open or short; DRC with no
violation in 183 of the die's 912 windows (93,492 markers in 15 rules
that stock blocks break, not judged); coverage 99.8% of lines and 99.7%
of branches; mutants 28 of 30 (all) and 18 of 20 (control); 146,190
synthesized cells in sign-off's count, die 87,475 um2.

3 Project checks in the clone
=============================

After sign-off, one ``make -j 3 -k clock-report check-layout scan-flush
check-views equiv xcheck THREADS=8`` in the same clone ran the project's
own checks on the release layout in 2.5 minutes, and each passed:

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
clock report, SS         PASS    insertion 349.2 / 367.6 / 356.7 ps; skew 29.6 / 30.7 / 29.5 ps;
                                 worst crossing pair 34.1 ps
clock report, FF         PASS    insertion 224.3 / 232.5 / 235.3 ps; skew at most 23.1 ps;
                                 worst crossing pair 22.5 ps
layout check (routed)    PASS    keep-out clear on M1 to M4, nothing above M7; its 21 seeded
                                 faults each fail and the clean case passes
scan flush               PASS    eight chains (4,397 and 7 x 4,398 flops), 0 errors
view check               PASS    3,600 arcs a corner, worst 1.15 ps (SS) and 0.55 ps (FF)
equivalence              PASS    20 steps, each exit 0
four-state reset run     PASS    no control output unknown after reset
=======================  ======  ==============================================================

The figures equal those of run 009 section 3. The crossing path reports
of that clock report (every crossing path among clk_core, clk_buf and
clk_port with its slack and both arrivals, at SS and FF) are the
deliverable report; a commit after release 1.0 has ``make views`` copy
them into the hand-off views, and 010_crossings.txt holds the
worst path of each check and clock pair.

4 Not checked or open
=====================

The release is signed off; what the sign-off does not cover or leaves as
an estimate is the same as for run 009:

* Global routing leaves 5 overflowed gcell edges, one track each, before
  detailed routing (the rule is none); detailed routing ends with no
  violation. Three different attempts are in run 007.
* clk_core insertion at SS is 349.2 ps, 0.8 ps under its 350 ps limit
  (clock report of the release layout, run 009 section 3).
* Four mutants survive (0, 10, 101, 108), with no difference found at
  the ports that the datasheet defines; none is proved equal.
* The SRAMs have typical-only timing views and no power view, so paths
  through them, their power and the IR figure are estimates.
* DRC ran on 183 of the die's 912 windows, as sign-off draws them; LVS
  traced metal to the cells' pins, with no device extraction (the kit
  has no LVS deck) and the SRAMs as black boxes.
* The equivalence and rtl checks compare with scan_en and scan_mode at 0;
  6 of 108,219 compare points of the rtl check rest on 20,000 random
  cycles, not a proof.
