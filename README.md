# OXBLOOD-FB

OXBLOOD-FB is the time-sensitive-networking frame buffer of an eight-port
automotive Ethernet zonal switch. It takes express and preemptable frames
from eight 802.3br MAC Merge client ports, stores them in 768 cells of 64
bytes held in twelve SRAM banks, queues them by the forwarding engine's
descriptors, and sends them under per-port 802.1Qbv gate schedules with
802.1Qbu preemption, hold and release. It is built in ASAP7 at 1.25 GHz as
one flat level, `oxblood_fb`, with 20 SRAM macros.

![Routed layout](runs/layout.png)

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it. Run 009 is the full sign-off of the
layout of commit 31d331b, built in a clean clone and run there at commit
63d440c; the project's own checks ran on the same layout built in the
work tree (the two DEFs are identical). Run 010 is release 1.0: commit
b6049d8, built in a fresh clone from an empty build folder, with the
same layout (identical DEF) and sign-off figures equal to run 009's.
Figures that rest on the macros' typical-only timing views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +94.0 (SS), +191.2 (TT), +238.7 (FF) ps in func; shift +4454.9 ps at SS | 009, 010 sign-off |
| Hold at SS and FF, routed | met | sign-off +33.8 (SS), +21.7 (TT), +11.2 (FF) ps in func and in shift | 009, 010 sign-off |
| Insertion delay at SS | 350 ps core, 420 ps divided | 349.2 / 367.6 / 356.7 ps (core / buf / port); FF 224.3 / 232.5 / 235.3 | 009, clock report |
| Skew per domain, SS and FF | 80 ps | 29.6 / 30.7 / 29.5 ps at SS, 23.1 ps at FF worst, SRAM clock pins included | 009, clock report |
| Crossing flop pairs, SS and FF | 80 ps | 34.1 ps at SS, 22.5 ps at FF | 009, clock report |
| Static IR drop at SS | 2% per rail | 1.60% (10.1 mV) at 385 feed points a net (assumed 21.6 um chip M8 pitch); 102.6 mW | 009, 010 sign-off |
| SLVT share | at most 28% | 1.1% of cells | 009 |
| Placed instances | about 143,000 synthesized, 187,000 placed (corrected plan) | 146,210 synthesized (ceiling 150,000); 189,357 placed (178,275 cells, 11,062 taps, 20 macros) | 009 |
| Outline | 1.6 to 1, die area at most 87,475 um2 | 374.112 x 233.820 um (87,475 um2), 52.7% at the start | 009 |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | 009, layout check |
| Line rate, 64-byte frames | at least 99% | 100% | 009 bench |
| Preemption latency | at most 8 port cycles | 2 port cycles | 009 bench |
| Coverage | 90% of lines and branches | 99.8% / 99.7% | 009, 010 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) / 90% (18 of 20) | 009, 010 sign-off |
| Global routing overflow | none before detailed routing | not met: 5 gcell edges, one track each (166 in run 006) | 009, 010 |

## Status

Release 1.0 is commit b6049d8, and it is signed off: in a fresh clone of
that commit, `make signoff SIGNOFF_FLAGS=--release` built every layout
stage and hand-off view from the committed files and ended SIGNOFF PASS
with the release bars, in both modes at SS, TT and FF: 30 checks passed
(lock, rebuilt views and record among them), and frozen, antenna, levels
and faults had nothing to judge (run 010, runs/010_release.rst, excerpt
runs/010_signoff.txt). Its layout is identical to the one of run 009,
and in the same clone the project's own checks passed after sign-off:
the clock report at SS and FF, the layout check, the scan flush, the
four-state reset run, equivalence and the view check. Later commits
change records and documents, and have `make views` copy the crossing
path reports of the clock report (every crossing path among the three
synchronous clocks with its slack and both arrivals, at SS and FF) into
the hand-off views; the layout and every signed-off figure are
unchanged (excerpt in runs/010_crossings.txt).

Closed in this round:

