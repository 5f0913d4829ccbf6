.. ===========================================================================
.. integration.rst : OXBLOOD-FB integration notes for the chip
.. ===========================================================================

==============================
OXBLOOD-FB Integration Notes
==============================

1 Design
========

OXBLOOD-FB is delivered to the chip as one flat hard block, oxblood_fb,
built in ASAP7 at 1.25 GHz with 20 SRAM macros. It takes its supplies on
M7 and leaves M8 and M9 to the chip. The chip provides two functional
clocks (clk_core and clk_apb), the scan clock, two asynchronous resets
and the phase_sync pulse that aligns the block's divided clocks with the
MAC ring. Ports, formats and registers are defined in the OXBLOOD-FB
Interface Datasheet, and the clocks, floorplan and power grid are derived
in the OXBLOOD-FB Design Plan.

The figures in these notes come from the release layout (run 009) unless
they name another run. Its RTL is that of commit dbfa2d8, which synthesis
maps to 146,210 cells. It was built by ``make gds`` and ``make views``
with the flow of commit 31d331b, and its hand-off views were committed in
commit 640d66e. Release 1.0 is commit b6049d8, whose fresh build gave the
same layout (run 010). Each table names the file it was read from, under
build/oxblood_fb/ unless a path says otherwise.

Release 1.1, commit 7a3317e, is a functional ECO on the release 1.0
layout, with the same outline, pins, placement and clock tree. Both its
configurations, 1.0 and the ECO, were signed off with the release bars
from a fresh clone of that commit (Run 012: Release 1.1, Both
Configurations Signed Off with the Release Bars). Section 11 gives what it changes
for the chip; the figures of sections 2 to 10 are those of 1.0, and
section 11 gives the 1.1 figures where they differ. Its hand-off views
are in views/oxblood_fb_eco1/.

Release 1.3 repaired seven functional defects of 1.1 and was a new
layout from synthesis, with the pins and outline of 1.1 (section 13).
Release 1.4 repaired two functional defects of 1.3 and was again a new
layout from synthesis with the same pins and outline (section 14).
Release 1.5 repairs one functional defect of 1.4 and is a new layout from
synthesis with the same pins, outline and core rows. Its hand-off views
are those in views/, and section 15 gives what it changes for the chip.
Section 2.1 gives the outline of release 1.5.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was sized from the synthesized cell area at 52% starting
utilization, with a width of 1.6 times the height (Design Plan, section
5), and was frozen with the RTL. The core rows reach to 0.27 um of the
die edge. The figures below are read from logs/floorplan.log and
final.def of the release 1.5 layout (run 018).

==============================  ================================================
Item                            Value
==============================  ================================================
Die                             374.112 x 233.820 um (87,475 um2)
Core                            373.572 x 233.280 um, 0.270 um inside the die
Rows                            864 rows of 0.270 um and 6,918 sites, cut into
                                4,018 around the macros and the keep-out
Standard cells (scan size)      25,011.5 um2
Macros                          20,950.2 um2
Starting utilization            52.7% of a core area of 87,146.9 um2
Top routing layer               M7 (signals and supplies)
==============================  ================================================

The die area therefore stays within the goal of 87,475 um2 that was set
at RTL freeze.

The block keeps an 18 by 18 um area free for the chip's thermal monitor.
It is centred one third of the die width from the west edge at mid-height,
at x = 115.704 to 133.704 um and y = 107.910 to 125.910 um. No cell is
placed in it, and the block routes nothing there on M1 to M4. The block's
M5 to M7 straps and signals cross it. How the chip connects to the
monitor is not agreed yet.

2.2 Pin map
-----------

The block has 909 signal pins and the two supply pins of section 6.1. The
signal pins lie on three edges, as listed below from the PINS section of
final.def. The LEF abstract carries the same shapes. The north edge holds
110 pins on M5, the south edge 688 on M5 and the east edge 111, of which 70
are on M4 and 41 on M6. The west edge carries no pin.

=====  ======  ========================================  ======================
Edge   Layer   Ports                                     Span (um)
=====  ======  ========================================  ======================
North  M5      fwd_desc, fwd_valid, fwd_ready            x = 2.0 to 20.6
North  M5      clk_core, rst_core_n, phase_sync,         x = 187.1 to 241.2
               fwd_reset
North  M5      time_ns                                   x = 351.1 to 365.5
South  M5      mac_rx_* and mac_tx_* of all eight ports  x = 35.2 to 335.7
East   M4, M6  apb_*                                     y = 71.7 to 231.8
East   M4, M6  scan_mode, clk_scan, clk_apb              y = 72.7 to 72.8
East   M4, M6  scan_in                                   y = 2.0 to 231.5
East   M4, M6  scan_out                                  y = 217.9 to 219.2
East   M6      rst_apb_n, scan_en                        y = 167.7 and 188.6
=====  ======  ========================================  ======================

The clock, reset and mode pins are placed as below (pin centres, from
final.def).

==========  =====  =====  =============
Pin         Edge   Layer  Position (um)
==========  =====  =====  =============
clk_core    north  M5     x = 187.068
rst_core_n  north  M5     x = 239.532
phase_sync  north  M5     x = 240.300
fwd_reset   north  M5     x = 241.164
scan_mode   east   M4     y = 72.684
clk_scan    east   M4     y = 72.780
clk_apb     east   M6     y = 72.848
rst_apb_n   east   M6     y = 167.696
scan_en     east   M6     y = 188.560
==========  =====  =====  =============

The MAC pins are grouped by port, in port order from west to east. Port p
may use the p-th eighth of the south edge (the region set in
logs/floorplan.log), and its 86 pins take the span that final.def gives.
Both are listed below in um from the west edge.

====  ================  ================
Port  Region            Pins
====  ================  ================
0     2.08 to 46.57     35.24 to 46.57
1     48.57 to 93.07    81.71 to 93.04
2     95.07 to 139.56   95.15 to 135.08
3     141.56 to 186.06  141.61 to 163.12
4     188.06 to 232.55  188.08 to 232.52
5     234.55 to 279.04  234.64 to 271.79
6     281.04 to 325.54  281.10 to 297.23
7     327.54 to 372.03  327.56 to 335.72
====  ================  ================

