.. ===========================================================================
.. 002_bench_and_mutants.rst : first passing bench and the mutant draw
.. ===========================================================================

=======================================
Run 002: First Passing Bench, Mutants
=======================================

1 What was run
==============

Sign-off's function checks were run with ``signoff run
signoff/oxblood_fb.toml --only lock,design,bench,mutants`` on commit
0279b50, eight cores, in a clean clone with an empty HOME, as CI runs
them. The bench took 62 s for its twelve runs and the mutant draw 590 s.

2 Failures before this run and their fixes
==========================================

The bench first failed in every run. The failures and the fixes that
followed are listed below.

======================================  ===================================================  ===============
Failure                                 Cause and fix                                        Commit
======================================  ===================================================  ===============
handshake rose before fwd_reset fell    fwd_reset was a register of rst_port, one port       75eac87
                                        cycle late; it now comes from the reset controller
                                        and falls with the core group
queue fields 5 to 7 never sent          the simulator miscompiled an int modulo at -O1;      2ddd573
                                        the modulo is now taken in three bits
time step at a cycle boundary ran one   the schedule runs 5 ns ahead of time_now, so the     97eb95b
more cycle on the old base              step arrived after the new cycle began; a step in
                                        the first 5 ns of a cycle now applies at its start
spurious cut with no express frame,     the engine dropped an express frame after deciding   561446d
line rate 98.87%, first frame after a   its cut, the scheduler staged the next frame of a
release lost on ports 4 to 7            slot too late, and spares reached ports 4 to 7 one
                                        port cycle after the release
======================================  ===================================================  ===============

3 Results
=========

Every run passes. The bench figures are below.

=============================  ==========  ==============
Figure                         Value       Goal
=============================  ==========  ==============
bench_line_rate_pct            100         at least 99
bench_preempt_latency_cycles   1           at most 8
bench_cycles (workload)        16,916      \-
=============================  ==========  ==============

The mutant draw caught 23 of 30 in the all-modules set, under the bar of
26, and passed the control set. The survivors are listed below, with the
case the bench lacks.

======  ===================================  =========================================================
No.     Mutant                               Missing case
======  ===================================  =========================================================
0       egress beat_start after a push       a beat-pipeline order that no run reaches
3       read arbiter order bit               an arbitration order that changes no frame
4       sequence difference bit 5            a descriptor and a frame 32 sequence numbers apart
10      write queue pointer bit              a write-queue wrap that changes no stored word
11      search on an equal time              a change time exactly equal to the current time
14      free-list count bit 5                a free list of 32 cells or more
17      cycle-left bit 25                    a cycle time of 2^25 ns or more
======  ===================================  =========================================================

4 Open
======

The mutant shortfall stands in signoff/pending until the bench gains
these cases. No run toggles clk_scan, so shift mode is exercised only by
the scan flush script that comes with stitching.
