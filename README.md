# OXBLOOD-FB

OXBLOOD-FB is the time-sensitive-networking frame buffer of an eight-port
automotive Ethernet zonal switch. It takes express and preemptable frames
from eight 802.3br MAC Merge client ports, stores them in 768 cells of 64
bytes held in twelve SRAM banks, queues them by the forwarding engine's
descriptors, and sends them under per-port 802.1Qbv gate schedules with
802.1Qbu preemption, hold and release. It is built in ASAP7 at 1.25 GHz as
one flat level, `oxblood_fb`, with 20 SRAM macros.

![Routed layout](runs/layout.png)

## Releases

| Release | What it is | Layout | Sign-off |
|---|---|---|---|
| 1.0 | commit b6049d8 | `make gds`, from `rtl/` and the flow in `flow/` | signed off with the release bars (run 010); rebuilt identically and signed off again with the release bars, its project checks passing, in the release run of 1.1 (run 012) |
| 1.1 | commit 7a3317e | `make eco-gds`: the patch `eco/oxblood_fb_eco1.patch` applied to a copy of `rtl/`, `tb/` and `model/`, and a functional ECO on the routed 1.0 database | released: `make signoff SIGNOFF_FLAGS=--release` in a clean clone of 7a3317e built both layouts from an empty folder, and both configurations ended SIGNOFF PASS with the release bars (1.0: 30 checks; ECO: 32, frozen and goals among them), the project's checks passing on both layouts (run 012) |
| 1.2 | work tree at commit d258ab6 (layout), not released | `make rel12-gds`: the 1.1 sources laid out again from synthesis in `build/oxblood_fb_rel12/`, with the stages that 1.2 changes in `flow/rel12/` | SIGNOFF FAIL on its power and area goals, which are the release's aims, 29 checks passing, frozen check of the 1.1 pins and outline among them (run 015); the project's checks pass; the release run is not made |

Release 1.1 corrects two functional defects of 1.0 (Interface Datasheet,
section 7; design review rows P16 and P17): pairing could lose a frame's
report, and with it the frame's cells for good, when a second frame had
to be freed while the six report places of its ingress port were full;
and two IRQ_STATUS events of one bit within one clk_apb period could
cancel. A frame now holds a report place from its first cell and is
discarded with no cell when none is free, and status events cross into
clk_apb by a request and acknowledge handshake that loses none. The
reference model no longer waits a cycle past the datasheet after a time
step ending on a list-cycle start (P18). A bench case of each defect
fails on the 1.0 RTL and passes on 1.1. The ECO keeps the 1.0 pins,
outline, placement and clock tree (sign-off's frozen check), adds 72
registers to existing clock leaves and scan chains, and keeps its own
routing off the tracks beside the clk_core trunk; its size and figures
are in runs/011_eco1.rst, and what it changes for the chip in the
integration notes, section 11.

Release 1.2 is the same function with less power and area for the same
place in the chip: the 1.1 RTL synthesized and laid out again, with the
1.1 pins copied from its abstract (the LEF is byte for byte that of 1.1).
The breakdown of 1.1 (run 013) showed 15,916 hold buffers, most of them on
scan-in pins because the chains were stitched by location before the
clock tree, and registers and their clock tree taking 76% of the
standard-cell power. Release 1.2 stitches the chains again by clock leaf
after the tree, repairs hold only where a stage misses (with the kit's
delay cells before routing, none at global routing), recovers power and
area on paths with slack, hangs every root clock gate on the clock mux,
and gives global routing a smaller reserve on M2 to M4 and M6. Against
1.1 it has 2,851 hold buffers (15,956), 26,121 um2 of cells (27,445,
4.8% less), 30.30 mW of standard-cell power (31.35, 3.3% less) and 3
overflowed gcell edges (35). The aims of 10% less power and 5% less area
are not reached (section 9 of the plan, runs 014 and 015); the rest of
the power sits in registers that the RTL does not let synthesis gate.
What 1.2 changes for the chip (timing models and power, no pin) is in the
integration notes, section 12. At the specification's 52% starting
utilization of cells and macros, the 1.2 cell area (26,121 um2 with
20,950 um2 of macros) would call for a core of 90,522 um2, 380.6 by
237.9 um at 1.6 to 1, or a die of about 382.7 by 240.0 um; 1.1 by the
same rule needs 93,067 um2. The present die holds 1.2 at 55.0% (56.5%
for 1.1).

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it, for release 1.2, release 1.1 and, where
it differs, release 1.0. Run 015 gives the 1.2 figures: its layout built
by `make rel12-views` at commit d258ab6, signed off with `--record`, its
clock reports and the project's checks run on it. Run 011 is the ECO of release 1.1 (its layout built by
`make eco-gds` in the work tree at commit 047149e, sign-off's
figures recorded with `--record`, the project's checks run on it, and
the whole ECO configuration signed off with the release bars at commit
d0f3d50). Run 009 and run 010 (release 1.0) give the 1.0
figures. Run 012, the release run of 1.1 at commit 7a3317e, rebuilt both
layouts identically and gave every figure of the table again, in both
sign-offs, the clock reports and the project checks. Figures that rest on the macros' typical-only timing views are
estimates.