3 Clocks
========

3.1 Clocks at the pins
----------------------

The chip must deliver the clocks below, as the hand-off SDC
(views/oxblood_fb.sdc) defines them. clk_buf (1.6 ns, 48 ps setup
uncertainty) and clk_port (3.2 ns, 96 ps) are made inside the block by
divider gates close to the clk_core root and have no pin. Their rising
edges are clk_core rising edges.

=========  =====  =======  =================  ======================================
Clock      Edge   Period   Setup uncertainty  Use
=========  =====  =======  =================  ======================================
clk_core   north  0.8 ns   24 ps              root of clk_core, clk_buf and clk_port
clk_apb    east   10 ns    300 ps             APB registers
clk_scan   east   10 ns    300 ps             every register, in scan shift only
=========  =====  =======  =================  ======================================

Hold uncertainty is 10 ps on every clock. clk_apb is asynchronous to
clk_core, and the block crosses between them by its own handshake.

3.2 Insertion delay
-------------------

The insertion delays below are those that the Liberty models carry in
their comment line, from views/oxblood_fb_ss.insertion.rpt and
views/oxblood_fb_ff.insertion.rpt of the release layout (run 009). They
are arrivals at the register and SRAM clock pins on the routed
parasitics, from an ideal edge at the clk_core or clk_apb pin, with the
late and early derates applied. The mean is taken over the late and the
early arrival of every sink.

=========  ======  =====================  =====================
Clock      Sinks   SS (ps), earliest /    FF (ps), earliest /
                   mean / latest          mean / latest
=========  ======  =====================  =====================
clk_core   3,506   258.0 / 297.0 / 333.0  171.6 / 194.0 / 217.4
clk_buf    13,002  270.2 / 306.3 / 351.4  175.1 / 199.5 / 225.5
clk_port   17,555  263.0 / 300.6 / 340.5  175.8 / 198.9 / 228.3
clk_apb    1,158   118.3 / 131.1 / 144.0  80.7 / 89.8 / 98.8
=========  ======  =====================  =====================

The clock report (``make clock-report``, reports/clocks_ss.rpt and
reports/clocks_ff.rpt) reads the same layout with the block's own
constraints, which drive every input pin with a BUFx4_ASAP7_75t_R, so its
arrivals are 13 to 16 ps later at SS and 6 to 7 ps later at FF. It checks
the figures below, with the SRAM clock pins among the sinks, and passes
at both corners. Note that clk_core's latest arrival at SS is 0.8 ps
inside its limit.

=============================  =======  =======  =========
Figure                         SS (ps)  FF (ps)  Limit (ps)
=============================  =======  =======  =========
clk_core latest arrival        349.2    224.3    350
clk_buf latest arrival         367.6    232.5    420
clk_port latest arrival        356.7    235.3    420
clk_core skew                  29.6     16.8     80
clk_buf skew                   30.7     20.0     80
clk_port skew                  29.5     23.1     80
Worst crossing pair            34.1     22.5     80
=============================  =======  =======  =========

The SRAM clock pins arrive inside their registers' window (section 8.1),
so every figure is the same without them. The worst crossing pair runs
from clk_buf to clk_core at SS and from clk_core to clk_port at FF.

3.2.1 Crossing paths
~~~~~~~~~~~~~~~~~~~~

The same run writes the report of every crossing path among clk_core,
clk_buf and clk_port, one line per capturing endpoint and launching
clock, with its setup or hold slack, its launch and capture arrivals and
both pins. ``make views`` copies the two reports into the hand-off views
as oxblood_fb_crossings_ss.rpt and oxblood_fb_crossings_ff.rpt. The
table gives the endpoints and the worst slack of each ordered pair, read
from the reports of the release 1.0 clone (run 010); a path's arrivals
are in the report.

========  ========  =========  ==========  ==========  ==========  ==========
Launch    Capture   Endpoints  Setup SS    Hold SS     Setup FF    Hold FF
                    (setup)    (ps)        (ps)        (ps)        (ps)
========  ========  =========  ==========  ==========  ==========  ==========
clk_core  clk_buf   544        +174.3      +66.2       +473.3      +22.5
clk_core  clk_port  1,041      +200.5      +69.0       +450.8      +20.7
clk_buf   clk_core  1,355      +250.0      +67.9       +501.2      +24.0
clk_buf   clk_port  10,029     +204.4      +73.5       +871.7      +22.6
clk_port  clk_core  892        +142.8      +104.3      +262.6      +41.6
clk_port  clk_buf   9,325      +406.1      +51.6       +956.3      +19.8
========  ========  =========  ==========  ==========  ==========  ==========

These slacks come from the flow's timer with the block's own
constraints; sign-off's slack check, which times the same paths among
all others, passed at SS, TT and FF.

3.3 Balancing the MAC ring's clock
----------------------------------

Every port budget of the Design Plan counts from the block's mean clock
arrival at its registers, so the chip must clock the logic on the other
side of each interface with the block's mean latency of section 3.2. The
MAC ring runs on the chip's own divide-by-4 copy of clk_core. That copy
must rise at the same clk_core edges as the block's clk_port, which
phase_sync ensures (section 4.1), and it must reach the MAC registers
300.6 ps after the clk_core edge at the block's pin at SS and 198.9 ps
after it at FF. The two targets are about 100 ps apart, so the copy must
track the block's tree from SS to FF rather than hold a fixed delay. At
that latency the chip's side of every MAC path keeps about 1440 ps, as
the budgets of section 5 assume.

The forwarding engine and the time source are balanced in the same way to
clk_core (297.0 ps at SS, 194.0 ps at FF), and the APB requester to
clk_apb (131.1 ps and 89.8 ps).

4 phase_sync and resets
=======================

4.1 phase_sync
--------------

phase_sync is a one-cycle pulse on clk_core, high in the core cycle that
ends at a rising edge of the chip's divide-by-4 copy, and it is timed like
time_ns. The block registers it and loads its two-bit phase counter from
it only while the core group is in reset, so that clk_port then rises at
the same clk_core edges as the MAC ring's copy. The counter has no reset
and is not reloaded in operation, so a divided period is not shortened.
Outside reset a pulse in any other core cycle sets PHASE_ERROR. A steady
pulse in every port period is the normal case. phase_sync must pulse until
fwd_reset falls, because the core group counts only a pulse that comes
after the release of rst_core_n has passed its synchronizer, and leaves
reset one full port period after it. Pulses that stop at the release leave
the core group in reset.

