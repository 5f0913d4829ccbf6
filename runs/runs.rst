.. ===========================================================================
.. runs.rst : OXBLOOD-FB run table
.. ===========================================================================

=====================
OXBLOOD-FB Run Table
=====================

Every run that decided something is listed below, newest last. Slacks are
in ps at SS with 5% OCV and the clocks' uncertainty: before the clock
tree (ideal clocks) for placement rows, and on the routed SPEF of the
routed repair stage for routed rows, where hold is the worst of SS and
FF. Area is the standard-cell area of the synthesized netlist. Overflow
is the placer's final density overflow for placement rows and the
overflowed gcell edges of global routing for routed rows. DRC is the
detailed router's final marker count. Each run has a record of its own
in this folder.

=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================
Run    Commit    Stage      WNS core    WNS buf     WNS      TNS       Hold WNS   Overflow     DRC        Cells (synth / placed)
                            (ps)        (ps)        port                                                  and cell area (um2)
=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================
001    9560ed9   placement  +5.7        +41.8       +244.6   0         -21.4      0.0996       not run    152,194 / 177,785, 24,253
002    0279b50   bench      \-          \-          \-       \-        \-         \-           \-         12 of 12 runs pass, mutants 23 of 30
003    0279b50   CI         \-          \-          \-       \-        \-         \-           \-         early sign-off: sdc, constrained pass; scan exceptions open
004    62e566b   g. route   +39.7       +133.9      +280.5   0         +7.3       202 edges    not run    139,975 / 165,491, 41,502
005    a9e39de   sign-off   +77.7       +141.5      +237.6   0         +8.5       122 edges    0          140,080 / 177,123, 41,498
006    6510856   sign-off   +58.1       +177.8      +277.0   0         +8.2       166 edges    0          142,667 / 186,554, 41,900
007    b0ca25f   clocks     +53.0       +143.7      +271.3   0         +8.5       3 edges      0          142,667 (frozen RTL, run 006 placement)
008    57f9a9b   slack      +72.9       +134.5      +244.7   0         +10.8      4 edges      0          146,210 (RTL of dbfa2d8); shift hold and port buffers missed
009    31d331b   sign-off   +88.9       +89.3       +200.5   0         +11.7      5 edges      0          146,190 / 189,357, 27,388; SIGNOFF PASS
010    b6049d8   release    +88.9       +89.3       +200.5   0         +11.7      5 edges      0          release 1.0: layout identical to 009; SIGNOFF PASS, release bars
011    047149e   ECO        +68.3       +67.5       +103.3   0         +11.7      35 edges     0          145,523 / 179,054, 27,445; release 1.1 ECO on 010: 1,949 cells added, 1,188 removed, 6,653 nets rerouted; SIGNOFF PASS, release bars, ECO configuration
012    7a3317e   release    +68.3       +67.5       +103.3   0         +11.7      35 edges     0          release 1.1: make signoff in a clean clone, 1.0 and ECO configurations both SIGNOFF PASS with the release bars; layouts identical to 010 and 011
013    682417d   breakdown  \-          \-          \-       \-        \-         \-           \-         release 1.1 measured by class: 31.35 mW of standard cells, 27,445 um2, 15,916 hold buffers of the 1.0 flow
014    d258ab6   trials     +15.4       +20.0       +110.7   0         +7.4       3 edges      0          release 1.2 layout trials, eleven layouts; the last is 015's
015    d258ab6   sign-off   +15.4       +20.0       +110.7   0         +7.4       3 edges      0          145,523 / 175,299, 26,121; release 1.2: SIGNOFF FAIL on the power and area goals (the aims), 29 checks passing
016    8eca46c   sign-off   +61.4       +131.6      +204.2   0         +5.0       4 edges      0          148,320 / 167,712 cells, 26,899; release 1.3, seven repairs of 1.1, new layout: SIGNOFF PASS, 30 checks; ten layout trials
017    27a504e   sign-off   +49.8       +104.6      +180.3   0         +8.7       1 edge       0          148,029 / 174,788, 26,937; release 1.4, two repairs of 1.3, 52.7% start: SIGNOFF PASS, 30 checks; seven layout trials
018    b6adb5b   sign-off   +4.6        +10.6       +122.9   0         +5.6       4 edges      0          148,184 / 175,249, 26,868; release 1.5, first beats held behind the MAC: SIGNOFF PASS, 30 checks; seven layout trials, core branch trim
=====  ========  =========  ==========  ==========  =======  ========  =========  ===========  =========  ==========================

RTL freeze
==========

The RTL was frozen at commit 7d38d13, after the runs above called for
three last changes: the phase counter's load while the reset input is
asserted (the four-state reset simulation never left X), the restart of
a stepped schedule while a change is pending (the bench's time_step run
failed), and the sizing of register bits that nothing read (the
equivalence check found them unmatched). From then on an RTL change
needs a reason from a report, a review finding or a failing test, and
is recorded here.

Commit dbfa2d8 changed the RTL after the freeze, for two review findings
(design review P8 and P13): pairing drops a frame that finds its port's
report places full, counts it in LATE_DROPS and discards its descriptor
(it stalled before), and the core group keeps an answer given before its
reset until the APB request is withdrawn, so a read caught by a core
reset ends with PSLVERR exactly when the core group had not answered.
Synthesis grew from 142,667 to 146,210 cells.

Release 1.1
===========

Release 1.1 leaves rtl/ and tb/ at release 1.0 and changes the RTL, the
bench and the reference model by the patch eco/oxblood_fb_eco1.patch,
for design review findings P16, P17 and P18 (run 011). Its layout is an
ECO on the routed 1.0 database; synthesis of the patched RTL gives
145,523 cells (146,190 for 1.0 in sign-off's count).

Release 1.1 is commit 7a3317e: in run 012, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of it built both layouts from
an empty folder, signed off the 1.0 and the ECO configurations with the
release bars (SIGNOFF PASS, 30 and 32 checks) and ran the project's
checks on both layouts, all passing.

Release 1.2
===========

Release 1.2 lays out the 1.1 sources again for power and area, with the
1.1 pins (runs 013 to 015). Run 013 measured 1.1 by class, run 014 gives
the layout trials, and run 015 the sign-off of the layout built at
commit d258ab6, which failed its power and area goals: 101.70 mW against
99.61 and 26,121 um2 against 26,072. No RTL changed.


Release 1.3
===========

Release 1.3 puts the 1.1 sources into rtl/, tb/ and model/ and repairs
seven functional defects of 1.1, each with a bench case that failed on
1.1, and bounds the APB handshake levels (run 016). Synthesis at high
effort gives 148,320 cells. The layout is new from synthesis with the
1.2 stages, ICGx4 root clock gates and no copies of clock network gates,
and keeps the pins and outline of 1.1.


Release 1.4
===========

Release 1.4 repairs two functional defects of 1.3, each with a bench
case that failed on 1.3, and starts its floorplan at 52.7% in the outline
and pins of 1.1, with a clock stage that keeps clk_core's insertion
under its limit in the larger core (run 017). Synthesis gives 148,029
cells.


Release 1.5
===========

Release 1.5 repairs one functional defect of 1.4, a frame started after
its gate had closed when the MAC held back the beat ahead of its first
beat, with a bench case that failed on 1.4. Its layout keeps the outline,
pins and 52.7% start of 1.4, and its clock stage trims the core branch
against its crossing pairs, since the tree builder's depth moves between
layouts (run 018). Synthesis gives 148,184 cells.
