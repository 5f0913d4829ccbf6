.. ===========================================================================
.. 018_release15.rst : first beats behind the MAC, clock trim, release 1.5
.. ===========================================================================

=====================================================================
Run 018: Release 1.5, First Beats Held Behind the MAC
=====================================================================

Release 1.5 is the RTL of release 1.4 with one functional defect
repaired, laid out once more from synthesis in the outline, pins and
52.7% starting utilization of release 1.4. The case that shows the defect
was written from the Interface Datasheet by someone other than the
repair's author. The layout needed a change of the clock stage, which is
described in section 3.

1 Defect, repair and case
=========================

A frame whose start was decided while its gate was open was offered
whenever the MAC took the beat ahead of it. The transmit registers hold a
refused beat with room left behind it, so the first beat of the next
frame was decided and then waited behind the held beat for as long as
the MAC held it, and the fit, tested only at the decision, no longer
covered it. An express frame for which a preemptable frame was cut also
started when it had lost its eligibility. Releases 1.3 and 1.4 both do
this.

In 1.5 the merge engine tells the slot of a start only when the first
beat is loaded into the transmit registers. Until then, at every clk_port
edge at which the MAC refuses a beat, the engine reads the slot's eligible
bit, which tests the fit again with the 22-byte margin. Where the frame is
no longer eligible the first beat is blocked at the transmit registers,
and the port's next turn takes the frame back: its beats leave the beat
registers, its class is idle again and the frame is fresh in its slot,
which still holds it. An express frame after its cut starts only while
it is eligible, otherwise it is dropped from staging and the cut frame
resumes. No frame is kept in a port cycle in which the transmit registers
report a refused beat.

The case (tb/oxb_tb_cases_hold.svh) runs at the end of the gates run,
after the close rounds, and alone with ``+test=mac_hold``:

===============================  ===================================  ===================================
Part                             Release 1.4                          Release 1.5
===============================  ===================================  ===================================
last beat of a 1000-byte frame   the 64-byte frame behind it offers   it waits for the next window and
held from 838 to 2203 ns of a    its first beat 203.7 ns after the    offers its first beat 36.4 ns into
2000 ns window, both classes     close and is sent whole              it; controls held to 1500 ns start
                                                                      at 1502 ns
cut beat held 200 ns past the    the express frame starts 200.8 ns    the cut frame resumes at once and
close of its express window      after its close                      the express frame goes 30.0 ns
                                                                      into the next window
random schedules on all ports,   4 to 11 frames per seed over their   none over their close over seeds 1
holds of 20 to 300 port cycles   close                                to 6; least spare 6.5 ns
===============================  ===================================  ===================================

The model now accepts a continuation right behind a cut beat that the
MAC held. With QUEUES_PER_PORT 8, in a copy outside the repository, the
case fails on 1.4 and passes on 1.5. Sign-off's faults check plants the
1.4 code (tests/cases/release14_first_beat.patch) and requires the gates
run to fail. The patches that plant the 1.1 and 1.3 code were merged
onto the new code and still fail their runs.

A first version counted, for each decided start, the spare port cycles
of its window and spent one at each held edge. Its slack adders took
the synthesized count to 150,894 cells, over sign-off's limit of 150,000
(150,550 in its count), and the starting utilization to 53.2%. Reading
the eligible bit at each held edge bounds the wait as well, since that
bit carries the same margin, and gives 148,184 cells and 52.7%. The same
case failed once on the first version (seed 3): a decided express frame
of queue 0 went ahead of queue 3's after a held cut beat, which the
eligibility test at held edges and the keep rule's reading of the held
beat now prevent.

With mac_tx_ready at 1 nothing is taken back. The gate-close rounds give
the figures of 1.4 (least window past a frame that started 40.4 ns), the
fixed-egress rate passes stay over 0.99 (lowest 0.9930 over seeds 1 to
3), and the 12 runs of design.json pass.

2 Floorplan
===========

The outline, pins, core rows and grid are those of 1.4. The floorplan
check reads a starting utilization of 52.7% (``make check-floorplan``),
and the LEF abstract is byte for byte that of 1.1 (``make check-pins``).

3 Clock tree
============

The first layout of the 1.5 RTL passed timing but failed the clock
report's crossing pairs: 113.9 ps from clk_core to clk_port and 115.1 ps
back, against 80, with clk_core's latest register at 302.7 ps. The tree
builder had made every divided path one level deeper than in 1.4 (clk_port
at depth 8 from its gate against 7), and balanced the core branch with a
buffer ahead of the core gate and single-load buffers inside it. The
clock stage takes exactly those off for clk_core's insertion limit, so
the core registers ended 2 to 3 levels shallower than their clk_port
partners.