4.2 Resets
----------

Both resets are asynchronous and active low. Each is sampled by a two-flop
synchronizer on its own clock, so assertion and release take effect on
clock edges, and the registers behind them reset synchronously. The
clocks must therefore run while a reset is asserted. Each pin is bounded
to one period of its clock, from the pin to the synchronizer's first
stage, without a hold check. The outcome of each reset alone is given in
the Interface Datasheet, section 5.1, and summarized below.

==========  =====  ========  ==========  ==================================================
Reset       Edge   Clock     Bound (ps)  Outcome
==========  =====  ========  ==========  ==================================================
rst_core_n  north  clk_core  800         the core group stops within two port cycles and
                                         loses its frames and descriptors, and the gate
                                         lists, operational bank and a pending copy are
                                         kept. It is released on a clk_port edge once a
                                         phase_sync pulse has loaded the phase counter and
                                         one full port period has followed
rst_apb_n   east   clk_apb   10000       no APB transfer is accepted and the configuration
                                         registers reset on the APB side only, while
                                         traffic goes on. On release the configuration is
                                         copied to the core group
==========  =====  ========  ==========  ==================================================

At power-up both resets must be asserted together, with clk_core, clk_apb
and phase_sync running, because the retained gate-list state (operational
bank and copy flags of each port) is reset only then. Afterwards either
reset can be asserted alone.

fwd_reset is 1 from the first port cycle of a core reset and falls at the
clk_port edge that ends it. The forwarding engine must then drop the
descriptors it holds for the block and restart its sequence numbers with
the first frame whose first beat is presented while fwd_reset is 0
(Interface Datasheet, section 2.3).

A core-side APB access that a core reset catches ends as the Interface
Datasheet, section 2.7, gives. An answer that the core group gave by the
clk_port edge after the one at which fwd_reset rose stands, and a read
then returns the value from before the reset. Every other core-side access
that is waiting when fwd_reset rises ends with PSLVERR and PRDATA 0, and a
write has no effect. Until the APB side has seen the end of the reset, at
most 40 ns after fwd_reset falls or 80 ns after it rose, whichever is
later, every new core-side access also ends with PSLVERR. After a core
reset the chip's software must therefore start core-side accesses no
earlier than that, or repeat one that ends with PSLVERR. APB-side
registers are not affected by a core reset.

5 Port budgets
==============

The port budgets of the Design Plan count from the block's mean register
clock arrival, with 1440 ps on the MAC ports, 360 ps on the forwarding
ports, 400 ps on time_ns and phase_sync, 5000 ps on the APB ports and 0
for hold. The hand-off SDC (views/oxblood_fb.sdc) gives them as plain
delays from the clock's edge at the block's clk_core or clk_apb pin, using
the register arrivals of each corner that views/budgets_ss.rpt and
views/budgets_ff.rpt read on the routed layout. The file must be read with
handoff_corner set to SS or FF, and it stops with an error otherwise. Its
values are listed below.

=====================  ========  ======  =====================  =====================
Ports                  Clock     Corner  Input max / min (ps)   Output max / min (ps)
=====================  ========  ======  =====================  =====================
mac_rx_*, mac_tx_*     clk_port  SS      1691.0 / 185.3         1254.7 / -251.0
\                      \         FF      1605.7 / 124.7         1315.3 / -165.7
fwd_*                  clk_core  SS      681.4 / 272.7          87.3 / -321.4
\                      \         FF      569.1 / 178.9          181.1 / -209.1
time_ns, phase_sync    clk_core  SS      721.4 / 272.7          \-
\                      \         FF      609.1 / 178.9          \-
apb_*                  clk_apb   SS      5142.0 / 120.1         4879.9 / -142.0
\                      \         FF      5096.9 / 82.7          4917.3 / -96.9
=====================  ========  ======  =====================  =====================

An input's max is the latest arrival allowed at its pin after the clock's
edge at the block's clock pin, and its min the earliest. An output's max is the
time that the chip's path from the pin to its capturing register may take,
and a negative min is how long after the edge the output must still hold
its old value. mac_tx_ready counts among the MAC inputs, and fwd_reset
among the forwarding outputs. For clk_port the timer adds the divider
gate's latency to each port delay, and the values take it off again.
Outputs are timed with a load of 10 fF. The SDC sets no driving cell, so
the chip times its own drivers.

Besides the reset pins of section 4.2, the paths below have bounds in
place of budgets, each without a hold check:

- scan_in and scan_out, 800 ps in function, where the chip does not use them
- every path between clk_apb and the core group, 10,000 ps in both
  directions

6 Power
=======

6.1 Supply pins
---------------

Each supply net has 35 M7 straps of 0.544 um that run over the full core
height (y = 1.071 to 232.749 um), VSS at x = 3.080 + 10.8 k um and VDD at
x = 3.752 + 10.8 k um for k = 0 to 34, as final.def gives them. Each strap
is a pin of the block. Below them the block has M1 and M2 rails and M5
and M6 straps (Design Plan, section 6), and over each macro M5 straps of
its own join the macro's M4 supply bars to M6. The block draws nothing
above M7.

6.2 Feed points
---------------

The chip feeds the block from its M8 straps, which run horizontally across
the M7 pins. Sign-off's IR check feeds each net at the crossings with the
assumed M8 grid below, so the block is checked as the chip will feed it
and not over the full length of its pins. The positions are those that
``make feed-points`` writes from final.def of the release layout.

==============================  ===========================================================
Item                            Assumption
==============================  ===========================================================
M8 straps                       horizontal, VDD and VSS alternating
Pitch of each net               21.6 um, with 10.8 um between a VDD strap and the next VSS
                                strap
Position                        centred on the M7 straps, VDD at y = 3.510 + 21.6 k um and
                                VSS at y = 14.310 + 21.6 k um, for k = 0 to 10
Feed points                     one at each crossing of an M7 strap with an M8 strap of the
                                same net, 385 per net
