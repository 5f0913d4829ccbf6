.. ===========================================================================
.. 003_ci_rehearsal.rst : integration run in a clean clone
.. ===========================================================================

======================================
Run 003: Integration in a Clean Clone
======================================

1 What was run
==============

``bash .ci/run`` was run on commit 0279b50 in a fresh clone, with an
empty HOME and a bare environment, as CI runs it. It took 54 minutes on
eight threads. The function step was run again alone on commit 62f05b4,
after the bench gained its mutant cases.

2 Results
=========

The steps and their results are listed below.

==========  ======================================================  ========
Step        Result                                                  Minutes
==========  ======================================================  ========
function    design 14 of 14, bench 17 of 17, mutants 26 of 30       11
            and the control draw (on 62f05b4)
place       flow through placement, all clocks meet setup           3
floorplan   floorplan and scan targets pass, 8 of 8 faults caught   1
equiv       no answer (listed miss)                                 21
early       sdc 22 of 22, constrained 19 of 19, exceptions open     19
==========  ======================================================  ========

The early run reports the scan port bounds as matching no path::

  OPEN  exceptions   2 of 3 items passed, 1160 s
        fail paths: 4 of 16 exceptions match no path in any mode:
        set_max_delay at constraints/func.sdc:124, ...

3 Decisions
===========

The scan port bounds stay in the constraints, because the chains that
need them are stitched after placement, and the item stands in the
pending list until then. The equivalence job then searched for 21 minutes
with free registers and found no relation. It now pairs registers by
name, which gives its answer in about 5 minutes, so CI takes about 40
minutes.