The clock stage now trims the core branch against its crossing pairs.
After the tree and before any hold repair, stages of BUFx4 or BUFx16f,
whichever comes nearer the aim, go in at the core gate's clock input
until the worst pair on estimated wires is 70 ps. At the routed stage
more may go in, until the worst pair lies as far under its limit as the
latest core register under its own. Stages put in only at the routed
stage left the core to port paths with hold buffers sized for the old
skew (clk_port setup +0.4 ps), which is why the tree step comes first. The
divider enable registers, aimed a quarter into the core window, came last
of clk_core once the window moved (351.1 ps), and now aim at its early
end, since the estimate reads the window 45 to 51 ps high and their
buffer string only about 17 ps high.

Trials (insertion and pairs from the clock report at SS, setup and hold
from the flow after fill):

=====  ===============================================  ==========  ======  ========  =======
Trial  RTL and clock stage                              Insertion   Pairs   Setup ps  Hold ps
=====  ===============================================  ==========  ======  ========  =======
1      first version, clock stage of 1.4                329.2       76.0    +8.3      +7.0
2      1 with the priority fix                          302.7       115.1   +23.1     +6.5
3      2 with 2 stages at the routed stage              344.4       67.6    +0.4      +6.5
4      2 with 2 stages at the tree                      351.0       64.9    +5.7      +6.7
5      4 with the nearer of two stage cells             351.1       71.6    +18.2     +6.6
6      5 with the enable registers at the window's end  340.7       73.4    +29.1     +6.9
7      eligibility re-test, clock stage of 6            330.6       57.8    +4.3      +6.2
=====  ===============================================  ==========  ======  ========  =======

Trial 7 is the signed-off layout. Its tree came out shallower again: the
tree step found 76.2 ps on estimated wires and put no stage in, and the
routed step put one in (22.9 ps). Its weakest setup path is again the one
inside the egress merge, from word_hot to pipe_data (+4.3 ps in the flow).

4 Sign-off
==========

The layout of trial 7, built by ``make gds`` and ``make views
THREADS=8`` at commit b6adb5b (final.def md5 7ecb28ef...), was signed off
with ``signoff run signoff/oxblood_fb.toml -j 10 --record`` in 65 minutes
(runs/018_signoff.txt):

.. code-block:: text

   SIGNOFF PASS oxblood_fb: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=1.4816e+05 ... core_area_um2=87147 cell_area_um2=26868
            power_mw=103.54 period_ns=0.8 setup_slack_ns=0.012404 hold_slack_ns=0.006245

The faults check passed 9 of 9: the 1.4 code of the new repair, the 1.3
code of both earlier repairs and the 1.1 code of the six before them each
failed the bench run that holds its case.

===============================  ==================  ==================
Figure                           Release 1.4 (017)   Release 1.5 (018)
===============================  ==================  ==================
starting utilization             52.7%               52.7%
setup SS / TT / FF (ps)          +55.0 / +172.1 /    +12.4 / +205.2 /
                                 +228.0              +252.3
hold SS / TT / FF (ps)           +32.2 / +18.6 /     +19.9 / +12.4 /
                                 +7.8                +6.2
clk_core insertion SS (ps)       340.7               330.6
worst crossing pair SS (ps)      56.0                57.8
cells (sign-off count)           148,009             148,164
cell area (um2)                  26,937              26,868
power at SS, workload (mW)       103.43              103.54
static IR drop                   1.63%               1.63%
hold buffers added by the flow   3,034               3,066
global routing overflow          1 edge              4 edges
coverage lines / branches        99.7% / 99.5%       99.7% / 99.5%
mutants all / control            28 of 30 / 18 of    29 of 30 / 18 of
                                 20                  20
===============================  ==================  ==================

The setup path at SS (+12.4 ps) ends at a register of the time input,
timed against the port budget of time_ns. The mutants are drawn from the
RTL, so the draw changed with it; the survivors are now 9, 101 and 108.

On the same layout the project's checks passed: the clock report at SS
and FF, ``make check-floorplan`` (52.7%), ``make check-layout`` (SLVT
2.7% of the 167,314 cells, utilization 54.9%), ``make xcheck``, ``make scan-flush`` (35,959 flops in
eight chains), ``make equiv-final`` (20 steps), ``make check-views``
(worst arc +1.26 ps), ``make check-pins`` (911 pins and the outline equal
to 1.1's) and ``make hold-causes`` (3,066 hold buffers over the five
stages).

5 Not checked
=============

The release run with the release bars was not made. The random part of
the case runs six seeds in the simulator and one in sign-off's bench. A
frame held behind the MAC is given up at the first held edge at which it
no longer fits with the full margin, which can be a few port cycles
before it would stop fitting. The model accepts any continuation right
behind a held cut beat without checking that the express frame no longer
fits, and it would report as an error a cut whose express frame loses
its eligibility in the one port cycle before it can start with
mac_tx_ready at 1, which the datasheet allows and no run produced. The
crossing pairs now hold through a trim that is measured on each layout;
clk_core's latest register has 19.4 ps of room and the worst pair 22.2
ps.
