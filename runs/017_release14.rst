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
