.. ===========================================================================
.. runs.rst : OXBLOOD-FB run table
.. ===========================================================================

=====================
OXBLOOD-FB Run Table
=====================

Every run that decided something is listed below, newest last. Slacks are
in ps at SS with 5% OCV and the clocks' uncertainty, before the clock
tree (ideal clocks). Area is the standard-cell area of the synthesized
netlist. Overflow is the placer's final density overflow. Each run has a
record of its own in this folder.

=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================
Run    Commit    Stage      WNS core    WNS buf     WNS      TNS       Hold WNS   Overflow     DRC        Cells (synth / placed)
                            (ps)        (ps)        port                                                  and cell area (um2)
=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================
001    9560ed9   placement  +5.7        +41.8       +244.6   0         -21.4      0.0996       not run    152,194 / 177,785, 24,253
002    0279b50   bench      \-          \-          \-       \-        \-         \-           \-         12 of 12 runs pass, mutants 23 of 30
003    0279b50   CI         \-          \-          \-       \-        \-         \-           \-         early sign-off: sdc, constrained pass; scan exceptions open
=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================
