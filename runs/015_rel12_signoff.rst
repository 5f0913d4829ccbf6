.. ===========================================================================
.. 015_rel12_signoff.rst : sign-off of the release 1.2 layout
.. ===========================================================================

=================================
Run 015: Sign-off of Release 1.2
=================================

The release 1.2 layout (trial 11 of run 014) was built at commit d258ab6
by ``make rel12-views THREADS=8`` (final.def md5 155cf891...; the same
DEF came out at four and at eight threads), and signed off with ``signoff
run signoff/oxblood_fb_rel12.toml -j 10 --record`` in 53 minutes. The
project's checks ran with ``make rel12-layout-checks`` (layout check,
scan flush, four-state reset run, equivalence of the final netlist, view
check, hold causes of every stage) and the clock report at SS and FF, all
passing. ``make rel12-breakdown`` classed power and area as in run 013.

1 Verdict
=========

SIGNOFF FAIL: 29 checks passed, among them lock, rebuilt (6 of 6, the
committed 1.2 views), frozen (ports, pins, pin order and outline of the
1.1 layout: 4 of 4), slack (48 of 48), electrical, routing, drc, lvs,
crossings, equiv, rtl, power and ir; antenna, levels, faults and record
(figures written) not applicable. The goals check failed on the two aims
that it holds:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
         power_mw      101.7 (at most 99.61)
         cell_area_um2 26121 (at most 26072)
   SIGNOFF FAIL oxblood_fb_rel12 (not signed off): 29 passed; failed: goals

The rows of signoff/pending for these two were written while the run
went on and were not read by it; with them the verdict is OPEN, and the
release bars, under which nothing may be open, cannot pass while the
aims are missed. The excerpt of the log is 015_signoff.txt.

2 Release 1.1 against release 1.2
=================================

The tables give the figures of the 1.1 layout (run 012) and the 1.2
layout (this run), from sign-off's report, the clock reports and the
breakdown. Power is at SS on the workload, in mW.

===============================  =======  =======
Power group                      1.1      1.2
===============================  =======  =======
registers                        14.020   13.955
clock tree buffers and gates     9.839    9.917
logic and remap logic            3.635    3.472
repair buffers                   3.222    2.638
hold buffers                     0.292    0.040
register output inverters        0.223    0.185
enable multiplexers              0.055    0.035
port buffers                     0.062    0.062
standard cells                   31.349   30.304
SRAMs (Liberty, power.macro_mw)  71.392   71.394
power_mw                         102.741  101.697
===============================  =======  =======

Area and count by class, in um2:

============================  ================  ================
Class                         1.1               1.2
============================  ================  ================
registers                     35,217 / 12,875   35,217 / 12,892
register output inverters     19,162 / 870      18,958 / 853
enable multiplexers           11,868 / 1,415    11,709 / 1,413
clock gates                   1,309 / 396       1,309 / 396
clock tree buffers and muxes  1,269 / 259       1,392 / 274
logic and remap logic         78,318 / 8,984    77,582 / 8,923
hold buffers                  15,956 / 1,292    2,851 / 222
repair buffers                14,959 / 1,263    14,197 / 1,054
port buffers and tie cells    996 / 92          1,002 / 94
placed cells                  179,054 / 27,445  164,217 / 26,121
============================  ================  ================

Hold buffers by cause, all stages together (make hold-causes; 1.1 as in
run 013, section 4):

==================================  ======  =====
Cause                               1.1     1.2
==================================  ======  =====
scan-in pins of chain links         10,076  81
input ports (min delay 0)           2,242   1,308
shift data into other leaves        577     732
crossings among the core clocks     1,275   469
SRAM inputs                         154     197
other paths in one clock            32      64
settled by the timer, no one cause  1,600   0
total                               15,956  2,851
==================================  ======  =====

Timing, clocks and routing:

================================  ================  ================
Figure                            1.1               1.2
================================  ================  ================
setup func SS / TT / FF (ps)      +70.4 / +192.1 /  +24.8 / +150.1 /
                                  +237.4            +214.1
hold func SS / TT / FF (ps)       +33.8 / +21.6 /   +25.2 / +15.2 /
                                  +11.2             +7.3
setup shift SS (ps)               +4,411.0          +4,452.9
clk_core / clk_buf / clk_port     347.0 / 369.3 /   347.6 / 354.1 /
insertion at SS (ps)              361.1             372.7
worst skew at SS / FF (ps)        30.9 / 24.7       40.1 / 30.8
worst crossing pair SS / FF (ps)  35.2 / 24.5       51.6 / 34.7
global routing overflow (edges)   35 (ECO; 1.0: 5)  3
wire length (um)                  1,691,262         1,577,880
vias                              1,904,777         1,805,658
static IR drop at SS              1.60% (10.1 mV)   1.61% (10.1 mV)
================================  ================  ================

3 Aims
======

The aims of release 1.2 and the best figures after the trials of run 014
are given below.

=================================  ================  ==========  ======
Aim                                Aim               1.2         Result
=================================  ================  ==========  ======
standard-cell power, SS, workload  at most 28.21 mW  30.30 mW    missed
cell area                          at most 26,072    26,121 um2  missed
hold buffers added by the flow     at most 6,193     2,851       met
global routing overflow            none              3 edges     missed
clk_core insertion at SS           at most 340 ps    347.6 ps    missed
=================================  ================  ==========  ======

Standard-cell power fell 3.3%: hold and repair buffers and logic gave
1.1 mW, while the clock tree took 0.08 mW more. What limits it is the
registers' clock pins (14.0 mW) and the tree that drives them (9.9 mW):
on the workload 25,625 registers run without a gate and change on 1.6%
of their clock edges, so clock gating could save up to 12.5 mW, but
synthesis already gates every timed enable of 8 bits or more, and the
rest needs enables or earlier enables in the RTL. Cell area fell 4.8%,
49 um2 short of the aim, with registers, their inverters and enable
multiplexers (15,158 um2, 58%) fixed by the RTL and synthesis.

4 Releases 1.0 and 1.1
======================

In a clean clone of commit 0c948a3, ``make gds eco-gds THREADS=8`` built
the 1.0 and 1.1 layouts from an empty folder; their final.def files equal
those of runs 010 to 012 (md5 b08af692... and e800ba4e...), so the flow
changes of release 1.2 leave both releases as they were. They were not
signed off again in this run.

5 Not checked
=============

The release run with the release bars was not made. Power, IR drop and
SRAM timing rest on the SRAMs' typical-only views. DRC ran on 183 of 912
windows, LVS traced metal only, and 7 of 108,267 rtl compare points rest
on random cycles (9 in 1.1).
