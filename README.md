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
| 1.5 | layout of commit b6adb5b | `make gds`: `rtl/` laid out from synthesis with the stages of `flow/`, those of `flow/rel12/` in place of their 1.0 counterparts, in a core that reaches to 0.27 um of the die edge | SIGNOFF PASS, 30 checks (run 018); the project's checks pass (run 018) |
| 1.4 | layout of commit 27a504e | `make gds` at commit f3f0283: the same stages before the core branch trim of run 018 | SIGNOFF PASS, 30 checks (run 017); replaced by 1.5 |
| 1.3 | layout of commit 8eca46c | `make gds` at commit abffa5a: the same stages in a core margin of 1.08 um, before the clock-stage changes of run 017 | SIGNOFF PASS, 30 checks (run 016), with the starting utilization open; replaced by 1.4 |
| 1.2 | commit d258ab6 (layout), not released | `make rel12-gds` at commit 8c7c1f5: the 1.1 sources laid out again for power and area | SIGNOFF FAIL on its power and area goals, 29 checks passing (run 015); deferred |
| 1.1 | commit 7a3317e | `make eco-gds` at commit 8c7c1f5: the patch `eco/oxblood_fb_eco1.patch` and a functional ECO on the routed 1.0 database | released: both configurations SIGNOFF PASS with the release bars from a clean clone (run 012) |
| 1.0 | commit b6049d8 | `make gds` at commit 8c7c1f5 | released with the release bars (run 010), and again in run 012 |

Release 1.5 repairs one functional defect of release 1.4 (and 1.3) that
a check at the ports against the Interface Datasheet found: a frame whose
start was decided while its gate was open was offered whenever the MAC
took the beat ahead of it, so a beat that the MAC held back past the
gate's close let the frame start with its gate closed, and an express
frame after its cut started even when it no longer fit. In 1.5 the slot
hears of a start only when the first beat reaches the transmit
registers; until then, at every edge at which the MAC holds a beat back,
the frame must still be eligible, which tests its fit again, or its
first beat is blocked and the frame taken back into its slot. The defect,
cause and repair are in run 018 and in the datasheet's sections 4.2, 5.2
and 7.

The repair has a case in the project's testbench (the MAC-hold cases at
the end of the gates run, and `+test=mac_hold`), written from the
datasheet by someone other than the repair's author, that failed on the
1.4 sources and passes on 1.5, and sign-off's faults check puts back the
1.4 code and sees the gates run fail. The 1.5 layout is new from
synthesis in the outline, pins and core rows of 1.4; its clock stage now
trims the core branch against its crossing pairs, once after the tree
and once on the routed wires. Its LEF abstract is byte for byte that of
1.1 to 1.4; what it changes for the chip is in the integration notes,
section 15. Release 1.4 repaired two defects of 1.3 (run 017) and 1.3
seven of 1.1 (run 016).

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it, for release 1.5 and release 1.4 (run
017). The 1.5 figures come from run 018: the layout built by `make gds`
and `make views` at commit b6adb5b (final.def md5 7ecb28ef...), signed
off with `signoff run signoff/oxblood_fb.toml -j 10 --record`, its clock
report at SS and FF, and the project's checks on it. Figures that rest on
the macros' typical-only timing views are estimates.