==============================  ===========================================================

Current in an M7 strap then travels at most 10.8 um along it to a feed
point. A sparser chip M8 would raise the block's drop, so the chip's M8
must be at least this dense, or the points must be written again with the
chip's pitch and origin and the IR check run again.

6.3 IR-drop share
-----------------

The block may drop at most 2% of the supply per rail at SS in func, that
is 12.6 mV of 0.63 V on VDD and on VSS, measured from the feed points with
the macro powers of the Design Plan, section 6. The block is flat, so this
limit is the block's alone and no inner level shares it. The chip's drop
from its bumps down to the M8 straps comes on top of it, and the chip's
budget must hold both.

The release layout drops 10.1 mV (1.60% of VDD) at SS from these feed
points, at 102.6 mW, of which 71.4 mW are the SRAMs' Liberty figures
(Run 009: Full Sign-Off of the Release, section 4). The SRAMs have no
power view of their own, so the figure is an estimate.

7 Scan
======

Eight scan chains run from scan_in[7:0] to scan_out[7:0]. They are
stitched by location after placement and hold 35,183 flops, 4,397 in
chain 0 and 4,398 in each other chain (reports/scan_chains.rpt). Nine
flops are left out by name (the reset synchronizers, the cold-start
synchronizer and the phase counter), and so are the nine asynchronously
cleared handshake registers. The 1,306 inferred clock gates take scan_en
on their test enable (reports/scan.rpt). The test ports are listed below.

=========  ========  ============================
Port       Timing    Use
=========  ========  ============================
scan_mode  static    1 in scan test, 0 in function
scan_en    clk_scan  1 while shifting, 0 in function
scan_in    clk_scan  chain inputs, 8 bits
scan_out   clk_scan  chain outputs, 8 bits
clk_scan   clock     shift clock, 10 ns
=========  ========  ============================

In shift, scan_mode and scan_en are both 1. clk_scan then drives the
clk_core and clk_apb roots through the block's root muxes, the divider
gates are held open, every register shifts on clk_scan through the
functional tree, and every macro enable is held off. The APB registers'
tree is far shorter than the core tree, so in shift a buffer chain on the
APB mux's scan-clock input delays it into the core registers' window. The
functional clk_apb does not pass through that chain. In the release layout
the chain has 13 stages and brings the APB registers' mean arrival from
261.7 to 556.8 ps against a target of 558.4 ps, with the core registers
at 546.0 to 596.0 ps (logs/shift.log, on estimated wires). The APB
registers therefore shift with the core registers. Shift hold is repaired
again on the routed wires (1,402 buffers, logs/eco_shift.log), and shift
ends at +4424.9 ps setup at SS and +11.7 ps hold at FF
(reports/eco_shift_slow.rpt and reports/eco_shift_fast.rpt).

The hand-off SDC and the Liberty models cover function only. In shift the
block is timed with its own shift constraints, which give every port
4000 ps for setup and 0 for hold from the mean clk_scan arrival at its
registers, with a BUFx4_ASAP7_75t_R driving each input and 10 fF on each
output. The chip's scan paths must keep within these budgets. One load of
the longest chain takes 4,398 shift cycles, or 44.0 us at 10 ns. Capture
is not timed as a mode of its own. The scan flush (``make scan-flush``)
passes on the release netlist, and every chain delivers its pattern after
as many shifts as it holds flops, without error (scan_flush/sim.log).

8 SRAMs
=======

8.1 SRAM clock branches
-----------------------

The tree builder leaves the SRAM clock pins out. Each divided clock's SRAM
pins hang on a branch of their own, whose root buffer stands beside the
clock's divider gate. A branch is balanced among its pins and delayed at
its root by trim buffers, toward a target a quarter into its registers'
arrival window from the early end, which leaves the SRAM inputs more hold
slack. The routed repair stage measures each branch on extracted wires and
adds or removes whole stages. It takes the count nearest the target,
which can leave a branch up to half a stage from it, and takes one stage
more or less only where that alone keeps the branch inside its registers'
window. The branches of the release layout are listed below, from
reports/branches_eco.rpt (late arrivals at SS from the clk_core pin).

===========  ========  ===========================  ==============  ======  =============  ======
Branch       Clock     SRAM clock pins              Registers       Target  Pins, mean     Trim
                                                    (ps)            (ps)    (ps)           stages
===========  ========  ===========================  ==============  ======  =============  ======
clkbranch_1  clk_buf   12 cell banks, 3 link        336.9 to 367.5  344.5   346.5 (+2.0)   1
                       memories, queue table (wclk
                       and rclk)
clkbranch_0  clk_port  4 gate lists                 327.1 to 356.6  334.5   340.6 (+6.2)   3
===========  ========  ===========================  ==============  ======  =============  ======

The trim stages were set when the tree was built. On the extracted wires
a stage measured 28.1 ps on the clk_port branch and 29.3 ps on the
clk_buf branch, and both branches lay within half a stage of their
targets, so the routed repair kept their counts (logs/eco.log). The clock
report places every SRAM clock pin inside its registers' window at both
corners, on the late and on the early side, at most 13.1 ps from the
middle of the window at SS and 6.2 ps at FF. The layout's own timing
includes these arrivals and meets setup and hold at SS and FF
(reports/final_summary.rpt), so the branches ask nothing of the chip.

8.2 SRAM views
--------------

The 20 macros (12 fakeram_256x128 cell banks, 3 fakeram7_256x32 link
memories, the fakeregfile_64x64 queue table and 4 fakeram_256x64 gate
lists) have a single, typical timing view, which the block uses at every
corner with a derate of 10% in place of 5%. Every figure that rests on
them is therefore an estimate. This holds for the SRAM clock pin arrivals
of section 8.1, the paths into and out of the macros, and the macro powers
of the IR check. The GDS holds the macro cells empty, because the kit has
no layout for them.

9 Hand-off views
================

The views below are written by ``make views`` from the routed layout
(final.odb with final.spef) into build/oxblood_fb/views/. The LEF, the two
Liberty models and the hand-off SDC are committed under views/ as
generated files, and sign-off's rebuilt check compares each with the copy
that ``make views`` has just built. The committed copies in views/ are
those of release 1.4, and those of 1.1 and 1.2 lie in
views/oxblood_fb_eco1/ and views/oxblood_fb_rel12/.