| Target | Specification | Release 1.2 | Release 1.1 (ECO) | Release 1.0 | Run |
|---|---|---|---|---|---|
| Setup, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +24.8 (SS), +150.1 (TT), +214.1 (FF) ps in func; shift +4452.9 ps at SS | sign-off +70.4 (SS), +192.1 (TT), +237.4 (FF) ps in func; shift +4411.0 ps at SS | sign-off +94.0 (SS), +191.2 (TT), +238.7 (FF) ps in func; shift +4454.9 ps at SS | 011 record; 009, 010; 015 (1.2) |
| Hold at SS and FF, routed | met | sign-off +25.2 (SS), +15.2 (TT), +7.3 (FF) ps in func and in shift | sign-off +33.8 (SS), +21.6 (TT), +11.2 (FF) ps in func and in shift | sign-off +33.8 (SS), +21.7 (TT), +11.2 (FF) ps in func and in shift | 011 record; 009, 010; 015 (1.2) |
| Insertion delay at SS | 350 ps core, 420 ps divided | 347.6 / 354.1 / 372.7 ps; FF 222.5 / 230.2 / 240.1 | 347.0 / 369.3 / 361.1 ps (core / buf / port); FF 221.9 / 233.3 / 237.0 | 349.2 / 367.6 / 356.7 ps; FF 224.3 / 232.5 / 235.3 | 011, 009 clock report; 015 (1.2) |
| Skew per domain, SS and FF | 80 ps | 34.6 / 40.1 / 31.8 ps at SS, 30.8 ps at FF worst | 29.6 / 29.5 / 30.9 ps at SS, 24.7 ps at FF worst | 29.6 / 30.7 / 29.5 ps at SS, 23.1 ps at FF worst | 011, 009 clock report; 015 (1.2) |
| Crossing flop pairs, SS and FF | 80 ps | 51.6 ps at SS, 34.7 ps at FF | 35.2 ps at SS, 24.5 ps at FF | 34.1 ps at SS, 22.5 ps at FF | 011, 009 clock report; 015 (1.2) |
| Static IR drop at SS | 2% per rail | 1.61% (10.1 mV) at the same feed points; 101.7 mW | 1.60% (10.1 mV) at the same feed points; 102.7 mW | 1.60% (10.1 mV), 102.6 mW | 011 record; 009, 010; 015 (1.2) |
| SLVT share | at most 28% | 1.0% of all instances, 2.4% of the 164,217 cells | 0.9% of all instances, 2.2% of the 179,054 cells | 0.9% and 2.2% of the 178,275 cells | 011 layout check, both layouts; 015 (1.2) |
| Placed instances | about 143,000 synthesized, 187,000 placed (corrected plan) | 145,523 synthesized (1.1 sources); 175,299 placed (164,217 cells, 11,062 taps, 20 macros) | 145,523 synthesized (patched RTL); 190,136 placed (179,054 cells, 11,062 taps, 20 macros); ECO: 1,949 cells added, 1,188 removed, 0 resized, 0 moved, 6,653 nets rerouted | 146,210 synthesized (ceiling 150,000); 189,357 placed | 011 record; 009; 015 (1.2) |
| Outline | 1.6 to 1, die area at most 87,475 um2 | unchanged: ports, pins, pin order and outline of 1.1 (frozen check) | unchanged (frozen check) | 374.112 x 233.820 um (87,475 um2) | 011; 009; 015 (1.2) |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | M1 to M7, none above; keep-out clear on M1 to M4 | same | 011, 009 layout check; 015 (1.2) |
| Line rate, 64-byte frames | at least 99% | 100% | 100% | 100% | 011 function step; 009; 015 (1.2) |
| Preemption latency | at most 8 port cycles | 2 port cycles | 2 port cycles | 2 port cycles | 011 function step; 009; 015 (1.2) |
| Coverage | 90% of lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 99.8% / 99.7% | 011 function step; 009, 010; 015 (1.2) |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) / 90% (18 of 20) | 93.3% (28 of 30) / 90% (18 of 20) | same | 011 function step; 009, 010; 015 (1.2) |
| Global routing overflow | none before detailed routing | not met: 3 gcell edges, one track each, with free tracks | not met: the ECO's incremental route leaves 35 gcell edges, one track each | not met: 5 gcell edges, one track each | 011 ECO stage; 009, 010; 015 (1.2) |

