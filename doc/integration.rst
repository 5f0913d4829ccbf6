.. ===========================================================================
.. integration.rst : OXBLOOD-FB integration notes for the chip
.. ===========================================================================

==============================
OXBLOOD-FB Integration Notes
==============================

1 Design
========

OXBLOOD-FB is delivered to the chip as one hard block, oxblood_fb, built
in ASAP7 at 1.25 GHz with 20 SRAM macros. It takes its supplies on M7
and leaves M8 and M9 to the chip. The chip provides two functional clocks
(clk_core and clk_apb), the scan clock, two asynchronous resets and the
phase_sync pulse that aligns the block's divided clocks with the MAC
ring. The ports, their formats and the registers are given in the
OXBLOOD-FB Interface Datasheet. The clocks, the floorplan and the power
grid are derived in the OXBLOOD-FB Design Plan.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is sized from the synthesized cell area at 52% starting
utilization and a width of 1.6 times the height (Design Plan, section 5),
so it changes with every synthesis and is not frozen yet. The figures
below come from the floorplan log of run 006 (commit 6510856). Run 001
had given 375.8 by 234.9 um, and run 005 372.4 by 232.7 um.

==============================  ===================================
Item                            Value
==============================  ===================================
Die                             374.112 x 233.820 um
Core                            371.952 x 231.660 um, 1.080 um in
Rows                            858 rows of 0.270 um
Standard cells (scan size)      23,880.6 um2
Macros                          20,950.2 um2
Starting utilization            52%
Top routing layer               M7 (signals and supplies)
==============================  ===================================

2.2 Pin edges
-------------

Every signal pin lies on the north, south or east edge, as listed below.
The west edge carries no pin. Exact pin positions are in the layout's
DEF and will be in the LEF abstract.

=====  ====  ========  ==========================================================================
Edge   Pins  Layers    Ports
=====  ====  ========  ==========================================================================
North  110   M5        clk_core (at x = 187.07 um), fwd_*, time_ns, phase_sync, rst_core_n
South  688   M5        mac_rx_* and mac_tx_* of all eight ports
East   111   M4, M6    apb_*, clk_apb, rst_apb_n, clk_scan, scan_mode, scan_en, scan_in, scan_out
=====  ====  ========  ==========================================================================

The MAC pins are grouped by port, in port order from west to east. Port p
owns the p-th eighth of the south edge, given below in um from the west
edge.

====  ================  ====  ================
Port  Region (um)       Port  Region (um)
====  ================  ====  ================
0     2.08 to 46.57     4     188.06 to 232.55
1     48.57 to 93.07    5     234.55 to 279.04
2     95.07 to 139.56   6     281.04 to 325.54
3     141.56 to 186.06  7     327.54 to 372.03
====  ================  ====  ================

3 Power
=======

3.1 Block grid
--------------

The block's grid is made of the layers below. Offsets count from the core
edge. The M1 and M2 rails stop at the thermal keep-out, and the straps
cross it. Over each macro, M5 straps of the macro's own (offset 0.100 um)
join its M4 supply bars to the M6 straps.

=====  ==========  ==========  ============  ==========  ===========  ==============================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Use
=====  ==========  ==========  ============  ==========  ===========  ==============================
M1     horizontal  0.018       \-            0.54        0            rails along the rows
M2     horizontal  0.018       \-            0.54        0            rails along the rows
M5     vertical    0.120       0.072         5.40        0.300        straps, VDD and VSS in pairs
M6     horizontal  0.288       0.096         5.40        0.513        straps, VDD and VSS in pairs
M7     vertical    0.544       0.128         10.80       2.000        straps and the block's pins
=====  ==========  ==========  ============  ==========  ===========  ==============================

Each M7 strap is a supply pin of the block. In the current run there are
35 straps of each net over the full core height (y = 1.071 to 232.749 um),
VSS at x = 3.080 + 10.8 k um and VDD at x = 3.752 + 10.8 k um, for k = 0
to 34. M8 and M9 belong to the chip, and the block draws nothing above M7.

3.2 Chip M8 and feed points
---------------------------

The chip connects to the block through its M8 straps, which run
horizontally across the block's vertical M7 straps. Sign-off's IR-drop
check feeds each supply net at the points named in its configuration,
so the block is checked as it will be fed by the chip and not over the
full length of its M7 pins. Until the chip's grid is known, the M8 grid
below is assumed.

