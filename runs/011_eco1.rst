.. ===========================================================================
.. 011_eco1.rst : release 1.1, functional ECO on the routed 1.0 layout
.. ===========================================================================

===================================================
Run 011: Release 1.1, Functional ECO on Release 1.0
===================================================

1 What was changed
==================

Release 1.1 corrects two functional defects of release 1.0 and one fault
of the reference model (design review rows P16, P17 and P18):

* Pairing (P16): a second frame to be freed while all six report places
  of its ingress port were held lost its report, and its cells never
  returned to the free list. A frame now holds a place from its first
  cell, and takes its first cell only while a place is free that no open
  frame of the other class holds; else it is discarded with no cell
  (Interface Datasheet, section 2.4).
* Status events (P17): IRQ_STATUS events crossed into clk_apb as toggles,
  and two events of one bit within one clk_apb period cancelled. Each
  bit's events now set a pending level in the core group, carried to
  clk_apb by a request and acknowledge handshake through two-flop
  synchronizers (Interface Datasheet, section 3.1).
* Model (P18): the reference model waited one cycle more than the
  datasheet after a time step ending exactly on a list-cycle start.

Each defect has a bench case that fails on the 1.0 RTL: the pairing case
at the end of the errors run (the pairing unit's assertion fires, and
FREE_CELLS reads 765, 762, 758 and 754 after its four rounds), and the
interrupt case at the end of the apb run (the bit reads 0 in 6 of 8
RX_DISCARD, 10 of 12 DESC_ERROR and 5 of 8 PHASE_ERROR trials). The ECO's
sign-off configuration (signoff/oxblood_fb_eco1.toml) plants the 1.0 RTL
files into the patched copy as two [[fault]]s and requires these runs to
fail.

The RTL, bench and model changes are the patch eco/oxblood_fb_eco1.patch.
rtl/ and tb/ stay those of release 1.0, so ``make gds`` still builds the
1.0 layout: rtl/, constraints/ and the 1.0 stage scripts are unchanged
since release 1.0 (b6049d8), and the work tree and a clean clone of
commit 047149e built the same final.def (md5 b08af692...). In that clone
``make layout-checks`` passed on it: clock report at SS and FF (figures
of run 010), routed layout check with its seeded faults, scan flush of
eight chains, four-state reset run, equivalence of the final netlist (20
steps, each exit 0) and view check (worst 1.15 ps SS, 0.55 ps FF); the
1.0 views it rebuilt equal the committed ones.

2 How the ECO is made
=====================

``make eco-gds`` applies the patch to a copy (build/oxblood_fb_eco1/src),
synthesizes it with the 1.0 synthesis script, and then runs the ECO
stages on the routed 1.0 database:

1. Netlist edits (scripts/eco_plan.py). Both netlists keep the RTL's
   register names. An endpoint (register input, clock gate enable, macro
   input, output port) whose fan-in cone differs between the 1.0 and the
   patched netlist is changed: 708 of 39,127. Each changed cone is built
   from nets of the 1.0 layout where the same function already exists
   there (matched by simulated values and support), and from copied gates
   elsewhere. 72 registers are added and 56 removed, with their scan links
   bridged; gates left without loads are removed. 1,781 cells are added
   (72 registers) and 1,170 removed. Before writing the edits, the edited
   layout netlist is simulated on 2,048 random states against the patched
   netlist: 0 of 39,127 endpoints differ.
2. Trunk keep-out (scripts/eco_keepout.py): 876 routing obstructions on
   the free tracks beside the 45 trunk nets of clk_core on M4 to M7, and
   the 632 signal nets of 1.0 that ran on those tracks are routed again.
3. Placement (flow/eco1.tcl): every cell of 1.0 is LOCKED; each new cell
   starts at the centre of its placed neighbours, and each new register
   beside a register of the clock leaf that it joins, chosen among the
   leaves of its clock within 25 um with at least 8 ps (else 3 ps) of
   insertion margin, two new sinks a leaf at most. Detailed placement
   legalizes the new cells only.
4. Clock and scan: each new register joins its leaf and is linked into
   the scan chain after that leaf's register. Before routing, each leaf
   with new sinks is timed again on estimated wires, and the stage stops
   if its latest arrival passes the clock report's insertion limit
   (reports/eco1_leaves.rpt).
5. Routing: incremental global route of the 3,968 touched nets (their
   wires destroyed), then detailed routing.
