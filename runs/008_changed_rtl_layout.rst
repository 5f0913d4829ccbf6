.. ===========================================================================
.. 008_changed_rtl_layout.rst : layout of the changed RTL, slack and electrical
.. ===========================================================================

======================================================
Run 008: Layout of the Changed RTL, Slack and Electrical
======================================================

1 What was run
==============

The RTL of commit dbfa2d8 (the late pairing drop and the settled read
caught by a core reset) went through the flow of commit 57f9a9b: the SRAM
clock branches of run 007, the APB tree balanced to the core tree in
shift, and a full global route after repair. ``make gds`` ran on eight
threads. On the result ran ``make -j2 clock-report``, ``make
check-layout``, ``make scan-flush``, ``make equiv``, ``make views`` with
``make check-views``, and ``signoff run signoff/oxblood_fb.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 4``. No full
sign-off was run on this layout.

2 Layout
========

Synthesis gave 146,210 cells (142,667 before the RTL change). The tree
stage added 7,395 hold buffers and the shift stage 3,043 (5,583 in run
006): the APB scan-clock chain took 11 stages and brought the APB
registers' mean arrival in shift from 362 to 610 ps at SS, against the
core registers' 594 to 641. Global routing left 6 overflowed edges after
the first route, 6 after repair and 4 after the full route, each one
track over, all in the bank 4 to 5 channel at the banks' south foot;
detailed routing ended with no violation. The routed repair stage added
one trim stage to the clk_port SRAM branch (from -19.0 to +2.6 ps of its
target) and none to clk_buf (0.0 ps). Functional slack on the routed
SPEF: setup +72.9 ps at SS, hold +10.8 ps at FF.

3 Project checks
================

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
clock report, SS         PASS    insertion 344.1 / 362.2 / 357.7 ps; skew 21.5 / 36.3 / 26.8 ps;
                                 worst crossing pair 33.8 ps
clock report, FF         PASS    insertion 225.0 / 234.6 / 233.8 ps; skew 16.4 / 26.6 / 21.0 ps;
                                 worst crossing pair 23.3 ps
layout check (routed)    PASS    no cell or M1 to M4 shape in the keep-out, nothing above M7
scan flush               PASS    eight chains of 4,398 flops, no error
equivalence              PASS    20 steps, each exit 0, about 2.5 minutes
view check               PASS    3,600 arcs a corner within 1.83 ps of flat timing; LEF against DEF
=======================  ======  ==============================================================

Insertion and skew are given for clk_core, clk_buf and clk_port, with the
SRAM pins included. Every SRAM clock pin lies inside its registers'
window at both corners.

4 Sign-off checks run
=====================

Sign-off failed two checks on this layout:

* slack: shift hold at TT (-4.4 ps, 4 endpoints) and FF (-12.3 ps, 51
  endpoints), from apb_pwdata into the APB registers. Balancing the APB
  tree to the core tree in shift clocks those registers about 250 ps
  later than before, and the shift stage repairs hold on estimated wires
  only. Fixed in commit 2f6a1a0 by a shift hold repair on the routed
  wires (a trial on this layout added 1,373 buffers and gave +8.5 ps at
  FF).
* electrical: apb_penable, apb_psel and apb_pwdata[30] met logic with no
  buffer between, because the tree stage's setup repair removed their
  port buffers. Fixed in the same commit: port buffers are kept from
  repair, and the fill stage fails on any port that meets logic.

The slew misses of run 006 on the APB clock mux select are gone: no pin
is over a limit with the case analysis lifted, and sign-off asked for the
pending row to be removed.

5 Not checked
=============

No full sign-off, and no bench, coverage or mutant run on this layout's
netlists.
