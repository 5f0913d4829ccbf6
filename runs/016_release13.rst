.. ===========================================================================
.. 016_release13.rst : repairs, layout and sign-off of release 1.3
.. ===========================================================================

===========================================================
Run 016: Release 1.3, Seven Repairs of 1.1 and a New Layout
===========================================================

Release 1.3 is the RTL of release 1.1 with seven functional defects
repaired and the clk_apb handshake levels bounded, laid out once from
synthesis. The sources of 1.1 were first put into rtl/, tb/ and model/
(the 1.1 patch applied to the tree, commit a0c2bb5), each repair then
went in with a bench case written from the Interface Datasheet by someone
other than the repair's author, and the layout was built by ``make gds``
with the stages of release 1.2 (flow/rel12) and signed off.

1 Repairs and their cases
=========================

Each case below failed on the 1.1 sources and passes on 1.3, in the
simulator with seeds 1 and 2, and in sign-off's own bench run. Sign-off's
faults check plants the release 1.1 code of each repair (the patches
tests/cases/release11_*.patch) and requires the run that holds its case
to fail: 6 of 6 passed in the function sign-off of commit 3f8506b (run in
/var/cache, 472 s for the faults).

======================  ====================================  ====================================  ==============================
Defect                  Cause in 1.1                          Repair                                Case (run)
======================  ====================================  ====================================  ==============================
1 descriptor hang       descriptors of frames discarded at    every discard at ingress, with or     buffer_full_link (errors)
                        ingress waited for a later frame,     without cells, is reported to
                        and only a late drop discarded them   pairing and arms the at-once discard
                        at once                               of older descriptors
2 pending change        the window one entry ahead ignored a  the next entry's window ends at a     gates_pending_change
                        pending change's time                 pending change's time, and windows    (config_change)
                                                              read empty while the time is found
3 express held back     a running frame's queue made express  a staged or running frame's queue     transmit_express_class_change
                        was the best express queue, which no  counts only for its own slot's class  (preemption)
                        slot could fetch
4 line rate             a dropped staged frame held its       the slot rewinds to the dropped       transmit_line_rate
                        slot's places; the shared arbiter     frame's base at once; read ports,     (random_ready)
                        served the lower slots first, so      link memories and the queue table
                        slots 3 and 7 starved; a frame        serve slots in turn; a frame starts
                        started on one staged word            on two staged words
5 write at core reset   the gate engine wrote the list two    no engine access under rst_port_pre;  reset_catches_writes
                        port cycles before the answer         the answer follows the write; the     (reset_core)
                                                              core side stops one port cycle after
                                                              fwd_reset rises
6 BUFFER_FULL           the allocator raised it when a spare  the ingress flags a discard for want  buffer_full_interrupt (errors)
                        could not be replaced                 of a cell, which alone sets it
7 events lost           irq_set was masked for five cycles    events are judged from the cycle the  events_after_apb_reset
                        while the acknowledge was not         synchronizers refill; a request up    (reset_apb)
                                                              from before the reset is
                                                              acknowledged unseen
======================  ====================================  ====================================  ==============================

On the 1.1 sources the cases gave, for example: BUFFER_FULL set for a
kept frame and not for the discard; fwd_ready 0 for 1,000 port cycles
with 2 of 39 waiting frames sent; five frames ending 50.6 to 342.8 ns
into a closed gate; an express cut 252 to 283 port cycles late and, under
hold, none in 400 cycles; gaps of 5 or 9 cycles inside fragments on port
3; three list writes ended with PSLVERR that still took effect; and
events 30.1 to 36.9 ns after the first clk_apb edge after an APB reset
setting no bit.

Two existing checks followed the new rules: the apb run now expects
DESC_ERROR with its receive discard, since the errored frame's descriptor
is discarded at once, and the reference model ends a stopped port's gate
window at a pending change, clears the held INTERVAL at a core reset, and
passes over a head frame already under way in its priority check.

The defect 4 repair needed two causes beyond those filed: the shared
arbiter (oxb_qm_arbiter) searches below its last winner first, so it is
not round robin, and slots reading a link entry whose enqueue link write
was pending kept that write waiting up to 11 port cycles in the hot-spot
run. The shared arbiter itself is unchanged, since the allocator and
pairing use it and changing it there reordered enqueues across ingress
streams.

2 The clk_apb handshake bound
=============================