The aims of release 1.2, set against 1.1 on the same workload and
corner, are given below with the best figures after the trials of run
014; signoff/pending lists each missed one with what limits it.

| Aim of release 1.2 | Aim | 1.1 | 1.2 (run 015) | Result |
|---|---|---|---|---|
| Standard-cell power, SS, workload | at most 28.21 mW (power_mw at most 99.61) | 31.35 mW | 30.30 mW (power_mw 101.70) | missed: registers' clock pins and tree, 24 mW, move only with clock gating that the RTL must allow |
| Cell area | at most 26,072 um2 | 27,444.8 um2 | 26,121.5 um2 | missed by 49 um2 |
| Hold buffers added by the flow | at most 6,193 | 15,916 (1.0 flow) | 2,851 | met |
| Global routing overflow | none | 35 edges (ECO), 5 (1.0) | 3 edges | missed: placements that cleared it took clk_core over 350 ps |
| clk_core insertion at SS | at most 340 ps | 347.0 ps | 347.6 ps | missed |

## Status

Release 1.2 is laid out and signed off but not released. Its layout,
built at commit d258ab6 (final.def md5 155cf891...), ended SIGNOFF FAIL
in run 015 on the power and area goals of its configuration, which are
the release's aims, with the 29 other checks passing (frozen check of
the 1.1 pins and outline, slack 48 of 48, drc, lvs, equiv and rtl among
them). Those two goals and the two aims that sign-off does not judge
stand in signoff/pending with their best figures, so the configuration
now ends SIGNOFF OPEN. The release bars allow nothing open, so release
1.2 cannot pass them while its aims are missed; the release run of all
three releases was not made. On the 1.2 layout the project's checks
pass: clock report at SS and FF, layout check, scan flush (35,199 flops
in eight chains), four-state reset run, equivalence of the final netlist
(20 steps), view check (worst arc 1.17 ps) and hold causes of every
stage. The figures of this README for 1.2 come from run 015 at commit
d258ab6; the commits after it change records, CI and documents.

Closed for release 1.2:

- Breakdown of 1.1 (run 013, `make eco-breakdown`): power by group and
  area by class equal to sign-off's totals, hold buffers by stage and
  cause, and the registers' idle clock edges from sign-off's activity.
- Plan (doc/plan.rst, section 9): measures, their savings and risks,
  and the aims as sign-off goals.
- The 1.2 layout (`make rel12-gds`, `make rel12-views`): pins of 1.1,
  scan chains by clock leaf, 2,851 hold buffers (half of 1.0's 12,386
  was the aim), 29 sign-off checks passing, the frozen check of 1.1's
  boundary among them.
- `make hold-causes` classes every stage that adds hold buffers, the
  global routing, routed repair and routed shift stages too, and the
  kit's delay cells; 1.0's flow added 15,916, not the 12,386 counted
  before.
- The 18 cells that sign-off counts as removed by the 1.1 ECO beyond
  the plan's 1,170 are the 18 tie cells that the ECO's repair added
  (runs/011_eco1.rst, section 9); the count's rule is read from the
  arithmetic.
- 1.0 and 1.1 rebuild byte for byte: in a clean clone of commit 0c948a3,
  `make gds eco-gds THREADS=8` gave the final.def files of md5
  b08af692... and e800ba4e..., as in runs 010 to 012.
- `make signoff` builds all three layouts and their views, signs off all
  three configurations and runs the project's checks on the three
  layouts; CI adds the 1.2 placement and its early sign-off, and a CI
  rehearsal of commit 0c948a3 in a clean clone with an empty HOME passed
  18 of 18 steps in 646 s.

Open for release 1.2:

- Power and area aims (goals power_mw and cell_area_um2): 101.70 mW
  against 99.61 and 26,121 um2 against 26,072; overflow (3 edges) and
  clk_core insertion under 340 ps (347.6) are missed too. Each had three
  or more attempts (run 014); the plan and runs 013 and 015 give what
  limits them.
- The release run with the release bars, which cannot pass while the
  aims are open.
- Hold slack at FF is +7.3 ps in 1.2 (+11.2 in 1.1), and setup at SS
  +24.8 ps (+70.4), since hold is no longer padded and slack went to
  area.

