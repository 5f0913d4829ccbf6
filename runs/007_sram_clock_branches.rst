.. ===========================================================================
.. 007_sram_clock_branches.rst : SRAM clock branches and routing overflow
.. ===========================================================================

========================================================
Run 007: SRAM Clock Branches and Global Routing Overflow
========================================================

1 What was run
==============

Run 006 missed one clock figure. Its SRAM clock pins hung on taps of the
register tree, and they arrived up to 50 ps after their registers, so
clk_buf skew with the SRAMs was 89.8 ps at SS against 80, and the worst
crossing pair (a clk_port register to link memory 2's clock pin) stood at
exactly 80.0 ps. Moving a tap between tree nodes loaded a node that
registers hang on too, so two correction schemes did not converge.

This run took the frozen RTL of commit 7d38d13 through the flow of commit
b0ca25f, from the clock tree stage on, on the placement of run 006. The
shift stage was still that of run 006, and global routing ended with an
incremental route. ``make final`` and ``make -j2 clock-report`` ran on the
result. No sign-off run was made on this layout.

2 Design of the SRAM clock distribution
=======================================

The SRAM clock pins leave the clock nets before the tree is built, as
before. Once the register tree stands, each divided clock's SRAM pins
are joined to a branch of their own: a root buffer beside the divider
gate, driven by the gate's output net, and a tree that the tree builder
builds for that branch alone (four SRAMs of clk_port, sixteen pins of
clk_buf). The branch is then delayed at its root by buffer stages of the
tree's own flavour (BUFx4, SLVT), which move only the SRAM pins. The
target is a quarter into the window of the registers' late arrivals from
its early end, which gives the SRAM inputs some hold slack.

The tree stage sets the stages on estimated wires. Estimated and
extracted arrivals differ (registers by about 30 ps, branches by a
different amount), so the routed repair stage measures the branches again
on the extracted SPEF, adds or removes stages and routes the changed nets
incrementally. Each stage's report (branches_cts.rpt, branches_eco.rpt)
lists every SRAM pin against the window.

=========  ===========================  =============  ==============  ======
Branch     Stage                        Registers      SRAM mean       Stages
                                        (ps, SS late)  (offset, ps)
=========  ===========================  =============  ==============  ======
clk_port   tree, before trim            355.7 - 377.5  308.5 (-52.6)   0
clk_port   tree, after trim             353.6 - 375.4  350.7 (-8.4)    2
clk_port   routed, extracted            323.8 - 358.6  315.2 (-17.3)   2
clk_port   routed, after one stage      323.8 - 358.6  337.2 (+4.7)    3
clk_buf    tree, before trim            355.4 - 379.1  353.1 (-8.2)    0
clk_buf    tree, after trim             353.3 - 377.1  373.3 (+14.0)   1
clk_buf    routed, extracted            326.0 - 359.7  342.5 (+8.1)    1
=========  ===========================  =============  ==============  ======

A stage adds about 22 ps on estimated wires and 28 ps on extracted ones,
so a branch lands within half a stage of its target. The sixteen clk_buf
pins spread over 10 ps and the four clk_port pins over 3 ps.

3 Clock report
==============

``make clock-report`` on the routed SPEF, in ps (run 006 in brackets):

====================  ===============  ===============  =====
Figure                SS               FF               Limit
====================  ===============  ===============  =====
clk_core insertion    345.5 (343.4)    225.4 (227.2)    350
clk_buf insertion     359.7 (409.8)    230.1 (267.9)    420
clk_port insertion    358.7 (372.5)    230.5 (242.3)    420
clk_core skew         27.7 (22.9)      16.8 (19.3)      80
clk_buf skew          33.7 (89.8)      18.7 (60.0)      80
clk_port skew         34.8 (54.5)      19.8 (33.6)      80
Worst crossing pair   30.0 (80.0)      18.7 (50.0)      80
====================  ===============  ===============  =====

Every SRAM pin now lies inside its registers' window at both corners, so
the skews with and without the SRAMs are equal. The report's new table of
macro clock pins gives offsets from the window's middle of -7.0 to +2.9
ps late at SS. clk_core insertion is 4.5 ps under its limit; the branches
do not load it.

The routed repair stage gave setup +53.0 ps (clk_core) and hold +8.5 ps
(clk_port at FF) on the routed SPEF. With the scan enable and mux select
case analysis lifted, no net broke a slew or capacitance limit
(eco_limits_held.rpt is empty).

4 Global routing overflow
=========================

In run 006, 157 overflowed gcell edges (166 tracks, 118 of them on M6)
went into detailed routing. The congestion map (scripts/congestion_map.py)
places them in columns one to three gcells wide along the SRAM pin edges
of banks 3 to 10, from the banks' south corners at y 66 to 75 um up to
about y 120 um, and in the bank 4 to 5 channel. Of the 1,717 net
crossings at overflowed edges, 911 are SRAM read data nets, which run
from the banks to the read multiplexer at the south end of that channel.
The banks block M1 to M4, so the read buses cross them on M6, and every
overflowed edge still had free tracks: the overflow was against the
capacity left after the router's 25% reserve.

Three changes were tried, each judged at global routing on the same
placement:

===========================================  ==========  ===========  ==============
Change                                       First       After        Detailed
                                             route       repair       routing
===========================================  ==========  ===========  ==============
Run 006 (25% reserve on M2 to M7)            166         122 to 166   0 violations
10% reserve on M5 to M7, none has cell pins  0 to 1      3            0 violations
The same with a full route after repair      \-          1            not run
Macro halo 3 um instead of 2                 5           8, then 2    not run
===========================================  ==========  ===========  ==============

The reduced reserve on M5 to M7 stays. The wider halo made the overflow
worse and was dropped. The full route after repair stays, since it
leaves the fewest edges. One to three edges, each one track over, remain
where the read buses leave the banks: in this run at bank 4's pin edge
and in the bank 4 to 5 channel by the banks' south corners, and in the
full-route trial at bank 3's pin edge. The rule of no overflow before
detailed routing is still not met on this placement. The maps before and
after are 006_congestion.png and 007_congestion.png.

5 Hold buffers
==============

flow/hold_causes.tcl classes each hold buffer of a stage by its endpoint,
on the run 006 databases:

=================  ===============================  ======  =====
Stage              Class                            Count   Share
=================  ===============================  ======  =====
tree (7,670)       scan-in pins, timed in func       5,206   68%
tree               input ports (min delay 0)         1,511   20%
tree               SRAM inputs (50 ps hold)            632    8%
tree               crossings among the core clocks     311    4%
shift (5,583)      APB registers into core flops     2,728   49%
shift              scan links (15 ps margin)         2,150   39%
shift              input ports                         649   12%
=================  ===============================  ======  =====

Two parts come from skew the flow built in. The late SRAM taps caused
most of the 632 SRAM input buffers; with the branches at a quarter into
the window the tree stage added 7,747 in this run. In shift, the scan
clock reached the APB registers through the APB mux and its short tree
about 406 ps before the core registers, whose mux it reaches by a long
buffered wire; the shift stage now delays the APB mux's scan clock input
by a chain of its own (run 008). The scan-in buffers of the tree stage are
not skew: the scan flops' SI hold arc is timed in functional mode too.

6 Not checked
=============

No sign-off run, scan flush, layout check or equivalence was made on this
layout; its RTL was changed for findings P8 and P13 before the next run.