| Target | Specification | Release 1.5 | Release 1.4 | Run |
|---|---|---|---|---|
| Setup, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +12.4 (SS), +205.2 (TT), +252.3 (FF) ps in func; shift +4396.6 ps at SS | +55.0 / +172.1 / +228.0 ps; shift +4279.9 ps | 018; 017 |
| Hold at SS and FF, routed | met | sign-off +19.9 (SS), +12.4 (TT), +6.2 (FF) ps in func and in shift | +32.2 / +18.6 / +7.8 ps | 018; 017 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 330.6 / 354.7 / 352.2 ps (core / buf / port); FF 226.5 / 234.5 / 235.0 | 340.7 / 354.7 / 367.9 ps; FF 230.6 / 230.3 / 246.6 | 018 clock report; 017 |
| Skew per domain, SS and FF | 80 ps | 40.2 / 29.7 / 27.1 ps at SS, 38.7 ps at FF worst | 37.2 / 31.4 / 25.9 ps at SS, 30.7 ps at FF worst | 018 clock report; 017 |
| Crossing flop pairs, SS and FF | 80 ps | 57.8 ps at SS, 43.4 ps at FF | 56.0 ps at SS, 37.4 ps at FF | 018 clock report; 017 |
| Static IR drop at SS | 2% per rail | 1.63% (10.3 mV) at the same feed points; 103.54 mW | 1.63% (10.3 mV); 103.43 mW | 018; 017 |
| SLVT share | at most 28% | 1.1% of all instances, 2.7% of the 167,314 cells | 1.0%, 2.3% | 018 layout check; 017 |
| Cells | 100,000 planned, at most 150,000 synthesized | 148,164 in sign-off's count (148,184 synthesized) | 148,009 (148,029) | 018 size check; 017 |
| Outline | 1.6 to 1, starting utilization 52%, die area at most 87,475 um2 | 374.112 x 233.820 um (87,475 um2), pins and outline of 1.1; starting utilization 52.7% | same; 52.7% | 018 floorplan check; 017 |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | same | 018 layout check |
| Line rate, 64-byte frames | at least 99% | 100% on the workload; at least 99.30% on every port in every fixed-egress pass (seeds 1 to 3) | 100%; at least 99.06% (seeds 1 to 12) | 018 bench and simulator; 017 |
| Frames end before their gate closes | datasheet 4.2 | none over its close in the gate-close rounds, nor with the MAC holding beats back (MAC-hold cases, seeds 1 to 6) | none in the gate-close rounds; with held beats up to 204 ns after the close | 018 bench and simulator |
| Preemption latency | at most 8 port cycles | 1 port cycle | 1 port cycle | 018 bench |
| Coverage | 90% of lines and branches | 99.7% / 99.5% | 99.7% / 99.5% | 018 |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30) / 90% (18 of 20) | 93.3% / 90% | 018 |
| Global routing overflow | none before detailed routing | not met: 4 gcell edges, one track each | not met: 1 edge | 018 global routing stage |

## Status

Release 1.5 is laid out and signed off: run 018 ended SIGNOFF PASS with
30 checks passing, among them slack (48 of 48), electrical, clocks,
crossings, equiv, rtl, drc, lvs, ir, power, size, rebuilt (6 of 6 views)
and faults (9 of 9: the release 1.4 code of the new repair, the 1.3 code
of the two before it and the 1.1 code of six earlier ones each fails the
bench run that holds its case). On the same layout the project's checks
pass: clock report at SS and FF, floorplan check (52.7% at the start),
layout check, scan flush, four-state reset run, equivalence of the final
netlist, view check, pin check against 1.1, and hold causes of every
stage (3,066 hold buffers). The release run with the release bars has
not been made. The figures of this README come from run 018 at commit
b6adb5b; later commits add the views it built and change records and
documents only.

Closed for release 1.5:

- The defect: its case fails on the 1.4 sources (first beats about 204
  ns after the close, 4 to 11 random frames per seed over their close)
  and passes on 1.5 in the simulator (seeds 1 to 6, and with
  QUEUES_PER_PORT 8 in a copy outside the repository) and in sign-off's
  bench; sign-off's faults check plants the 1.4 code and sees the gates
  run fail.
- Clock tree: the crossing pairs and clk_core's insertion hold in the new
  layout through a trim of the core branch that is measured on each
  layout (run 018, section 3).
- The datasheet gives what a held first beat does (section 4.2), what a
  cut frame does when its express frame can no longer start (section
  5.2) and what 1.4 did (section 7); the integration notes give what 1.5
  changes for the chip (section 15).
- `make ci`: a rehearsal of commit 86b9da5 in a clean clone with an
  empty HOME passed 15 of 15 steps in 645 s.

Open:

- Setup at SS is +12.4 ps in sign-off, on a time input path against its
  port budget, and the flow's weakest internal path is again the egress
  merge's word_hot to pipe_data (+4.3 ps in the flow); it moves with each
  placement.
- A frame held behind the MAC is given up at the first held edge at which
  it no longer fits with the full 22-byte margin, which can be a few port
  cycles before it would stop fitting.
- The model accepts any continuation right behind a held cut beat, and
  would report as an error a cut whose express frame loses eligibility in
  the one port cycle before it can start with mac_tx_ready at 1, which the
  datasheet allows; no run produced it.
- The crossing pairs (57.8 ps at SS) hold through the core branch trim;
  the tree builder's depth moves between layouts, so a new layout must
  pass the clock report again.
- The line rate holds with little margin when express and preemptable
  frames mix: lowest fixed-egress pass 0.9930 on 1.5 with seeds 1 to 3
  (seeds 4 to 12 were run on 1.4 only, lowest 0.9906). The loss comes from
  the queue table serving slots in turn when all ports run in step.
- The frame-choice bound of 24 port cycles in the datasheet is derived
  from the 80-byte keep bound and the beat pipeline, not measured; the
  bench's priority check allows 64 port cycles.