Release 1.1 is commit 7a3317e, and it is released (run 012): in a clean
clone of that commit beside the locked files, with an empty build
folder, `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`
built the 1.0 layout and the 1.1 ECO to their GDS and views, signed off
both configurations with the release bars, and ran the project's own
checks on both layouts, ending with exit status 0 in 166 minutes:

- Release 1.0 configuration: SIGNOFF PASS, 30 checks passed (lock,
  rebuilt and record among them); frozen, antenna, levels and faults not
  applicable.
- Release 1.1 ECO configuration (signoff/oxblood_fb_eco1.toml): SIGNOFF
  PASS, 32 checks passed (lock, rebuilt 6 of 6, frozen 7 of 7, goals 6
  of 6, faults 2 of 2 and record among them); antenna and levels not
  applicable.
- Project checks on both layouts: clock report at SS and FF, layout
  check, scan flush, four-state reset run, equivalence of the final
  netlist and view check, each passing.

Release 1.0 (commit b6049d8) stays signed off: `rtl/`, `constraints/`
and the stage scripts of 1.0 are unchanged since b6049d8, and the
release run rebuilt its final.def byte for byte (md5 b08af692...) and
signed it off again. The 1.1 final.def of the release run equals the
work tree's (md5 e800ba4e...), so the ECO figures of run 011 hold for
the release. The commits after 7a3317e add records, two fault tests and
release 1.2; they change no stage input of 1.0 or 1.1, and both layouts
rebuild byte for byte from commit 0c948a3 (run 015, section 4).

Closed for release 1.1:

- Pairing report loss (review P16): a bench case in the errors run fails
  on the 1.0 RTL (assertion, FREE_CELLS 765 to 754) and passes on 1.1,
  where FREE_CELLS reads 768 after each round and every counter matches
  the model.
- Lost status events (review P17): a bench case in the apb run places two
  events inside one clk_apb period at several phases; it fails on the 1.0
  RTL and passes on 1.1.
- Reference model after a time step ending on a list-cycle start (P18).
- The ECO as a scripted stage (`make eco-gds`): netlist edits from the
  patched RTL's synthesis, new cells placed with every 1.0 cell locked,
  new registers on existing clock leaves and scan chains, incremental
  global and detailed routing of the touched nets, repair, fill and GDS;
  sign-off's frozen check keeps ports, pins, pin order, outline,
  placement and clock tree except the ECO's own cells.
- clk_core insertion at SS: 347.0 ps in 1.1 against its 350 ps limit
  (349.2 in 1.0), since the ECO's routing keeps off the tracks beside the
  clk_core trunk.
- The ECO plan's self-check and the ECO stage's check of each touched
  clock leaf before routing are each seen to fail on a bad input: `make
  check-eco-plan` (in CI) refuses three damaged edits of a small case,
  and `make eco-leaf-fault` stops the stage at its leaf check when that
  check's limit is cut by 10 ps (7 of the 40 touched leaves over, 26 s).
- The release run (run 012): both configurations SIGNOFF PASS with the
  release bars from a clean clone of 7a3317e, and the project's checks
  passing on both layouts.
- `make signoff` builds both layouts and their views from the committed
  files, runs the sign-off command on 1.0 and on 1.1, and then the
  project's own checks on both layouts (clock report at SS and FF with
  the views, layout check, scan flush, four-state reset run, equivalence
  of the final netlist, view check); it fails when any of them fails.

Open:

- Global routing overflow: the rule is none before detailed routing.
  1.0 leaves 5 overflowed gcell edges, one track each; the ECO's
  incremental global route leaves 35, one track each, all with free
  tracks (ECO stage log), and detailed routing ends with no violation.
- Four mutants survive in both releases (0, 10, 101, 108); the run
  record of the testbench work and the review table give why no
  datasheet check sees them.
- Equivalence assumes that an inferred clock gate acts as an enable, and
  joins the unit proofs on the reset being held for a tick; glitches and
  clock crossings are left to sign-off's crossing check.
- The SRAMs have typical-only timing and no power view, so SRAM paths,
  power and IR drop are estimates. DRC ran on 183 of the die's 912
  windows, as sign-off draws them; LVS traced metal only (the kit has no
  LVS deck); sign-off's rtl check leaves 9 of 108,267 compare points of
  1.1 (6 of 108,219 of 1.0) resting on random cycles.
- The tree stage of 1.0 adds 7,675 hold buffers (mostly on scan-in pins
  timed in func and on input ports, runs/007 section 5); they are reduced
  in the 1.2 layout only, since 1.0 and 1.1 stay as they are.