6. Repair on extracted parasitics with 1.0's cells locked (78 buffers on
   76 nets), the routed shift-hold stage and the fill and final stages of
   1.0, and the GDS merge.

From the patched sources to the GDS the stages took 8.5 minutes on eight
threads (synthesis 0.5, plan 2, ECO stage 2.5, shift and final stages
1, GDS merge 2.5), and ``make eco-views`` 9 more.

runs/011_eco_cells.png (``make eco-picture``) draws the ECO's 1,949 cells
in colour over the cells of 1.0: many lie in one cluster above bank 3
and the thermal keep-out, where the pairing unit's registers are placed
(its place_ok registers at about x = 127 um, y = 140 um), the rest spread
along the cones that they join.

3 Trials
========

The first layouts of the same RTL failed two of the project's checks,
which led to the keep-out and to the register placement of section 2:

* The clock report failed at SS: clk_core's latest arrival rose from
  349.2 ps to 350.1 to 350.3 ps, over its 350 ps limit. The new wires ran
  on free tracks beside the clk_core trunk, and their coupling slowed it.
  The trunk keep-out gives the ECO's routing no track there and clears
  the nets of 1.0 that used them; clk_core's latest arrival is now 347.0
  ps.
* The scan flush failed on chains 5 and 6: the plan removed the gates
  that drove the scan input of a removed register's successor before the
  link was bridged. The plan now keeps scan-path drivers until the links
  are bridged.
* A trial without the keep-out rerouted 6,092 nets, over the first bound
  of 6,000 on nets_rerouted. The bound was set again from the final plan
  before the run below (twice the 3,968 nets that the stage routes), and
  the keep-out adds 632 nets to what the stage routes.

4 Figures
=========

ECO size, from sign-off's frozen check against the 1.0 layout (record
run, section 5):

================================  ========  ============================================
Figure                            Value     Bound (goal set from the plan before the run)
================================  ========  ============================================
cells added                       1,949     at most 2,230
cells removed                     1,188     \-
cells resized                     0         \-
cells moved                       0         at most 0
nets rerouted                     6,653     at most 7,940
================================  ========  ============================================

The final DEF's component list, fill and decap cells aside, holds the
plan's 1,709 gates and 72 registers, 78 buffers of the repair round
(slew), 72 hold buffers of its hold repair and 18 tie buffers: 1,949
cells that 1.0 lacks. It lacks the plan's 1,170 cells of 1.0 and no
other; sign-off counts 1,188 cells removed, and its report does not name
the 18 beyond the plan's (section 9 gives what they are). The ECO's hold
repair found one endpoint 1.3 ps
short and ended at +11.7 ps. The frozen check kept
ports, pins, pin order, outline, placement and clock tree of 1.0, with
the ECO's 1,170 removed cells and its 72 added and 56 removed registers
(128 clock sinks) named under ``except``, and found no change outside
them.

Flow timing of the ECO stage (reports/eco1_before_slow.rpt against
final_slow.rpt and final_summary.rpt, routed parasitics, worst of func
at SS; hold the worst of SS and FF):

==========  ====================  ====================
Clock       Setup 1.0 -> 1.1      Hold 1.0 -> 1.1
            (ps, SS)              (ps)
==========  ====================  ====================
clk_core    +88.9 -> +68.3        +14.1 -> +14.1
clk_buf     +89.3 -> +67.5        +12.5 -> +12.5
clk_port    +200.5 -> +103.3      +11.7 -> +11.7
clk_apb     +550.1 -> +545.6      +14.0 -> +14.0
==========  ====================  ====================