==============  ====================  =========  ===========================================
View            File                  Committed  Content
==============  ====================  =========  ===========================================
LEF abstract    oxblood_fb.lef        yes        outline, 909 signal pins, VDD and VSS on
                                                 M7, obstructions on M1 to M7 with the
                                                 keep-out open on M1 to M4
Liberty, SS     oxblood_fb_ss.lib     yes        timing model at SS, insertion delays in its
                                                 comment line
Liberty, FF     oxblood_fb_ff.lib     yes        timing model at FF, likewise
Hand-off SDC    oxblood_fb.sdc        yes        func clocks, port delays of each corner,
                                                 bounds and crossing exceptions
Netlist         oxblood_fb.v          no         final gate-level netlist
SPEF            oxblood_fb.spef       no         parasitics of the routed block, for SS and
                                                 FF alike (the kit has one set of RC rules)
GDS             oxblood_fb.gds        no         full layout, macro cells empty
Crossing        oxblood_fb_crossings  yes        every crossing path among clk_core, clk_buf
paths, SS, FF   _ss.rpt, _ff.rpt                 and clk_port with its slack and both
                                                 arrivals (section 3.2.1)
==============  ====================  =========  ===========================================

Each Liberty model is written in a session of its own for its corner, from
the hand-off SDC. That SDC sets no driving cell, which the model would
otherwise count into every arc. Early times stand in the groups with an
sdf_cond. The model writer leaves out exceptions with -through or -to, so
the arcs to scan_out, which the SDC bounds to 800 ps in function, may be
tighter than the block's own timing (views/logs/views_lib_ss.log).

``make check-views`` checks the LEF against final.def (outline, pins by
name, layer and shape, obstructions and the open keep-out) and every arc
of each Liberty model against flat timing of the routed layout with the
hand-off SDC, within 5 ps or 2%, whichever is larger. ``make
check-views-faults`` damages the views in six ways and requires the check
to fail on each. On the release layout the check passes, with 3,600 arcs
a corner within 1.15 ps of flat timing at SS and 0.55 ps at FF.

10 What is not signed off
=========================

The release layout passed the full sign-off in both modes at SS, TT and
FF (Run 009, section 4), and again with sign-off's release bars as
release 1.0, commit b6049d8, built from a fresh clone (Run 010: Release
1.0, Sign-Off with the Release Bars, section 2). The following are not
covered by it or stand as estimates:

* Global routing left 5 overflowed gcell edges, one track each, before
  detailed routing, which ended with no violation.
* SRAM timing, power and IR drop rest on the SRAMs' typical-only views.
* LVS traced the metal of the GDS to the cells' pins; the kit has no LVS
  deck, and the SRAMs are black boxes with their LEF pins.
* DRC ran on 183 of the die's 912 windows, as sign-off draws them, and
  93,492 markers in 15 rules that stock blocks also break were not
  judged.
* The timing models carry no exception with -through or -to, so the
  scan_out arcs may be tighter than the block's own timing.
* clk_core insertion at SS is 0.8 ps under its 350 ps limit, so the chip
  should balance to the insertion given in section 3 rather than to the
  limit.

For release 1.1 the same holds, with these differences: its sign-off is
that of its own configuration, which passed whole with the release
bars (Run 011: Release 1.1, Functional ECO on Release 1.0, sections 5
and 8) and again, beside the 1.0 configuration, in the release run from
a fresh clone of commit 7a3317e (Run 012, section 2); the ECO's
incremental global route left 35 gcell edges over capacity by one track
each before detailed routing,
which ended with no violation; and clk_core insertion at SS is 3.0 ps
under its limit (section 11).

For release 1.4 its own sign-off holds (Run 017: Release 1.4, section
4), with these differences: the release bars were not run; and global
routing left 1 gcell edge over capacity by one track.

For release 1.5 its own sign-off holds (Run 018: Release 1.5, section
4), with these differences: the release bars were not run; and global
routing left 4 gcell edges over capacity by one track each, before
detailed routing, which ended with no violation.

11 Release 1.1
==============

Release 1.1 corrects two functional defects of release 1.0 by an ECO on
the routed 1.0 layout (Interface Datasheet, section 7; design review rows
P16 and P17):

* Pairing: a frame holds one of its ingress port's six report places
  from its first cell, and takes its first cell only while a place is
  free. A frame that finds none is discarded with no cell, counted in
  RX_DISCARDS and reported by RX_DISCARD (Interface Datasheet, section
  2.4). In release
  1.0 such a frame could lose its report, and its cells never returned
  to the free list.
* Status events: each IRQ_STATUS event is held in the core group until
  the APB side acknowledges it, so no event is lost. One status bit
  reports any number of events once, while the counters count each
  (Interface Datasheet, section 3.1). In release 1.0 two events of one
  bit within one clk_apb period could leave the bit at 0.

What the chip sees of the ECO is listed below. The figures come from the
ECO layout built by ``make eco-gds`` and ``make eco-views``, under
build/oxblood_fb_eco1/, which the release run (Run 012) rebuilt byte
for byte; the release 1.1 views are committed in views/oxblood_fb_eco1/.

=================================  ===========================================================
Item                               Release 1.1 against release 1.0
=================================  ===========================================================
Outline, pins, pin order, layers   unchanged: the LEF abstract is byte for byte that of 1.0,
                                   and sign-off's frozen check keeps ports, pins, pin order,
                                   outline, placement and clock tree
Ports and registers                unchanged in name, width and address; the behaviour of
                                   pairing and IRQ_STATUS changes as above
Clock tree                         unchanged; the ECO's 72 new registers hang on existing
                                   leaves, and 56 registers of 1.0 are removed
Hand-off SDC                       same constraints; the plain port budgets move by at most
                                   3.8 ps, since the mean register arrivals moved (below)
Liberty models                     rebuilt from the ECO layout at SS and FF
Power and supplies                 same grid and pins
=================================  ===========================================================

The clock insertion of the hand-off models, in ps from the clock's edge
at its pin (views/oxblood_fb_eco1/, insertion reports written with the
Liberty models), against the same figures of 1.0 (section 3.2):