constraints/func.sdc and the hand-off SDC bound the paths from each
handshake level (request, reset_ack, acknowledge, reset_flag, the four
event requests and acknowledges) into its synchronizer's first stage to
1600 ps from the other clock group, half a clk_port period. Two levels
launched one clk_port period apart then arrive in order with 1600 ps
between them. On the 1.2 layout the twelve paths took 155 to 292 ps at SS.

3 Layout trials
===============

Each layout below ran ``make gds`` to the routed, filled layout (about six
minutes on eight threads) and the clock report at SS. Insertion is
clk_core's latest register arrival at SS (limit 350 ps); setup and hold
are the flow's own figures after fill.

=====  ========================================  =========  ========  ========  ==========================
Trial  RTL and change                            Insertion  Setup ps  Hold ps   Result
                                                 ps
=====  ========================================  =========  ========  ========  ==========================
1      1.1 sources, new make targets             347.6      \-        \-        final.def equal to 1.2's
                                                                                (md5 155cf891)
2      1.1 sources, handshake bound in the SDC   \-         +6.1      +2.0      synthesis changed; the
                                                                                clock stage first stopped
                                                                                on two buffers ahead of a
                                                                                root gate (mended)
3      repairs 1, 2, 5, 6, 7                     \-         +7.0      +6.7      clock report not run
4      all repairs but the two-word start        365.7      +21.9     +6.3      clk_core over its limit
5      4 with ICGx4 root gates                   356.0      +11.3     +8.1      over by 6 ps
6      5, single-load tree buffers removed in    348.7      +14.5     +6.3      clk_core skew 226 ps: the
       every tree                                                               divider enable registers
                                                                                came 180 ps early
7      5, single-load buffers removed behind     348.7      +17.5     +6.5      passes, skew 63.8 ps
       the core gate only
8      final RTL, trial 7's flow                 329.7      -185.5    +6.6      the tree builder had
                                                                                copied the APB root mux;
                                                                                shift hold repair padded
                                                                                a D pin shared with a
                                                                                clk_port reset path
9      8 with no gate copies                     329.4      +20.5     +7.2      passes; 153,470 cells over
                                                                                the ceiling of 150,000
10     9 with high-effort synthesis              327.3      +60.8     +8.0      passes; the signed-off
                                                                                layout
11     10 with a core margin of 0.54 um in the   350.7      +3.1      +6.4      starting utilization
       same die (862 rows of 6,908 sites)                                       52.9%, but clk_core over
                                                                                its limit; not taken
=====  ========================================  =========  ========  ========  ==========================

In trial 4 the latest clk_core registers (the egress merge of ports 4 to
7) sat behind eight tree buffers, two of which drove only the next buffer a
few microns away, and the ICGx1 root gate spent 25 ps on the first tree
buffer. Trial 5 took the root gates to ICGx4 and trial 7 removed buffers
that drive only one other tree buffer within 20 um, behind the core gate
alone: removing them in every tree (trial 6) also took the divider enable
registers off their balanced branch. On the final RTL no such buffer was
within reach, and the tree met the limit by 22.7 ps with ICGx4 gates.

In trial 8 the tree builder had copied the APB root mux, so half the APB
registers hung ahead of the branch that the shift stage trims to the
core tree, and came 190 ps early in shift. Hold repair in shift then put
17 buffers on the D pin of an event acknowledge synchronizer, which a
clk_port reset path shares, and that path missed setup in func by 185 ps.
The tree is now built with no copies of gates.

Trial 9 failed sign-off's size check (153,470 cells without buffers and
ties, ceiling 150,000; the gate engines grew by 5,339 cells with the
window repair). High-effort synthesis builds the same RTL in 148,320
cells with the same registers (trial 10).

Trial 10 starts at 53.3% utilization in the 1.1 outline, against the
specification's 52% with the floorplan check's tolerance of one point.
Trial 11 kept the die and its pins but gave the core 862 rows of 6,908
sites inside a margin of 0.54 um: 52.9%, with clk_core's insertion at
350.7 ps and setup at +3.1 ps in the flow. It was not taken, and the
starting utilization stands in signoff/pending.

4 Sign-off
==========

The layout of trial 10, built by ``make gds`` and ``make views
THREADS=8`` at commit 8eca46c (final.def md5 a91aa504...), was signed
off with ``signoff run signoff/oxblood_fb.toml -j 10 --record`` in 67
minutes (runs/016_signoff.txt):

