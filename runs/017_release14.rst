.. ===========================================================================
.. 017_release14.rst : repairs, floorplan and sign-off of release 1.4
.. ===========================================================================

=================================================================
Run 017: Release 1.4, Two Repairs of 1.3 and the 52% Floorplan
=================================================================

Release 1.4 is the RTL of release 1.3 with two functional defects
repaired, laid out once from synthesis in a core that starts at 52.7%
utilization inside the outline and pins of release 1.1. Each repair went
in with a bench case written from the Interface Datasheet by someone other
than the repair's author, and the layout was built by ``make gds`` and
signed off.

1 Repairs and their cases
=========================

Both cases failed on the 1.3 sources and pass on 1.4, in the simulator
with seeds 1 and 2 (and seeds 3 to 6 on 1.3), and in sign-off's own bench
run. The sign-off bench allows twelve runs, so each case runs inside an
existing run: the fixed-egress rate passes at the end of random_ready,
and the gate-close rounds at the end of gates, after the schedules are
stopped. Both can also be run alone (``+test=line_rate``,
``+test=gate_close``). Sign-off's faults check plants the 1.3 code of
each repair (tests/cases/release13_*.patch) and requires the run that
holds its case to fail.

==============  ======================================  ======================================  ====================
Defect          Cause in 1.3                            Repair                                  Case (run)
==============  ======================================  ======================================  ====================
line rate       a staged frame was dropped as soon as   the staged frame of a class is kept,    transmit_fixed_egress
                a frame of a higher queue of its class  while it still fits, once the frame     (random_ready)
                arrived, also when the frame ahead      ahead has 80 bytes or fewer left to
                ended before the better frame could be  offer; the slot fetches only the best
                fetched, staged and started on two      queue of its class; no preemptable
                words (10 port cycles)                  frame is kept while an express frame
                                                        is staged
gate close      the fit was tested with a margin of 16  the margin is 22 byte times, which      gates_close (gates)
                byte times, which did not cover the     covers a window count 4.8 ns old and
                age of the window count and the port    four port cycles to the first beat
                cycles from the test to the first beat  (an express frame after its cut)
==============  ======================================  ======================================  ====================

The line-rate case sends 64-byte frames from every port p to port
(p + k) mod 8 for k = 1 to 7, with random queues and queues in turn, in
three class settings (all preemptable, all express, the default mix), and
measures 1280 port cycles with 39 or more frames queued on every port. On
1.3 it gave 7 to 8 of 21 passes with a port under 0.99 (lowest 0.943 with
seed 2); on 1.4 the lowest pass is 0.9922 (a mixed-class pass). With
QUEUES_PER_PORT 8, in a copy outside the repository, 1.3 fell to 0.825 and
1.4 passed every test with seeds 1 and 2.

The gate-close case runs ten rounds of one-entry windows 33 ns longer
than the frame, a window swept from 34 to 60 ns longer, two-entry windows
40 to 42 ns longer and five-entry lists of 61- and 75-byte frames, in
random classes, and times every start from the clk_port edge at which its
first beat appears, in the design's own time. On 1.3 it found 11 to 16
frames per run ending 0.01 to 1.56 ns after their gate closed; on 1.4
none, and frames in swept windows started from 40.4 ns past their
transmission and waited up to 34.4 ns past it (seed 1).

The keep bound of 80 bytes comes from the refetch time measured on the
1.3 RTL over about 7,400 drops (full-load rate runs and six other runs):
15 port cycles at most, 7 to 8 most often. A drop now needs more than 80
bytes left, 21 port cycles, so the refetch keeps 6 cycles in hand. The
start margin comes from the path from the window count to the first
beat: 4.8 ns of count age (three core cycles in the time input and two
port cycles in the gate engine, less its 5 ns lead, and up to 1 ns of
whole ns) and at most four port cycles to the first beat, 17.6 ns in all.
The start bands and first-beat times of the datasheet's section 4.2 come
from a measurement with a scratch copy of the bench outside the
repository: on the repaired fit check, frames in one-entry windows started
from 36.6 ns past their transmission and waited up to 39.2 ns past it,
frames whose window ran into the next entry started from 43.2 ns and
waited up to 45.8 ns, and a frame paired in an open window started with
42.6 ns left and waited with 42.4 ns. On the final RTL the same copy
timed 160 starts of each kind in windows 45 to 120 ns longer than the
frame (seeds 1 and 2): the first beat came at most 35.8 ns after the gate
opened in one-entry windows and at most 42.3 ns in windows into the next
entry, against the datasheet's 37 and 44 ns.