=========  ==========================  ==========================
Clock      SS mean / latest            FF mean / latest
           1.0 -> 1.1                  1.0 -> 1.1
=========  ==========================  ==========================
clk_core   297.0 / 333.0 -> 296.0 /    194.0 / 217.4 -> 193.0 /
           331.0                       214.9
clk_buf    306.3 / 351.4 -> 308.7 /    199.5 / 225.5 -> 200.7 /
           353.2                       226.3
clk_port   300.6 / 340.5 -> 301.7 /    198.9 / 228.3 -> 199.6 /
           345.1                       230.0
clk_apb    131.1 / 144.0 -> 131.0 /    89.8 / 98.8 -> 89.7 / 98.8
           144.0
=========  ==========================  ==========================

The chip balances its side of the MAC ports to clk_port's mean, which
moved by 1.1 ps at SS and 0.7 ps at FF, and its forwarding engine and
time source to clk_core's, which moved by 1.0 ps at both corners: all
well inside the interfaces' margins, so a chip built for 1.0 needs no
change to its clocks. The clock report of the ECO layout (block's own
constraints, reports/clocks_ss.rpt and clocks_ff.rpt) passes at both
corners:

=============================  ==============  ==============  ==========
Figure                         SS 1.0 -> 1.1   FF 1.0 -> 1.1   Limit (ps)
=============================  ==============  ==============  ==========
clk_core latest arrival        349.2 -> 347.0  224.3 -> 221.9  350
clk_buf latest arrival         367.6 -> 369.3  232.5 -> 233.3  420
clk_port latest arrival        356.7 -> 361.1  235.3 -> 237.0  420
clk_core skew                  29.6 -> 29.6    16.8 -> 15.9    80
clk_buf skew                   30.7 -> 29.5    20.0 -> 19.4    80
clk_port skew                  29.5 -> 30.9    23.1 -> 24.7    80
Worst crossing pair            34.1 -> 35.2    22.5 -> 24.5    80
=============================  ==============  ==============  ==========

clk_core's latest arrival at SS is 3.0 ps under its limit in 1.1 (0.8
ps in 1.0). The ECO's routing is kept off the free tracks beside the
clk_core trunk, since wires there added coupling to the trunk and took
the arrival over the limit in a trial. The chip's software sees the two
behaviours above; its drivers should read IRQ_STATUS as "at least one
event since the last clear" and take the number of events from the
counters.

12 Release 1.2
==============

Release 1.2 is a new layout of the 1.1 RTL for less power and area. It
was signed off but never released, and release 1.3 (section 13) takes its
place in the chip. It was built by ``make rel12-gds`` and ``make
rel12-views`` at commit 8c7c1f5, under
build/oxblood_fb_rel12/, with its views committed in
views/oxblood_fb_rel12/. The function is that of 1.1, and so are the
ports, pins, pin order, layers and outline: the LEF abstract is byte for
byte that of 1.1 (and 1.0), and sign-off's frozen check holds ports,
pins, pin order and outline to the 1.1 layout. What the chip sees of the
new layout is listed below.

=================================  ===========================================================
Item                               Release 1.2 against release 1.1
=================================  ===========================================================
Outline, pins, pin order, layers   unchanged (LEF abstract identical, frozen check)
Ports and registers                unchanged in name, width, address and behaviour
Timing models                      rebuilt from the new layout at SS and FF; the plain port
                                   budgets move by up to 12.1 ps, on the APB ports up to
                                   38.8 ps (below)
Clock tree                         new; insertion and skew below
Scan chains                        the same eight chains of 4,399 to 4,400 flops between
                                   the same ports, stitched in a new order (by clock leaf)
Power                              101.70 mW at SS on the workload against 102.74 (standard
                                   cells 30.30 mW against 31.35, SRAMs unchanged); static IR
                                   drop 1.61% at the same feed points
Power and supplies                 same grid and pins
=================================  ===========================================================

The clock insertion of the hand-off models, in ps from the clock's edge
at its pin (views/oxblood_fb_rel12/, insertion reports written with the
Liberty models), is given against 1.1:

=========  ==========================  ==========================
Clock      SS mean / latest            FF mean / latest
           1.1 -> 1.2                  1.1 -> 1.2
=========  ==========================  ==========================
clk_core   296.0 / 331.0 -> 284.0 /    193.0 / 214.9 -> 189.5 /
           327.2                       213.9
clk_buf    308.7 / 353.2 -> 287.3 /    200.7 / 226.3 -> 187.9 /
           333.7                       221.6
clk_port   301.7 / 345.1 -> 313.8 /    199.6 / 230.0 -> 205.9 /
           352.3                       231.5
clk_apb    131.0 / 144.0 -> 167.6 /    89.7 / 98.8 -> 116.4 /
           182.7                       127.0
=========  ==========================  ==========================

