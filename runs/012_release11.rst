.. ===========================================================================
.. 012_release11.rst : release 1.1, both configurations with the release bars
.. ===========================================================================

==========================================================================
Run 012: Release 1.1, Both Configurations Signed Off with the Release Bars
==========================================================================

1 What was run
==============

Release 1.1 is commit 7a3317e. A fresh clone of that commit, placed
beside the locked files so that the lock check compares them, with an
empty build folder, ran one command::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

which, one step after the other, built every 1.0 layout stage from
synthesis to the GDS and its hand-off views and clock reports, signed
off the 1.0 configuration (``signoff run signoff/oxblood_fb.toml -j 10
--release``), built the 1.1 ECO from the patch to the GDS and its views
and clock reports, signed off the ECO configuration (``signoff run
signoff/oxblood_fb_eco1.toml -j 10 --release``), and then ran the
project's own checks on the 1.0 layout and on the 1.1 layout. It ended
with exit status 0 after 166 minutes (18:34 to 21:21 UTC):

================================================  ==========  ==========
Step                                              Minutes     Result
================================================  ==========  ==========
1.0 layout stages to GDS, views, clock reports    8.5         pass
Sign-off of 1.0, release bars                     78          SIGNOFF PASS
1.1 ECO: patch, synthesis, plan, stages, views    10          pass
Sign-off of the ECO configuration, release bars   65          SIGNOFF PASS
Project checks on both layouts                    5           pass
================================================  ==========  ==========

The machine's memory use peaked at 36.0 GB of 47 GB (one sample a
minute), during the ECO configuration's sign-off. The excerpt of both
verdicts, the project checks' result lines and the clock reports' figures
are in 012_signoff.txt.

Both final.def files of the clone equal those of the work tree byte for
byte (1.0: md5 b08af692e94c0c8349a63c419ccca0eb, as in runs 010 and 011;
1.1: md5 e800ba4e20baf95efc7f6249d6f45690), so 1.0 still rebuilds
identically from unchanged sources, and the figures of run 011 hold for
the 1.1 layout.

2 Verdicts
==========

Release 1.0 configuration: SIGNOFF PASS with the release bars, 30 checks
passed, lock (2 of 2), rebuilt (4 of 4 committed views equal the rebuilt
ones) and record (18 of 18 figures within 2% of runs/signoff.csv) among
them; not applicable: frozen, antenna, levels, faults. Every figure
equals run 010's.

Release 1.1 ECO configuration: SIGNOFF PASS with the release bars, 32
checks passed, lock, rebuilt (6 of 6 committed 1.1 views), frozen (7 of
7: ports, pins, pin order, outline, placement and clock tree of 1.0 kept,
except the ECO's own cells and registers), goals (6 of 6), faults (2 of
2: each 1.0 defect planted back makes its bench run fail) and record
(18 of 18) among them; not applicable: antenna, levels. Every figure
equals run 011's.

The main figures, in ps unless stated (report.json of each run):

=================================  =====================  =====================
Figure                             Release 1.1 (ECO)      Release 1.0
=================================  =====================  =====================
Setup slack, func, SS / TT / FF    +70.4 / +192.1 /       +94.0 / +191.2 /
                                   +237.4                 +238.7
Hold slack, func, SS / TT / FF     +33.8 / +21.6 / +11.2  +33.8 / +21.7 / +11.2
Setup slack, shift, SS             +4411.0                +4454.9
Static IR drop at SS               10.1 mV (1.60%)        10.1 mV (1.60%)
Power                              102.7 mW               102.6 mW
Coverage, lines / branches         99.8% / 99.7%          99.8% / 99.7%
Mutants, all / control             28 of 30 / 18 of 20    28 of 30 / 18 of 20
Synthesized cells                  145,523                146,190
Placed cells (taps, macros apart)  179,054                178,275
Wire length                        1,691,262 um           1,616,958 um
DRC violations (judged windows)    0                      0
ECO size                           1,949 cells added,     \-
                                   1,188 removed, 0
                                   resized, 0 moved,
                                   6,653 nets rerouted
=================================  =====================  =====================

3 Project checks
================

The clock reports ran with the views of each layout, before its
sign-off, and the other checks after both sign-offs (``make
layout-checks`` and ``make eco-layout-checks`` of commit 7a3317e). Each
passed:

=======================  ==========================================  ==========================================
Check                    Release 1.1 (ECO)                           Release 1.0
=======================  ==========================================  ==========================================
Clock report, SS         insertion 347.0 / 369.3 / 361.1 ps (limits  insertion 349.2 / 367.6 / 356.7 ps; skew
                         350 / 420 / 420); skew at most 30.9 ps;     at most 30.7 ps; worst crossing pair
                         worst crossing pair 35.2 ps                 34.1 ps
Clock report, FF         insertion 221.9 / 233.3 / 237.0 ps; skew    insertion 224.3 / 232.5 / 235.3 ps; skew
                         at most 24.7 ps; worst pair 24.5 ps         at most 23.1 ps; worst pair 22.5 ps
Layout check (routed)    keep-out clear on M1 to M4, nothing above   same; SLVT 2.2% of cells, utilization
                         M7; SLVT 2.2% of cells, utilization 56.2%;  56.1%
                         its 21 seeded faults each fail
Scan flush               8 chains, 35,199 flops (4,356 to 4,420 a    8 chains, 35,183 flops, 0 errors
                         chain), 0 errors
Four-state reset run     no control output unknown after reset       same
Equivalence, final       placed netlist equals the patched RTL in    placed netlist equals the RTL in 20 steps
netlist                  20 steps
View check               3,600 arcs a corner, worst 1.14 ps (SS)     3,600 arcs a corner, worst 1.15 ps (SS)
                         and 0.54 ps (FF); LEF against DEF clean     and 0.55 ps (FF)
=======================  ==========================================  ==========================================

Clock report figures are macros included; the insertion triples are
clk_core, clk_buf and clk_port.

The checks added after the release commit (``make check-eco-plan`` in CI
and ``make eco-leaf-fault``, which ``make eco-layout-checks`` now runs)
are not part of this run; they change no stage input and were run on the
work tree's build (README, status).

4 What the release does not cover
=================================

As for release 1.0 (run 010, section 4), with the 1.1 figures of run 011:

* Global routing leaves overflowed gcell edges before detailed routing,
  one track each (1.0: 5; the ECO's incremental route: 35); the rule is
  none. Detailed routing ends with no violation in both.
* Four mutants survive in both releases (0, 10, 101, 108), with no
  difference found at the ports that the datasheet defines; none is
  proved equal.
* The SRAMs have typical-only timing views and no power view, so paths
  through them, their power and the IR figure are estimates.
* DRC ran on 183 of the die's 912 windows, as sign-off draws them; LVS
  traced metal to the cells' pins, with no device extraction (the kit
  has no LVS deck) and the SRAMs as black boxes.
* The equivalence and rtl checks compare with scan_en and scan_mode at
  0; 9 of 108,267 compare points of the 1.1 rtl check (6 of 108,219 of
  1.0) rest on 20,000 random cycles, not a proof.
* Sign-off counts 1,188 cells removed by the ECO. The 1.0 and 1.1
  final.def files, compared by instance name and master with fill and
  decap cells set aside, differ by exactly the plan's 1,170 removed and
  1,949 added cells; the report does not name the other 18.