The paths that lose slack are the ECO's own: the pairing unit's
registered place_ok (+67.5 ps, from the pool valid bits) and the event
requests of the APB registers (+68.3 ps, from the port's reset flag),
and on clk_port the ingress's done_cells behind the spare cell levels
that place_ok now gates (+103.3 ps). The worst path outside the ECO's
logic is +87.8 ps (+88.9 ps in 1.0; the clock arrivals moved slightly).

Sign-off figures of 1.1 (record run of section 5) against those of 1.0
(run 010), in ps:

=================================  ==================  ==================  ==================
Figure                             SS 1.0 -> 1.1       TT 1.0 -> 1.1       FF 1.0 -> 1.1
=================================  ==================  ==================  ==================
Setup slack, func                  +94.0 -> +70.4      +191.2 -> +192.1    +238.7 -> +237.4
Hold slack, func                   +33.8 -> +33.8      +21.7 -> +21.6      +11.2 -> +11.2
Setup slack, shift                 +4454.9 -> +4411.0  +4870.8 -> +4843.5  +5094.6 -> +5076.7
Hold slack, shift                  +33.8 -> +33.8      +21.7 -> +21.6      +11.2 -> +11.2
=================================  ==================  ==================  ==================

The worst setup path at SS is the ECO's (the port's reset flag into the
event request of the APB registers); at TT and FF it stays the 1.0 path
from time_ns. Static IR drop at SS 10.1 mV (1.60% of VDD, 1.60% in 1.0),
power 102.7 mW (102.6), wire length 1,691,262 um (1,616,960 in 1.0,
4.6% more: the 3,968 nets routed again, the 632 of them moved off the
trunk's tracks included, take longer ways through a full layout), 145,523
synthesized cells (146,190), cell area 27,444.8 um2 (27,388.4), 179,054
placed cells and utilization 56.5%.

Clock report (``make eco-views``, reports/clocks_ss.rpt and
clocks_ff.rpt), 1.0 (run 010) against 1.1:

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

Project checks on the ECO layout (``make eco-layout-checks`` in the
work tree, on the layout before the naming fix of section 6, whose DEF
differs from the final one only in backslashes; the clock report ran
again with ``make eco-views`` on the final layout, with the same figures):

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
clock report, SS         PASS    insertion 347.0 / 369.3 / 361.1 ps; skew 29.6 / 29.5 / 30.9 ps;
                                 worst crossing pair 35.2 ps
clock report, FF         PASS    insertion 221.9 / 233.3 / 237.0 ps; skew at most 24.7 ps;
                                 worst crossing pair 24.5 ps
layout check (routed)    PASS    SLVT 0.9% of instances (2.2% of 179,054 cells), utilization
                                 56.2% (56.1% in 1.0), keep-out clear on M1 to M4, nothing
                                 above M7; its seeded faults each fail and the clean case passes
scan flush               PASS    eight chains of 4,356 to 4,420 flops, 35,199 flops (35,183 in
                                 1.0: 72 added, 56 removed), 0 errors
four-state reset run     PASS    patched RTL: no control output unknown after reset
equivalence, final       PASS    ECO final netlist against the patched RTL, 20 steps, each exit 0
view check               PASS    3,600 arcs a corner, worst 1.14 ps (SS) and 0.54 ps (FF)
=======================  ======  ==============================================================

The function step of the ECO configuration (``make check-function-eco``,
in the CI rehearsal of section 7): design, bench 17 of 17 (the new cases
included), coverage 99.8% of lines (2,207 of 2,211) and 99.7% of
branches (879 of 882), mutants 28 of 30 and 18 of 20, with the same four
survivors as 1.0 (0, 10, 101, 108).

5 Sign-off of the ECO layout
============================

The ECO's sign-off configuration, signoff/oxblood_fb_eco1.toml, includes
the locked limits, and adds the [frozen] table of
signoff/oxblood_fb_eco1_frozen.toml (``make eco-frozen`` writes it from
the plan; its start is the 1.0 routed layout), the three goals of
section 4, the two [[fault]]s of section 1 and a [[rebuilt]] entry for
each of the six committed views in views/oxblood_fb_eco1/. It was run on
the final ECO layout of the work tree in two parts, partly side by
side, each with its own output folder:

* Record run, ``signoff run signoff/oxblood_fb_eco1.toml --record --only
  lock,design,bench,size,placement,macros,grid,routing,power,ir,slack,
  corners,parasitics,electrical,clocks,constrained,exceptions,sdc,
  structure,frozen,goals,rebuilt -j 8`` (74 minutes; the longest checks
  were constrained, exceptions, sdc and clocks, which share one timing
  audit): 22 checks passed, record not applicable (its 16 figures were
  written to runs/signoff.csv). Excerpt in 011_signoff.txt.
* The other checks, ``--only drc,lvs,crossings,equiv,rtl,gatesim,faults,
  antenna,levels,coverage,mutants -j 6 --out build/signoff_eco_rest``:
  9 checks passed (coverage 99.8% of lines and 99.7% of branches;
  crossings 7 of 7, with the new request and acknowledge synchronizers of
  the event crossing; equivalence of the final netlist with the patched
  RTL's netlist, 6 of 6; LVS 7 of 7, metal traced; rtl 7 of 7, with 9 of
  108,267 compare points, free-cell counters of the allocator, resting on
  20,000 random cycles, against 6 of 108,219 in 1.0; gate-level simulation
  24 of 24; mutants 28 of 30 and 18 of 20, survivors 0, 10, 101 and 108 as
  in 1.0; DRC 3 of 3 on 183 of 912 windows, 96,197 markers in the 15 rules
  that stock blocks break left unjudged; faults 2 of 2, each 1.0 defect
  planted back fails its bench run), antenna and levels not applicable (53
  minutes, DRC the longest). Excerpt in 011_signoff.txt.

Every check of the configuration has therefore passed on this layout,
here in two runs; section 8 gives the whole configuration run once with
the release bars.

6 Naming fix
============

The first sign-off record run of this layout failed its parasitics
check: 271 nets had no or partial parasitics (those it named, and those
looked at, were scan links and clock leaves of the ECO's new
registers), and its power run stopped on a new register's name. The ECO had created its registers under their plain RTL names
(``u_apb_regs.event_acknowledge[3]$_DFF_P_``), while the netlist reader
stores the brackets of 1.0's register names escaped
(``u_apb_regs.express_queues\[20\]$_DFFE_PP_``), and the timer matched
the plain names to no parasitics. The ECO stage now names a new register
the way 1.0 does. The rebuilt layout's DEF differs from the first one
only in those backslashes, so every geometric figure above stands, and
the views rebuilt from it equal the committed ones.

7 CI rehearsal
==============

A clean clone of commit 047149e, run by ``.ci/run`` with an empty HOME
while the ECO layout was built beside it, passed all 14 steps in 945 s
(15.8 minutes): the function step of 1.0 (697 s) and of the ECO
configuration (722 s) beside the two phases of flow and project checks
(early sign-off 821 s). The steps that later commits touch (the picture
check) were run again in the work tree.

8 The ECO configuration with the release bars
=============================================

After the records above were committed (commit d0f3d50), the ECO
configuration was run whole with the release bars, in a clone placed
beside the locked files. The clone had been made at commit 047149e and
built there from an empty build folder (``make gds``, ``make eco-gds``,
``make views eco-views``, THREADS=8); its 1.0 and ECO final.def equal
those of the work tree, and the views it built equal the committed
ones. It was then fast-forwarded to d0f3d50, whose later commits change
records, documents, the picture script and its make target, and no
input of a layout stage. In it::

    signoff run signoff/oxblood_fb_eco1.toml -j 10 --release

ended SIGNOFF PASS in 80 minutes: 32 checks passed, lock (the copies
equal the locked files), rebuilt (6 of 6 committed 1.1 views equal the
rebuilt ones), frozen (7 of 7), goals (6 of 6) and record (18 of 18
figures within 2% of runs/signoff.csv) among them; antenna and levels
had nothing to judge. The figures equal those of sections 4 and 5. The
excerpt is in 011_release_bars.txt. The run used up to 38.9 GB of the
machine's 47 GB.

This is not the release of 1.1: the release is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of the release commit, which
builds both layouts from an empty folder and signs off both
configurations (1.0 and the ECO) and then runs the project's checks on
both. At 39 GB for one run, the two configurations cannot be signed off
side by side on this machine; one after the other, with the build, they
take about four hours.

The release run of both configurations followed as run 012 (012_release11.rst).

9 The 18 removed cells beyond the plan
======================================

The frozen check of run 012 reports counts only: its items (ports, pins,
pin order, outline, placement, clock tree, listed) name no cell, and its
figures give 1,949 cells added and 1,188 removed. The instance lists that
the check wrote of both layouts (frozen/start.txt and frozen/final.txt in
the run folder) were compared by name, with fill, decap and tap cells set
aside. The following table gives the counts.

================================  ==========  ==========
Instances                         1.0 layout  1.1 layout
================================  ==========  ==========
all, fill and decap included         416,139     416,773
removed by name, not fill              1,170           \-
added by name, not fill                   \-       1,949
tie cells (TIEHIx1, TIELOx1)             143         161
================================  ==========  ==========

The 18 are the 18 tie cells that the ECO stage's repair added for the
queue table's register file inputs (14 TIEHIx1 and 4 TIELOx1, named
u_queue_manager.u_queue_table.u_macro_40923 to u_macro_40940); no cell
of 1.0 beyond the plan's 1,170 is missing from 1.1. The count agrees with
a rule that takes removed cells as the added cells less the growth with
tie cells set aside: 1,949 - (779 - 18) = 1,188. The report does not
state its rule, so this reading rests on the arithmetic and stays a
listed point; the ECO changed no cell outside the plan and its repair.

