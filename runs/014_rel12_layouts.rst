.. ===========================================================================
.. 014_rel12_layouts.rst : layout trials of release 1.2
.. ===========================================================================

=====================================
Run 014: Layout Trials of Release 1.2
=====================================

Release 1.2 lays out the 1.1 sources again (``make rel12-gds``, build
folder build/oxblood_fb_rel12). Each trial below changed the flow for a
cause seen in the reports of the one before, and ran to GDS unless the
table says otherwise; hold buffers count what every stage inserted, area
is cell area as sign-off counts it, and insertion is clk_core's latest
arrival at SS from the clock report on the routed layout. A whole layout
took 4.5 to 6 minutes on eight threads. The last row is the layout that
was signed off (run 015), built at commit d258ab6.

=====  ========================================  ========  ==========  =========  ========  =========
Trial  Change                                    Hold      Area um2    Insertion  Overflow  Setup SS
                                                 buffers               ps         edges     flow ps
=====  ========================================  ========  ==========  =========  ========  =========
1      chains by clock leaf after the tree,      6,562      \-          \-         \-        \-
       power recovery; 1.0 margins               (to
                                                 groute)
2      delay cells for hold, margin 0            4,340      \-          \-         \-        \-
                                                 (to
                                                 groute)
3      no hold repair at global routing          3,387      26,453      348.7      6         +25.0
4      router rounds 100, reserve 20% on M2-M4,  \-         \-          \-         3 to 0    \-
       5% on M6, placement at 85/80/75% of
       route capacity (global routing only)
5      placement at 75%, routed area recovery    4,265      26,373      356.7      0         +24.9
6      margins just under 0, recovery at         5,675      26,371      \-         0         +24.4
       global routing
7      inferred clock gates in SLVT through      \-         \-          367.4      \-        \-
       the tree
8      placement at 85% (1.2's own pins)         3,320      26,239      349.5      2         +2.2
9      1.1 pins, placement at 85%                \-         \-          359.4      1         +8.6
10     1.1 pins, 1.0 placement                   \-         \-          354.2      1         +39.6
11     1.1 pins, 1.0 placement, root gates on    2,851      26,121      347.6      3         +15.4
       the clock mux
=====  ========================================  ========  ==========  =========  ========  =========

Trial 3 was also run through sign-off's power check (at SS on the
workload): 102.52 mW against 1.1's 102.74, standard cells 31.13 mW.
Hold buffers fell from 0.29 to 0.04 mW and repair buffers from 3.22 to
2.92 mW, while the clock tree rose from 9.04 to 9.61 mW with 177 more
tree buffers.

1 Scan chains and hold
======================

After the tree, each chain keeps its flops, its scan-in net and its last
flop, and is stitched again leaf by leaf: leaves are taken nearest first,
a leaf under another branch of the tree counting 20 um further off for
each level, and the flops of a leaf nearest first. In trial 11 this cut
the chains' leaf changes from 17,137 to 2,549, and their length from
77,096 to 75,463 um.

================  ======  ========  ==========
Chain report      Flops   Leaves    Length um
                          changed
================  ======  ========  ==========
stitched by       35,199   17,137    77,096
location
by clock leaf     35,199    2,549    75,463
================  ======  ========  ==========

In trial 1 (margins of 1.0) the tree stage's scan classes fell from
4,894 to 788 buffers; the input ports (1,718) and the crossings among the
core clocks then led. Trial 2 took the kit's delay cells for hold (about
twice a small buffer's delay for its area) and margin 0 ahead of routing;
the global routing stage then added 2,320 buffers, 2,108 of them at
crossings among the core clocks that had met hold by 16 to 26 ps on
placement wires. From trial 3 on, hold is repaired after routing instead,
on extracted wires, where the routed repair of trial 11 added 200.
Margins just under 0 (trial 6), meant to stop the repair from padding
ends that met, gave more buffers, not fewer.

2 Overflow
==========

Every overflowed edge lay at the pin edges of banks 4 and 5, which face
each other across the read channel, at the banks' south corners: one
track over on M2, M3 or M4, with free tracks. More router rounds did not
clear them (trial 4). A reserve of 20% on M2 to M4 and 5% on M6 took 6
edges to 3, and placement aimed at 85%, 80% and 75% of the routes'
capacity took them to 2, 1 and 0, but each such placement left the clock
tree deeper, and clk_core's insertion over its 350 ps limit with the 1.1
pins (trials 5 and 9). Capacity given back in the halo beside each pin
edge (a region adjustment) cut the gcells at the region's borders instead
and gave 749 edges; it was withdrawn at once. The release layout keeps
the 1.0 placement and leaves 3 edges.

3 Clock insertion
=================

Trials on the placement of trial 4, judged on placement wires, tried the
tree's leaf clusters (16, 20, 24, 32 and 48 sinks gave 395, 380, 375, 374
and 397 ps), BUFx24 in the tree (374), a skew limit of 60 ps (no change),
a 30 um cluster diameter (373 and 365 ps routed) and a wider rule on every
tree level (353 ps routed, trial 10's placement). The latest clk_core
registers sat behind inferred gates that the tree builder had sized into
RVT (47 ps at SS); keeping the gates in SLVT (trial 7) moved the latest
path and gave 367 ps. The clock paths of trial 10 showed a buffer that the
tree builder had put between the clock mux and the core root gate, 25 ps
that delayed the whole core branch to the divided ones. Trial 11 hangs
every root gate on the mux, as in release 1.0, and gives 347.6 ps; the
aim of 340 ps is not met.

4 Synthesis trials
==================

Two synthesis settings were judged on synthesis alone, since neither
could gate many more registers. Clock gates on enables of two bits and
more gave 1,832 gates for 9,826 bits (1,306 for 9,592 with 8 bits).
Synthesis for power (its power goal, without an activity file) gave 696
gates for 9,811 bits, with 5,930 late enables gated no better, and missed
800 ps by 9 ps in its estimate. Neither was taken.

5 Not checked
=============

Trials 1, 2, 4, 6, 7, 9 and 10 were not run through sign-off. The clock
trials judged on placement wires read 25 to 30 ps later than the routed
clock report.