- The ECO plan's self-check simulates the edited netlist on the same
  random states whose values chose the layout nets it reuses, so a reused
  net that agrees with the patched one on those states but not on all
  would pass it; sign-off's equivalence check of the ECO layout is what
  proves the edits.
- Sign-off counts 1,188 cells removed by the ECO, where the 1.0 and 1.1
  final.def files, compared by instance name and master with fill and
  decap cells set aside, differ by exactly the plan's 1,170; the other 18
  match the 18 tie cells that the ECO's repair added, by arithmetic only,
  since the report does not state its rule (runs/011_eco1.rst, section
  9). The goals do not bound removed cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench and macro models |
| `constraints/` | timing constraints by mode, and the template of the hand-off SDC |
| `flow/` | layout scripts, one per stage, and the view scripts; release 1.2's own stages in `flow/rel12/` |
| `tools/` | tool commands, synthesis script, equivalence steps, tool versions |
| `scripts/` | project checks and pictures |
| `signoff/` | sign-off configurations of 1.0, 1.1 and 1.2, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC (generated), release 1.1's in `views/oxblood_fb_eco1/`, release 1.2's in `views/oxblood_fb_rel12/` |
| `eco/` | the patch of release 1.1 to `rtl/`, `tb/` and `model/` |
| `runs/` | run table, run records, pictures, sign-off figures |

## Building and checking

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The build also needs the tools listed
in `tools/README.rst`, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command) |
| `make place` | synthesis, floorplan, grid, scan swap, chains and placement |
| `make gds` | every layout stage to the routed, filled GDS |
| `make views` | the hand-off views: LEF, Liberty at SS and FF, SDC, netlist, SPEF, GDS and the crossing path reports at SS and FF in `build/oxblood_fb/views/` |
| `make signoff` | the three layouts and their views, the full sign-off run of releases 1.0, 1.1 and 1.2 one after another, and the project's own checks on the three layouts (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco-gds` | release 1.1: the patched sources, their synthesis, the ECO plan and the ECO stages on the routed 1.0 layout, to the GDS, in `build/oxblood_fb_eco1/` |
| `make eco-views` | the hand-off views and clock report of release 1.1, in `build/oxblood_fb_eco1/views/` |
| `make layout-checks`, `make eco-layout-checks` | layout check, scan flush, four-state reset run, equivalence of the final netlist and view check, on the 1.0 or the 1.1 layout; the 1.1 set also runs `make eco-leaf-fault` |
| `make eco-leaf-fault` | the ECO stage in a folder of its own with its pre-route clock leaf limit cut by 10 ps (`tests/cases/eco1_leaf_limit_cut.tcl`); passes only when the stage stops at that check |
| `make check-eco-plan` | the ECO plan on a small case (`tests/cases/eco_plan_*.v`): the plain run passes its self-check, and three damaged edits are each refused (in CI) |
| `make eco-frozen` | writes `signoff/oxblood_fb_eco1_frozen.toml` (what the ECO keeps of 1.0) from the ECO plan |
| `make clock-report` | insertion, skew, SRAM clock pins, crossing pairs and crossing paths at SS and FF |
| `make check-views` | the Liberty models' port arcs against flat timing, and the LEF against the DEF |
| `make check-layout` | SLVT share, utilization, keep-out, pin edges and layers of the routed DEF |
| `make equiv` | the placed netlist against the RTL, unit by unit |
| `make xcheck` | the four-state reset simulation of the RTL, with traffic between the resets |
| `make scan-flush` | the shift simulation through every chain of the final netlist |
| `make hold-causes` | the cause of every hold buffer that each stage adds (tree, shift, global routing, routed repair, routed shift) |
| `make rel12-gds`, `make rel12-views` | release 1.2: the 1.1 sources synthesized and laid out again in `build/oxblood_fb_rel12/`, and its hand-off views and clock report |
| `make rel12-layout-checks`, `make rel12-hold-causes`, `make rel12-picture` | the project's checks and hold causes on the 1.2 layout, and its picture (`runs/015_layout.png`) |
| `make breakdown`, `make eco-breakdown`, `make rel12-breakdown` | power by group, area and count by class, and the registers' idle clock edges of a layout, from its sign-off run's power files |
| `make check-breakdown` | the breakdown on a small case, and refused on a bad power and a bad activity line (in CI) |
| `make unit-picture`, `make congestion-map` | the placement by unit and the global router's overflow |
| `make model` | the Murphi protocol models (not in CI) |

The committed views in `views/` are written by `make views`, those in
`views/oxblood_fb_eco1/` by `make eco-views`, those in
`views/oxblood_fb_rel12/` by `make rel12-views`, and sign-off compares
them with the ones it has just built.