The plain budgets of the hand-off SDC move with the registers' arrivals:
at SS the MAC ports' by 2.3 to 6.4 ps, the forwarding and time ports' by
11.8 to 12.1 ps (their registers' clock comes earlier), and the APB
ports' by 34.4 to 38.8 ps (clk_apb comes later); at FF by at most 4.9 ps
and, on the APB ports, 28.3 ps. A chip closed on 1.1 should time its
MAC, forwarding and time interfaces again with the 1.2 models; the APB
moves lie well inside its 5 ns budgets. The clock
report of the new layout passes at both corners:

=============================  ==============  ==============  ==========
Figure                         SS 1.1 -> 1.2   FF 1.1 -> 1.2   Limit (ps)
=============================  ==============  ==============  ==========
clk_core latest arrival        347.0 -> 347.6  221.9 -> 222.5  350
clk_buf latest arrival         369.3 -> 354.1  233.3 -> 230.2  420
clk_port latest arrival        361.1 -> 372.7  237.0 -> 240.1  420
clk_core skew                  29.6 -> 34.6    15.9 -> 20.6    80
clk_buf skew                   29.5 -> 40.1    19.4 -> 30.8    80
clk_port skew                  30.9 -> 31.8    24.7 -> 20.0    80
Worst crossing pair            35.2 -> 51.6    24.5 -> 34.7    80
=============================  ==============  ==============  ==========

clk_core's latest arrival at SS is 2.4 ps under its limit. Its root gate
hangs on the clock mux with no buffer ahead of it, so clk_core now leads
the divided clocks by more than in 1.1, and the worst crossing pair
(clk_buf to clk_port) rose to 51.6 ps at SS, inside its 80 ps limit.

13 Release 1.3
==============

Release 1.3 is the 1.1 RTL with seven functional defects repaired
(Interface Datasheet, section 7), laid out again from synthesis by ``make
gds`` and ``make views`` with the stages of release 1.2. Its hand-off
views are committed in views/. The LEF abstract is byte for byte that of
1.1 (``make check-pins`` holds its pins and outline to 1.1's), so the
block drops into the place of 1.1. What the chip sees is listed below.

=================================  ===========================================================
Item                               Release 1.3 against release 1.1
=================================  ===========================================================
Outline, pins, pin order, layers   unchanged (LEF abstract identical)
Ports and registers                unchanged in name, width and address; the behaviour
                                   changes as the datasheet's section 7 lists
Forwarding engine                  a descriptor of a frame discarded at ingress is discarded
                                   at once (DESC_STALE) and never holds fwd_ready at 0
Software                           BUFFER_FULL now means a frame discarded for want of a
                                   cell; events after the first two clk_apb cycles of an APB
                                   reset are never lost
Hand-off SDC                       the handshake levels into their synchronizers are bounded
                                   to 1600 ps (internal pins only); the plain port budgets
                                   move as below
Timing models                      rebuilt from the new layout at SS and FF
Clock tree                         new; the root clock gates are ICGx4
Power                              103.12 mW at SS on the workload against 102.74 (standard
                                   cells 31.76 mW against 31.35, SRAMs unchanged); static IR
                                   drop 1.60% at the same feed points
Power and supplies                 same grid and pins
=================================  ===========================================================

The clock insertion of the hand-off models, in ps from the clock's edge
at its pin (insertion reports written with the Liberty models), is given
against 1.1:

=========  ==========================  ==========================
Clock      SS mean / latest            FF mean / latest
           1.1 -> 1.3                  1.1 -> 1.3
=========  ==========================  ==========================
clk_core   296.0 / 331.0 -> 267.2 /    193.0 / 214.9 -> 179.3 /
           308.6                       200.9
clk_buf    308.7 / 353.2 -> 302.1 /    200.7 / 226.3 -> 203.0 /
           339.9                       228.0
clk_port   301.7 / 345.1 -> 291.6 /    199.6 / 230.0 -> 195.8 /
           350.2                       236.0
clk_apb    131.0 / 144.0 -> 131.0 /    89.7 / 98.8 -> 88.4 /
           143.5                       97.4
=========  ==========================  ==========================

The plain budgets of the hand-off SDC move with the registers' mean
arrivals: at SS the MAC ports' by 11.1 to 14.1 ps, the forwarding and
time ports' by 27.8 to 29.7 ps (their registers' clock comes earlier),
and the APB ports' by 0.5 ps; at FF by at most 6.4, 14.2 and 1.6 ps. A
chip closed on 1.1 should time its MAC, forwarding and time interfaces
again with the 1.3 models. The clock report of the new layout passes at
both corners:

=============================  ==============  ==============  ==========
Figure                         SS 1.1 -> 1.3   FF 1.1 -> 1.3   Limit (ps)
=============================  ==============  ==============  ==========
clk_core latest arrival        347.0 -> 327.3  221.9 -> 208.8  350
clk_buf latest arrival         369.3 -> 358.5  233.3 -> 235.9  420
clk_port latest arrival        361.1 -> 368.9  237.0 -> 244.0  420
clk_core skew                  29.6 -> 43.2    15.9 -> 22.8    80
clk_buf skew                   29.5 -> 32.9    19.4 -> 24.9    80
clk_port skew                  30.9 -> 50.8    24.7 -> 36.0    80
Worst crossing pair            35.2 -> 50.9    24.5 -> 37.5    80
=============================  ==============  ==============  ==========

clk_core's latest arrival at SS is 22.7 ps under its limit. Each root
clock gate is now an ICGx4, which took about 10 ps off clk_core's latest
arrival on the trial layouts of run 016. The chip should balance to the
insertion of the models rather than to the limits.

14 Release 1.4
==============

Release 1.4 is the 1.3 RTL with two functional defects repaired
(Interface Datasheet, section 7), laid out again from synthesis by ``make
gds`` and ``make views``. Its core rows reach to 0.27 um of the die edge
so that the block starts at 52.7% utilization in the same outline. The
LEF abstract is byte for byte that of 1.3 and 1.1 (``make check-pins``
holds its pins and outline to 1.1's), so the block drops into the same
place. What the chip sees is listed below.

=================================  ===========================================================
Item                               Release 1.4 against release 1.3
=================================  ===========================================================
Outline, pins, pin order, layers   unchanged (LEF abstract identical)
Core rows                          reach to 0.27 um of the die edge in place of 1.08 um
                                   (section 2.1); nothing changes at the pins
Ports and registers                unchanged in name, width and address
Gate schedules                     a frame needs a window 6 bytes (4.8 ns) longer than in 1.3
                                   to start, since the fit is tested with a margin of 22 byte
                                   times; no frame ends after its gate closes
Transmit order                     the next frame of a class is kept, while it still fits, once
                                   the frame ahead has 80 bytes or fewer left to offer, so a
                                   frame of a higher queue that arrives in the last 24 port
                                   cycles of a frame can go one frame later
Hand-off SDC                       the plain port budgets move as below
Timing models                      rebuilt from the new layout at SS and FF
Clock tree                         new; the divided root gates hang behind one buffer on the
                                   clock mux, and the clk_core branch has full-drive buffers
Power                              103.43 mW at SS on the workload against 103.12 (standard
                                   cells 32.07 mW against 31.76, SRAMs unchanged); static IR
                                   drop 1.63% at the same feed points
Power and supplies                 same grid and pins
=================================  ===========================================================

The clock insertion of the hand-off models, in ps from the clock's edge
at its pin (insertion reports written with the Liberty models), is given
against 1.3:

=========  ==========================  ==========================
Clock      SS mean / latest            FF mean / latest
           1.3 -> 1.4                  1.3 -> 1.4
=========  ==========================  ==========================
clk_core   267.2 / 308.6 -> 282.8 /    179.3 / 200.9 -> 194.8 /
           321.0                       222.3
clk_buf    302.1 / 339.9 -> 296.5 /    203.0 / 228.0 -> 197.3 /
           335.1                       222.0
clk_port   291.6 / 350.2 -> 311.4 /    195.8 / 236.0 -> 210.2 /
           348.2                       238.3
clk_apb    131.0 / 143.5 -> 132.7 /    88.4 / 97.4 -> 88.8 /
           145.8                       97.8
=========  ==========================  ==========================

The plain budgets of the hand-off SDC move with the registers' mean
arrivals: at SS the MAC ports' by 6.8 to 7.8 ps, the forwarding and time
ports' by 13.6 to 17.7 ps (their registers' clock comes later), and the
APB ports' by 1.7 ps; at FF by at most 5.5, 16.8 and 0.5 ps. A chip closed
on 1.3 should time its forwarding and time interfaces again with the 1.4
models. The clock report of the new layout passes at both corners:

=============================  ==============  ==============  ==========
Figure                         SS 1.3 -> 1.4   FF 1.3 -> 1.4   Limit (ps)
=============================  ==============  ==============  ==========
clk_core latest arrival        327.3 -> 340.7  208.8 -> 230.6  350
clk_buf latest arrival         358.5 -> 354.7  235.9 -> 230.3  420
clk_port latest arrival        368.9 -> 367.9  244.0 -> 246.6  420
clk_core skew                  43.2 -> 37.2    22.8 -> 30.7    80
clk_buf skew                   32.9 -> 31.4    24.9 -> 20.5    80
clk_port skew                  50.8 -> 25.9    36.0 -> 22.7    80
Worst crossing pair            50.9 -> 56.0    37.5 -> 37.4    80
=============================  ==============  ==============  ==========

clk_core's latest arrival at SS is 9.3 ps under its limit. The chip
should balance to the insertion of the models rather than to the limits.

15 Release 1.5
==============

Release 1.5 is the 1.4 RTL with one functional defect repaired
(Interface Datasheet, section 7), laid out again from synthesis by ``make
gds`` and ``make views`` in the core rows of 1.4. The LEF abstract is byte
for byte that of 1.4, 1.3 and 1.1 (``make check-pins``), so the block
drops into the same place. What the chip sees is listed below.

=================================  ===========================================================
Item                               Release 1.5 against release 1.4
=================================  ===========================================================
Outline, pins, pin order, layers   unchanged (LEF abstract identical)
Core rows, starting utilization    unchanged, 52.7% (standard cells 25,011.5 um2 at scan size)
Ports and registers                unchanged in name, width and address
MAC transmit port                  a frame whose first beat waits behind a beat that the MAC
                                   holds is given up at a held edge where it no longer fits or
                                   is no longer the next frame of its class; its first beat is
                                   then not offered, mac_tx_valid can fall, and the frame
                                   waits in its queue (datasheet section 4.2)
Preemption                         an express frame that is no longer eligible when it could
                                   start after its cut is not sent, and the cut frame resumes
                                   with a continuation fragment at once (datasheet section 5.2)
Transmit with mac_tx_ready at 1    unchanged: line rate, start bands and first-beat times of
                                   sections 4.2 and 6
Hand-off SDC                       the plain port budgets move as below
Timing models                      rebuilt from the new layout at SS and FF
Clock tree                         new; the core branch is trimmed against its crossing pairs
                                   (one stage ahead of the core gate in this layout), and the
                                   divider enable registers sit at the core window's early end
Power                              103.54 mW at SS on the workload against 103.43 (standard
                                   cells 32.17 mW against 32.07, SRAMs unchanged); static IR
                                   drop 1.63% at the same feed points
Power and supplies                 same grid and pins
=================================  ===========================================================

The clock insertion of the hand-off models, in ps from the clock's edge
at its pin (insertion reports written with the Liberty models), is given
against 1.4:

=========  ==========================  ==========================
Clock      SS mean / latest            FF mean / latest
           1.4 -> 1.5                  1.4 -> 1.5
=========  ==========================  ==========================
clk_core   282.8 / 321.0 -> 270.8 /    194.8 / 222.3 -> 187.6 /
           310.9                       218.2
clk_buf    296.5 / 335.1 -> 299.9 /    197.3 / 222.0 -> 201.9 /
           335.0                       226.2
clk_port   311.4 / 348.2 -> 296.2 /    210.2 / 238.3 -> 201.0 /
           332.5                       226.6
clk_apb    132.7 / 145.8 -> 130.9 /    88.8 / 97.8 -> 88.7 /
           143.6                       97.1
=========  ==========================  ==========================

The plain budgets of the hand-off SDC move with the registers' mean
arrivals: at SS the MAC ports' by 12.3 to 16.1 ps, the forwarding and
time ports' by 9.9 to 14.1 ps and the APB ports' by 1.6 to 2.0 ps, the
input budgets down and the output budgets up; at FF by at most 10.2, 7.8
and 0.2 ps. A chip closed on 1.4
should time its MAC, forwarding and time interfaces again with the 1.5
models. The clock report of the new layout passes at both corners:

=============================  ==============  ==============  ==========
Figure                         SS 1.4 -> 1.5   FF 1.4 -> 1.5   Limit (ps)
=============================  ==============  ==============  ==========
clk_core latest arrival        340.7 -> 330.6  230.6 -> 226.5  350
clk_buf latest arrival         354.7 -> 354.7  230.3 -> 234.5  420
clk_port latest arrival        367.9 -> 352.2  246.6 -> 235.0  420
clk_core skew                  37.2 -> 40.2    30.7 -> 38.7    80
clk_buf skew                   31.4 -> 29.7    20.5 -> 21.0    80
clk_port skew                  25.9 -> 27.1    22.7 -> 20.6    80
Worst crossing pair            56.0 -> 57.8    37.4 -> 43.4    80
=============================  ==============  ==============  ==========

clk_core's latest arrival at SS is 19.4 ps under its limit. The chip
should balance to the insertion of the models rather than to the limits.