- SRAM clocks: each divided clock's SRAM pins hang on a branch of their
  own from the divider gate, trimmed at its root on estimated and then on
  extracted wires; every skew and crossing pair is within 35 ps at SS
  and 24 ps at FF (89.8 and 80.0 ps in run 006; runs/007).
- Electrical: no pin is over a limit, also with the scan enable and mux
  select case analysis lifted; port buffers are kept from repair.
- Shift mode: the APB tree is balanced to the core tree by a chain on the
  APB mux's scan-clock input, and shift hold is repaired again on the
  routed wires (hold buffers of shift 4,711 against 5,583 in run 006).
- Equivalence: `make equiv` proves the placed netlist equal to the RTL
  in 20 steps, each exit 0 (tools/README.rst gives what each step proves
  and what it assumes).
- Function: pairing drops frames late for descriptors by a stated rule
  (review P8), an APB read caught by a core reset has one stated outcome
  (P13), out-of-range administrative values and a change during a list
  copy are specified and run (P14, P15), resets are driven in traffic,
  and the four-state reset run carries traffic; mutants 28 of 30 and 18
  of 20 of the control draw.
- Hand-off views: `make views` builds the LEF abstract, the Liberty
  models at SS and FF (each in a session of its own, from an SDC without
  set_driving_cell), the hand-off SDC with each corner's plain port
  budgets, the netlist, SPEF and GDS; `make check-views` passes and fails
  on six damaged views. The integration notes (doc/integration.rst) are
  written from the release layout.
- CI: the function step runs beside both phases; a clean-clone rehearsal
  of commit 63d440c passed all 13 steps in 19 minutes.

Open:

- Global routing leaves 5 overflowed gcell edges (one track each, all
  with free tracks) before detailed routing, where run 006 left 166.
  They lie where the SRAM read buses leave the middle banks; reduced
  reserve on M5 to M7, a wider macro halo and a low-density read channel
  were tried (runs/007), and detailed routing ends with no violation.
- clk_core insertion at SS is 349.2 ps, 0.8 ps under its 350 ps limit.
- Four mutants survive (0, 10, 101, 108); the run record of the
  testbench work and the review table give why no datasheet check sees
  them. The reference model waits one cycle more than the datasheet
  after a time step that ends exactly on a cycle start.
- Equivalence assumes that an inferred clock gate acts as an enable, and
  joins the unit proofs on the reset being held for a tick; glitches and
  clock crossings are left to sign-off's crossing check.
- Pairing can still lose a report (and leak its cells) when a second
  frame must be freed while the places are full, which a simulation
  assertion catches; two DESC_ERROR events within one clk_apb period
  raise the interrupt once.
- The SRAMs have typical-only timing and no power view, so SRAM paths,
  power and IR drop are estimates.
- The tree stage still adds 7,675 hold buffers (mostly on scan-in pins
  timed in func and on input ports, runs/007 section 5); they were
  classed but not reduced.

Layout figures come from the release layout of commit 31d331b (the flow
of that commit; later commits change documents, views and records only),
built in a clean clone and in the work tree with identical DEFs, and
again in the clean clone of release 1.0 (commit b6049d8), with the same
DEF. Sign-off figures come from run 009 and equal those of run 010.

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
| `signoff/` | sign-off configuration, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC (generated) |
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
| `make signoff` | the layout, the views and the full sign-off run (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make clock-report` | insertion, skew, SRAM clock pins, crossing pairs and crossing paths at SS and FF |
| `make check-views` | the Liberty models' port arcs against flat timing, and the LEF against the DEF |
| `make check-layout` | SLVT share, utilization, keep-out, pin edges and layers of the routed DEF |
| `make equiv` | the placed netlist against the RTL, unit by unit |
| `make xcheck` | the four-state reset simulation of the RTL, with traffic between the resets |
| `make scan-flush` | the shift simulation through every chain of the final netlist |
| `make hold-causes` | the cause of every hold buffer that the tree and shift stages add |
| `make unit-picture`, `make congestion-map` | the placement by unit and the global router's overflow |
| `make model` | the Murphi protocol models (not in CI) |

The committed views in `views/` are written by `make views`, and sign-off
compares them with the ones it has just built.
