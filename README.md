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

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it, for release 1.1 and, where it differs,
release 1.0. Run 011 is the ECO of release 1.1 (its layout built by
`make eco-gds` in the work tree at commit 047149e, sign-off's
figures recorded with `--record`, the project's checks run on it, and
the whole ECO configuration signed off with the release bars at commit
d0f3d50). Run 009 and run 010 (release 1.0) give the 1.0
figures. Run 012, the release run of 1.1 at commit 7a3317e, rebuilt both
layouts identically and gave every figure of the table again, in both
sign-offs, the clock reports and the project checks. Figures that rest on the macros' typical-only timing views are
estimates.

| Target | Specification | Release 1.1 (ECO) | Release 1.0 | Run |
|---|---|---|---|---|
| Setup, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +70.4 (SS), +192.1 (TT), +237.4 (FF) ps in func; shift +4411.0 ps at SS | sign-off +94.0 (SS), +191.2 (TT), +238.7 (FF) ps in func; shift +4454.9 ps at SS | 011 record; 009, 010 |
| Hold at SS and FF, routed | met | sign-off +33.8 (SS), +21.6 (TT), +11.2 (FF) ps in func and in shift | sign-off +33.8 (SS), +21.7 (TT), +11.2 (FF) ps in func and in shift | 011 record; 009, 010 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 347.0 / 369.3 / 361.1 ps (core / buf / port); FF 221.9 / 233.3 / 237.0 | 349.2 / 367.6 / 356.7 ps; FF 224.3 / 232.5 / 235.3 | 011, 009 clock report |
| Skew per domain, SS and FF | 80 ps | 29.6 / 29.5 / 30.9 ps at SS, 24.7 ps at FF worst | 29.6 / 30.7 / 29.5 ps at SS, 23.1 ps at FF worst | 011, 009 clock report |
| Crossing flop pairs, SS and FF | 80 ps | 35.2 ps at SS, 24.5 ps at FF | 34.1 ps at SS, 22.5 ps at FF | 011, 009 clock report |
| Static IR drop at SS | 2% per rail | 1.60% (10.1 mV) at the same feed points; 102.7 mW | 1.60% (10.1 mV), 102.6 mW | 011 record; 009, 010 |
| SLVT share | at most 28% | 0.9% of all instances, 2.2% of the 179,054 cells | 0.9% and 2.2% of the 178,275 cells | 011 layout check, both layouts |
| Placed instances | about 143,000 synthesized, 187,000 placed (corrected plan) | 145,523 synthesized (patched RTL); 190,136 placed (179,054 cells, 11,062 taps, 20 macros); ECO: 1,949 cells added, 1,188 removed, 0 resized, 0 moved, 6,653 nets rerouted | 146,210 synthesized (ceiling 150,000); 189,357 placed | 011 record; 009 |
| Outline | 1.6 to 1, die area at most 87,475 um2 | unchanged (frozen check) | 374.112 x 233.820 um (87,475 um2) | 011; 009 |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | same | 011, 009 layout check |
| Line rate, 64-byte frames | at least 99% | 100% | 100% | 011 function step; 009 |
| Preemption latency | at most 8 port cycles | 2 port cycles | 2 port cycles | 011 function step; 009 |
| Coverage | 90% of lines and branches | 99.8% / 99.7% | 99.8% / 99.7% | 011 function step; 009, 010 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) / 90% (18 of 20) | same | 011 function step; 009, 010 |
| Global routing overflow | none before detailed routing | not met: the ECO's incremental route leaves 35 gcell edges, one track each | not met: 5 gcell edges, one track each | 011 ECO stage; 009, 010 |

## Status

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
the release. The commits after 7a3317e add records and the two fault
tests below; they change no stage input.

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
  timed in func and on input ports, runs/007 section 5); they were
  classed but not reduced.
- The ECO plan's self-check simulates the edited netlist on the same
  random states whose values chose the layout nets it reuses, so a reused
  net that agrees with the patched one on those states but not on all
  would pass it; sign-off's equivalence check of the ECO layout is what
  proves the edits.
- Sign-off counts 1,188 cells removed by the ECO, where the 1.0 and 1.1
  final.def files, compared by instance name and master with fill and
  decap cells set aside, differ by exactly the plan's 1,170; its report
  does not name the other 18 (run 012, section 4). The goals do not bound
  removed cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench and macro models |
| `constraints/` | timing constraints by mode, and the template of the hand-off SDC |
| `flow/` | layout scripts, one per stage, and the view scripts |
| `tools/` | tool commands, synthesis script, equivalence steps, tool versions |
| `scripts/` | project checks and pictures |
| `signoff/` | sign-off configurations of 1.0 and 1.1, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC (generated), release 1.1's in `views/oxblood_fb_eco1/` |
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
| `make signoff` | both layouts and their views, the full sign-off run of release 1.0 and of release 1.1, and the project's own checks on both layouts (`SIGNOFF_FLAGS=--release` for the release bars) |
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
| `make hold-causes` | the cause of every hold buffer that the tree and shift stages add |
| `make unit-picture`, `make congestion-map` | the placement by unit and the global router's overflow |
| `make model` | the Murphi protocol models (not in CI) |

The committed views in `views/` are written by `make views`, those in
`views/oxblood_fb_eco1/` by `make eco-views`, and sign-off compares them
with the ones it has just built.