.. code-block:: text

   SIGNOFF PASS oxblood_fb: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=1.483e+05 ... cell_area_um2=26899 wire_length_um=1.6357e+06
            power_mw=103.12 period_ns=0.8 setup_slack_ns=0.067547 hold_slack_ns=0.007788

The worst setup path at SS is inside the time input (u_time_input.previous
to excess, +67.5 ps); the worst hold at FF is on a scan-in pin of the read
scheduler's slots (+7.8 ps). A first sign-off of trial 9's layout was
stopped after its size check failed (153,470 cells).

On the same layout the project's checks passed: ``make check-layout``
(SLVT 2.9% of the cells, utilization 55.5%), ``make xcheck``, ``make
check-pins`` (911 pins and the outline equal to 1.1's), ``make
scan-flush`` (35,899 flops in eight chains), ``make hold-causes`` (1,746
hold buffers at the tree, 406 in shift, none at global routing, 1,501 in
routed repair, 257 in routed shift: 3,910), ``make check-views`` (3,600
arcs a corner, worst 1.16 ps at SS and 0.55 ps at FF), ``make
equiv-final`` (20 steps, exit 0) and the clock report at SS and FF.
``make check-floorplan`` passes only because the starting utilization,
53.3% against 52% with a tolerance of one point, stands in
signoff/pending with that figure; without the list it fails, which the
target checks as well. A first CI rehearsal of commit 8eca46c failed
there, before the list was read.

5 Measurements for the datasheet
================================

Throwaway probes (a second top with hierarchical references, and cases in
a copy of the bench) gave the figures that the datasheet's sections 2.4
and 4.2 now state. The window sweeps were made first on the RTL without
the two-word start (2,688 trials) and then again on the final RTL: 3,072
trials of frames of 64 to 2,048 bytes waiting for their gate, windows 26
to 49 ns longer than the transmission in 1 ns steps, and 1,120 trials of
frames paired in an open window. On the final RTL a waiting frame started
in every window at least 34.6 ns longer than its transmission and in none
under 31.8 ns; where the window ran into the next entry it started in
none under 38.6 ns, and 18 to 26 trials of each group skipped windows up
to 49.8 ns longer. Its first beat came 29.8 to 36.3 ns after the gate
opened. A frame paired in an open window started when 33.4 to 37.1 ns
more than its transmission were left. The two-word start added about
3 ns to each of these.

Measured from the edge that offers the first beat, frames can end after
their gate closes, by up to 2.0 ns: preemptable frames waiting for their
gate (up to 1.8 to 2.0 ns on the final RTL) and frames paired in an open
window (up to 1.8 ns). The staging's start margin of 16 bytes does not
cover the cycles from the fit check to the first beat there. This is
listed as open; it was not repaired in this release.

Pairing took a held descriptor whose frame had completed within 133 core
cycles in every bench run (hot_spot), and within 272 under a stress case
that also broke the forwarding engine's rules. A compare that finds the
enqueue register full is dropped and tried again with no aging, and the
read scheduler goes first at the link memories, so the RTL sets no bound.

6 Release 1.1 against release 1.3
=================================

The table compares the two on the same workload and corners.

==============================  ============  ============
Figure                          Release 1.1   Release 1.3
==============================  ============  ============
Synthesized cells               145,523       148,320
Cell area (um2)                 27,444.8      26,898.8
Power at SS (mW)                102.74        103.12
Setup SS / TT / FF (ps)         +70.4 /       +67.5 /
                                +192.1 /      +206.8 /
                                +237.4        +251.8
Hold SS / TT / FF (ps)          +33.8 /       +28.6 /
                                +21.6 /       +16.4 /
                                +11.2         +7.8
clk_core insertion SS (ps)      347.0         327.3
Worst crossing pair SS (ps)     35.2          50.9
Global routing overflow         35 edges      4 edges
Hold buffers added              15,916        3,910
Wire length (um)                \-            1,635,680
Preemption latency (cycles)     2             1
==============================  ============  ============

7 Not checked
=============

The release run with the release bars was not made. The gate overrun of
section 5 and the pairing wait have no bench check. The bench runs the
eight-queue configuration of no case. The reverse class change of defect
3 (an express frame's queue made preemptable) was reasoned only. The
rewind after a dropped staged frame rests on the landing latency, which
no assertion checks. The measurement probes of section 5 were not
committed.
