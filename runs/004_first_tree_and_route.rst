.. ===========================================================================
.. 004_first_tree_and_route.rst : first clock tree and global route
.. ===========================================================================

==========================================
Run 004: First Clock Tree and Global Route
==========================================

1 What was run
==============

The netlist of commit 62e566b (synthesis with inferred clock gates,
139,975 cells, 1,242 gates) was placed with the chains stitched, and the
new clock tree, global routing and detailed routing stages were run on it
by hand, on eight threads. This was a trial of the stage scripts: the
four-state fix of the reset controller came after it, so none of its
databases is kept.

2 Results
=========

Placement took 165,491 instances (11,026 taps) with setup met on every
clock (clk_core +19.1 ps). The stages after it gave the figures below,
all at SS with estimated parasitics.

==============================  ============================  =========================
Step                            Result                        Note
==============================  ============================  =========================
Clock tree, LVT, clusters 24    clk_core 390 to 421 ps        12 levels
Clock tree, SLVT, clusters 32   clk_core 311 to 342 ps        12 levels, skew 31 ps
Macro clock pins on leaves      up to 728 ps at a bank        14,723 hold buffers
Macro clock pins, one a leaf    up to 496 ps on clk_buf       6,410 hold buffers
Setup after tree repair         +47.0 ps                      hold +5.1 ps
Global route                    202 overflowed gcell edges    M6 146, M4 40
Setup after global route        +39.7 ps                      3,525 more hold buffers
Detailed route                  stopped at once               DRT-0073 on 4,141 pins
==============================  ============================  =========================

The clock report (flow/clock_report.tcl, estimated parasitics) read on
the second tree: clk_core insertion 359 ps at SS against 350, clk_buf
skew 167 ps with the macros, and 151 ps between clk_port and clk_buf
register pairs, both against 80.

3 Diagnosis
===========

The placer had put the clock root mux and the three branch gates near
the east edge at (342, 72) um, beside the clk_scan pin, so the tree
started 160 um from the clk_core pin and ran to the far corner from
there. That alone puts clk_core over its insertion limit.

Joining each macro clock pin to the nearest leaf buffer after the build
left the link memories and two banks 60 to 145 um of wire from a leaf,
because the registers of clk_buf lie in the south band, away from the
north band's link memories.

The detailed router found no access point on any macro pin: the macros
had been placed with place_macro -exact, which keeps the requested
position off the routing tracks.

4 Fixes for the next run
========================

- The root mux and the branch gates are placed in the free row nearest
  the die centre before global placement, and stay fixed.
- Each macro clock pin gets its own SLVT buffer beside it, tapping the
  tree node whose arrival plus the tap's delay is nearest the mean
  arrival of that clock's registers.
- Macros are placed without -exact, so place_macro puts their pins on
  tracks.
- The scan chains leave out only the reset synchronizers, the phase
  counter and the asynchronously cleared registers, as the plan states.