2 Starting utilization
======================

Release 1.3 started at 53.3% in the outline that the RTL freeze set
(374.112 by 233.820 um, 858 rows of 6,888 sites inside a core margin of
1.08 um), against the specification's 52% and the floorplan check's
tolerance of one point. The die, its area goal (87,475 um2) and the pins
of release 1.1 stay, so the attempts worked inside the die.

=======================================  ===========  ==========================================
Attempt                                  Start        Result
=======================================  ===========  ==========================================
core margin 0.54 um, 1.3 clock stage     52.9%        clk_core 350.7 ps at SS, over its limit
(run 016, trial 11)
core margin 0                            52.5%        two wires at east pins (apb_prdata[8],
                                                      apb_pslverr) shorted in extraction; not
                                                      taken
maximum synthesis effort                 53.26%       36 um2 less cell area (0.14%); not taken
core margin 0.27 um with the clock       52.7%        taken: clk_core 340.7 ps at SS on the
stage below                                           1.4 RTL (section 3)
=======================================  ===========  ==========================================

With a smaller core margin the supply straps moved with the core edge,
and the M7 straps that form the supply pins would have left the pins of
1.1, which ``make check-pins`` refuses (trial 11 would have failed it
too). The grid now counts its strap offsets from the 1.1 core edge and
cuts the M7 straps back to the 1.1 span, which changes nothing at
1.08 um. The floorplan check's own test no longer needs the open list: it
moves rows off the core of the good floorplan and must see the miss.

3 Clock tree
============

clk_core's insertion limit (350 ps at SS) lies 70 ps under the divided
clocks'. The tree builder balances the three gated trees against each
other, so the core tree takes the depth that the divided trees (31,000
sinks against 3,500) need, and its latest arrival moved by 20 to 25 ps
between placements of the same netlist. The following causes were found
on the latest paths and mended in the clock stage (flow/rel12/cts.tcl),
each judged on a whole layout to the routed, filled database with the
clock report at SS.

- The three divider enable registers hang on the clock mux ahead of the
  root gates, and the tree builder balanced them against the whole tree
  with a string of single-load buffers of 21 ps each: 11 in the 1.08 um
  margin, 12 in the 0.54 um margin, where the divided trees came one
  level deeper and the enable registers came last of clk_core at
  350.7 ps. The string is now cut from the mux end until the registers
  lie a quarter into the window of the core gate's registers.
- On the clock paths of the latest core registers, single-load tree
  buffers whose next buffer lies within 40 um go, as long as every
  register below stays half the skew limit above the earliest one.
  Cutting every such buffer took a core to port crossing pair to
  79.7 ps.