==============================  ==================================================================
Item                            Assumption
==============================  ==================================================================
M8 straps                       horizontal, VDD and VSS alternating
Pitch of each net               21.6 um (10.8 um between a VDD strap and the next VSS strap)
Position                        centred on the M7 straps, VDD at y = 3.510 + 21.6 k um and VSS at
                                y = 14.310 + 21.6 k um, for k = 0 to 10
Feed points                     one at each crossing of an M7 strap with an M8 strap of the same
                                net, on the M7 strap's centre line, 385 per net
==============================  ==================================================================

The pitch of 21.6 um is twice the M7 pitch. As a multiple of the M7
pitch, every M7 strap of a net meets every M8 strap of that net at the
same place in the grid, and the two nets alternate at 10.8 um, the rhythm
of the block's own M7 pairs. Current in an M7 strap then travels at most
10.8 um along it to a feed point, which is also the distance between two
M7 straps of one net. A sparser M8 grid would raise the block's drop, so
the chip's M8 must be at least this dense, or the feed points must be
generated again with the chip's pitch and origin and the IR check rerun.

The points are generated from the routed DEF with ``make feed-points``.
The generator fails when a net has no M7 straps, when a crossing would
fall off its strap, or when the DEF's special nets cannot be read.

3.3 IR-drop budget
------------------

The specification gives this block a static drop of at most 2% of the
supply per rail at SS in func, that is 12.6 mV of 0.63 V on VDD and on
VSS, measured from the feed points. The macro powers that the check
adds are 2.5 mW (256x128), 1.0 mW (256x64), 0.6 mW (256x32) and 0.8 mW
(queue table). In the chip the drop from the bumps down to the M8 straps
comes on top of the block's 2%, and the chip's own budget must hold both.
The IR check has not been run yet, because there is no routed layout.

4 Clocks
========

4.1 Clocks at the pins
----------------------

The chip must deliver the clocks below. clk_buf (1.6 ns) and clk_port
(3.2 ns) are made inside the block by clock gates close to the clk_core
root and have no pin.

=========  ======  =======  ====================  ==========================================
Clock      Edge    Period   Setup uncertainty     Use
=========  ======  =======  ====================  ==========================================
clk_core   north   0.8 ns   24 ps                 root of clk_core, clk_buf and clk_port
clk_apb    east    10 ns    300 ps                APB registers
clk_scan   east    10 ns    300 ps                every register, in scan shift only
=========  ======  =======  ====================  ==========================================

Hold uncertainty is 10 ps on every clock. clk_apb is asynchronous to
clk_core, and the block crosses between them by its own handshake.

4.2 Latency and balancing
-------------------------

One clock tree serves clk_core, clk_buf and clk_port. Its target is a
common latency of about 300 ps at SS from the clk_core pin, within 40 ps
either way, which keeps insertion under 350 ps for clk_core and 420 ps for
the divided clocks. The routed latencies do not exist yet. Each figure
is to be taken from the sign-off timing model.

Every port budget counts from the block's mean clock arrival at its
registers, not from the clock pin. The chip must therefore clock the
logic on the other side of each interface with the same latency as the
block's registers. This holds in particular for the MAC ring, which runs
on the chip's own divide-by-4 copy of clk_core. That copy must rise at
the same clk_core edges as the block's clk_port and reach the MAC
registers with the block's clk_port latency, to be taken from the
sign-off timing model. The budgets are given below.

=====================  ========  =====================  =====================
Ports                  Clock     Input max / min (ps)   Output max / min (ps)
=====================  ========  =====================  =====================
mac_*                  clk_port  1440 / 0               1440 / 0
fwd_*                  clk_core  360 / 0                360 / 0
time_ns, phase_sync    clk_core  400 / 0                \-
apb_*                  clk_apb   5000 / 0               5000 / 0
every port, in shift   clk_scan  4000 / 0               4000 / 0
=====================  ========  =====================  =====================

An input budget is the time the chip may take from its clock edge to the
block's pin, and an output budget is the time the chip needs from the pin
to its own capturing register. Inputs are timed as driven by a
BUFx4_ASAP7_75t_R and outputs with a load of 10 fF.

4.3 phase_sync
--------------

phase_sync is a one-cycle pulse on clk_core, high in the core cycle that
ends at a rising edge of the chip's divide-by-4 copy. The block registers
it and loads its phase counter from it while the core group is in reset,
so that its clk_port rises at the same clk_core edges as the MAC ring's
copy. A steady pulse in every port period is the normal case. Outside
reset the counter is never reloaded, and a pulse in any other core cycle
sets PHASE_ERROR.