- Pairing has no upper bound on the time it takes a held descriptor
  whose frame has completed; the longest wait seen is 133 core cycles
  (hot-spot run), and 272 under a stress that broke the forwarding
  engine's rules (datasheet section 2.4 says so).
- The bench's time base advances 801 ps a core cycle in place of 800
  (its period is rounded up); the gate-close and MAC-hold cases time
  starts in the design's own time, so their checks are exact.
- Global routing overflow: 4 gcell edges, one track each, before detailed
  routing, which ends with no violation.
- Three mutants survive (9, 101, 108); the draw follows the RTL, and 1.4's
  survivors were 0, 10, 101 and 108.
- The shared arbiter (oxb_qm_arbiter) searches below its last winner
  first, unlike its comment; the read ports, link memories and queue
  table no longer use it, the allocator and pairing still do.
- The SRAMs have typical-only timing and no power view, so SRAM paths,
  power and IR drop are estimates. DRC ran on 183 of the die's 912
  windows, as sign-off draws them; LVS traced metal only (the kit has no
  LVS deck); sign-off's rtl check leaves 9 of 110,547 compare points resting on
  random cycles.
- Release 1.2's aims (power and area) are deferred: its layout is not
  released, and its pending rows stay in signoff/pending.

Release 1.1 is commit 7a3317e and release 1.0 commit b6049d8, both
released with the release bars (runs 010 and 012); the Makefile of
commit 8c7c1f5 still builds them byte for byte, that of commit abffa5a
builds release 1.3, and that of commit f3f0283 release 1.4.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog of the block (release 1.5), one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench, its cases by subject, and macro models |
| `constraints/` | timing constraints by mode, and the template of the hand-off SDC |
| `flow/` | layout scripts, one per stage, and the view scripts; the stages that release 1.2 changed, which the layout runs in place of their 1.0 counterparts, in `flow/rel12/` |
| `tools/` | tool commands, synthesis script, equivalence steps, tool versions |
| `scripts/` | project checks and pictures |
| `signoff/` | sign-off configuration of the layout, those of releases 1.1 and 1.2, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC and crossing path reports of release 1.5 (generated); release 1.1's in `views/oxblood_fb_eco1/`, release 1.2's in `views/oxblood_fb_rel12/` |
| `eco/` | the patch that made the 1.1 sources from those of 1.0 |
| `tests/cases/` | small inputs of the project's checks, and the patches that plant the code of releases 1.1, 1.3 and 1.4 as sign-off faults |
| `runs/` | run table, run records, pictures, sign-off figures |

The ECO of release 1.1 and the separate layouts of 1.0 and 1.2 are no
longer built: their scripts (`flow/eco1*.tcl`, the 1.0 stages in `flow/`,
`scripts/eco_*.py`, `eco/`) stay in the tree, and the Makefile of commit
8c7c1f5 runs them (`make gds`, `make eco-gds`, `make rel12-gds` in a
checkout of that commit).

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
| `make signoff` | the layout and its views, the full sign-off run, and the project's own checks on the layout (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make layout-checks` | layout check, scan flush, four-state reset run, equivalence of the final netlist, view check, hold causes and pin check on the routed layout |
| `make check-pins` | the LEF abstract's pins and outline against release 1.1's (`views/oxblood_fb_eco1/oxblood_fb.lef`), after two damaged copies are refused |
| `make clock-report` | insertion, skew, SRAM clock pins, crossing pairs and crossing paths at SS and FF |
| `make check-views` | the Liberty models' port arcs against flat timing, and the LEF against the DEF |
| `make check-layout` | SLVT share, utilization, keep-out, pin edges and layers of the routed DEF |
| `make equiv` | the placed netlist against the RTL, unit by unit |
| `make xcheck` | the four-state reset simulation of the RTL, with traffic between the resets |
| `make scan-flush` | the shift simulation through every chain of the final netlist |
| `make hold-causes` | the cause of every hold buffer that each stage adds (tree, shift, global routing, routed repair, routed shift) |
| `make breakdown` | power by group, area and count by class, and the registers' idle clock edges, from a sign-off run's power files |
| `make check-breakdown` | the breakdown on a small case, and refused on a bad power and a bad activity line (in CI) |
| `make unit-picture`, `make congestion-map`, `make picture` | the placement by unit, the global router's overflow, and the layout picture |
| `make model` | the Murphi protocol models (not in CI) |

The committed views in `views/` are written by `make views`, and sign-off
compares them with the ones it has just built.