- The clock mux (AO22x2, the kit's largest AO22) drove the three root
  gates and the enable string and spent 40 to 51 ps at SS. The two
  divided root gates and the enable string now hang behind one root
  buffer beside the mux, so the mux drives the core gate and that buffer
  alone.
- The core tree's x8 and x12 buffers drove up to 30 registers at 30 to
  40 ps a level; every buffer of the core tree is now a BUFx16f, and its
  inferred clock gates, which the tree builder leaves in L or R cells,
  take the SLVT cell of their size.

On the 1.3 netlist the first two cuts took trial 11's layout (0.54 um)
from 350.7 to 329.9 ps and a 0.27 um layout from 351.6 to 339.8 ps, with
setup at +22.0 and +25.6 ps in the flow. On the 1.4 netlist the whole
core tree sat 15 ps later, so the last two changes followed.

Trials on the 1.4 RTL (flow figures after fill; insertion is clk_core's
latest register arrival at SS from the clock report):

=====  ===============================================  ======  =========  ========  =======
Trial  Floorplan and clock stage                        Start   Insertion  Setup ps  Hold ps
=====  ===============================================  ======  =========  ========  =======
1      1.08 um, clock stage of 1.3                      53.3%   348.6      +35.9     +4.5
2      0.27 um, enable string and late-path cuts        52.7%   355.4      +17.9     +7.7
3      2 with the core tree at full drive               52.7%   349.0      +0.2      +6.8
4      3 with the core tree's gates in SLVT             52.7%   349.4      +48.3     +7.0
5      4 in a 0.54 um margin                            52.9%   354.1      +7.8      +6.8
6      4 with the divided gates behind a buffer         52.7%   340.7      +49.8     +8.7
7      6 in a 0.54 um margin                            52.9%   341.7      +1.4      +6.7
=====  ===============================================  ======  =========  ========  =======

Trial 6 is the signed-off layout. Built again from an empty folder with
eight threads in place of seven, it gave the same final.def (md5
f799ac74...). Trial 3's setup path (+0.2 ps) ran inside the egress
merge, from word_hot to pipe_data through the word multiplexer's fan-out
of about a thousand loads, launched from a register behind a second leaf
buffer 42 ps later than its capture; it moves with each placement (trials
3, 5 and 7) and stays the design's weakest path.

4 Sign-off
==========

The layout of trial 6, built by ``make gds`` and ``make views
THREADS=8`` at commit 27a504e (final.def md5 f799ac74...), was signed
off with ``signoff run signoff/oxblood_fb.toml -j 10 --record`` in 63
minutes (runs/017_signoff.txt):

.. code-block:: text

   SIGNOFF PASS oxblood_fb: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=1.4801e+05 ... core_area_um2=87147 cell_area_um2=26937
            power_mw=103.43 period_ns=0.8 setup_slack_ns=0.054956 hold_slack_ns=0.007838

The faults check passed 8 of 8: the 1.3 code of both repairs and the 1.1
code of the six earlier ones each failed the bench run that holds its
case. The 1.1 transmit patch was rebuilt on top of the new frame choice,
since its earlier form no longer applied.

===============================  ==================  ==================
Figure                           Release 1.3 (016)   Release 1.4 (017)
===============================  ==================  ==================
starting utilization             53.3%               52.7%
setup SS / TT / FF (ps)          +67.5 / +206.8 /    +55.0 / +172.1 /
                                 +251.8              +228.0
hold SS / TT / FF (ps)           +28.6 / +16.4 /     +32.2 / +18.6 /
                                 +7.8                +7.8
clk_core insertion SS (ps)       327.3               340.7
worst crossing pair SS (ps)      50.9                56.0
cells (sign-off count)           147,990             148,009
cell area (um2)                  26,899              26,937
power at SS, workload (mW)       103.12              103.43
static IR drop                   1.60%               1.63%
hold buffers added by the flow   3,910               3,034
global routing overflow          4 edges             1 edge
coverage lines / branches        99.7% / 99.6%       99.7% / 99.5%
mutants all / control            28 of 30 / 18 of    28 of 30 / 18 of
                                 20                  20
===============================  ==================  ==================

On the same layout the project's checks passed: the clock report at SS
and FF, ``make check-floorplan`` (52.7%, with the open list holding no
utilization row), ``make check-layout`` (SLVT 2.3% of the cells,
utilization 55.0%), ``make xcheck``, ``make scan-flush`` (35,931 flops in
eight chains), ``make equiv-final`` (20 steps), ``make check-views``
(worst arc +1.12 ps), ``make check-pins`` (911 pins and the outline equal
to 1.1's) and ``make hold-causes``.

5 Not checked
=============

The release run with the release bars was not made. The gate-close case
shows no frame over its close in its rounds; windows into the next entry
were tried with one split of the window over the two entries, and the
start of a preemptable frame after an express frame rests on the
derivation, since no run produced that order at a window's edge. With
mac_tx_ready at 0 a decided start has no bound (datasheet section 4.2).
The datasheet's 24 port cycles for a late higher-queue frame is derived
from the 80-byte bound, not measured. The lowest fixed-egress pass is
0.9906; its loss comes from the queue table serving slots in turn, which
was measured and not changed.