5 Resets
========

Both resets are asynchronous and active low, and each is sampled by a
two-flop synchronizer on its own clock, so assertion and release both
take effect on clock edges. The registers behind them use synchronous
resets, so the clocks must run while a reset is asserted.

==========  ======  ========  ===============  ==================================================
Reset       Edge    Clock     Bound (ps)       Outcome
==========  ======  ========  ===============  ==================================================
rst_core_n  north   clk_core  800, no hold     core group reset; released on a clk_port edge once
                                               a phase_sync pulse has loaded the phase counter
                                               and one full port period has followed
rst_apb_n   east    clk_apb   10000, no hold   management domain reset
==========  ======  ========  ===============  ==================================================

fwd_reset is 1 while the core group is in reset and tells the forwarding
engine to restart its sequence numbers (Interface Datasheet, section
2.3). At power-up both resets must be asserted together, because only
then are the retained gate-list state and its copy flags reset.

6 Scan
======

Eight scan chains run from scan_in[7:0] to scan_out[7:0]. The chains are
stitched by location after placement, and in the current run they hold
4,226 or 4,227 flops each (33,814 in all). The clock and reset unit (phase
counter, clock enables, reset synchronizers), the cold-start synchronizer
and the nine asynchronously cleared handshake registers are not in any
chain. The test ports are listed below.

=========  ===========  ==================================================================
Port       Timing       Use
=========  ===========  ==================================================================
scan_mode  static       1 in scan test, 0 in function
scan_en    clk_scan     1 while shifting, 0 in function
scan_in    clk_scan     chain inputs, 8 bits
scan_out   clk_scan     chain outputs, 8 bits
clk_scan   clock        shift clock, 10 ns
=========  ===========  ==================================================================

In shift (scan_mode and scan_en both 1) clk_scan drives the clk_core and
clk_apb roots through the block's clock muxes, the divider gates are held
open, every register shifts on clk_scan through the same tree, and every
macro enable is held off. Shift is timed at 10 ns with the 4000 ps budgets
of section 4.2 on every port. One load of a chain takes 4,227 shift
cycles, or 42.3 us. In function both pins are 0, and the scan ports are
only bounded to 800 ps, without hold. Capture is not timed as a mode of
its own.

7 Thermal monitor keep-out
==========================

The block keeps an 18 by 18 um area free for the chip's thermal monitor.
It is centred one third of the die width from the west edge at
mid-height, which in run 006 puts it at x = 115.704 to 133.704 um and
y = 107.910 to 125.910 um. No cell is placed in it, and the block
has routing blockages on M1 to M4 over it. Rows are cut 2 um around it.
The block's M5, M6 and M7 straps cross it, and block signals may be routed
over it on M5 to M7.

8 Hand-off views
================

The views below are handed to the chip. Only the GDS and the netlist are
made by the layout flow today. The LEF abstract and the Liberty timing
models are not yet built by any step.

=====================  ====================================  =============================================
View                   Content                               State
=====================  ====================================  =============================================
GDS                    full layout, macro cells left empty   made by the flow's last stage, not yet produced
LEF abstract           outline, pins, blockages              not yet built
Liberty, SS            timing model at SS                    not yet built
Liberty, FF            timing model at FF                    not yet built
Verilog netlist        final gate-level netlist              made by the flow's last stage, not yet produced
SDC                    func and shift constraints            exists, the block's own constraints
SPEF                   parasitics of the routed block        not written (the last stage extracts
                                                             parasitics for its own timing only)
=====================  ====================================  =============================================

9 Open points
=============

The points below are still open.

- The outline is not frozen, so the pin regions, the keep-out position
  and the feed points move with it.
- The M8 grid of section 3.2 is assumed. The chip's pitch and origin
  must replace it before the IR result can be relied on.
- No latency figure exists until the clock tree is routed and the
  sign-off timing model is built.
- The chip's connection to the thermal monitor is not agreed. The block
  leaves the keep-out free only on M1 to M4, and its M5 to M7 straps and
  signals cross it.
- Capture in scan test is not timed.
- The SDC takes the reference pins of its budgets from a helper script
  of the sign-off installation, so the chip's timer needs that script
  or a copy of the constraints with the pins written out.
