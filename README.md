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
| 1.4 | layout of commit 27a504e | `make gds`: `rtl/` laid out from synthesis with the stages of `flow/`, those of `flow/rel12/` in place of their 1.0 counterparts, in a core that reaches to 0.27 um of the die edge | SIGNOFF PASS, 30 checks (run 017); the project's checks pass (run 017) |
| 1.3 | layout of commit 8eca46c | `make gds` at commit abffa5a: the same stages in a core margin of 1.08 um, before the clock-stage changes of run 017 | SIGNOFF PASS, 30 checks (run 016), with the starting utilization open; replaced by 1.4 |
| 1.2 | commit d258ab6 (layout), not released | `make rel12-gds` at commit 8c7c1f5: the 1.1 sources laid out again for power and area | SIGNOFF FAIL on its power and area goals, 29 checks passing (run 015); deferred |
| 1.1 | commit 7a3317e | `make eco-gds` at commit 8c7c1f5: the patch `eco/oxblood_fb_eco1.patch` and a functional ECO on the routed 1.0 database | released: both configurations SIGNOFF PASS with the release bars from a clean clone (run 012) |
| 1.0 | commit b6049d8 | `make gds` at commit 8c7c1f5 | released with the release bars (run 010), and again in run 012 |

Release 1.4 repairs two functional defects of release 1.3 that a check
at the ports against the Interface Datasheet found, and starts its
floorplan at 52.7% utilization in the outline and pins of release 1.1.
The defects, causes and repairs are in run 017 and in the datasheet's
section 7:

- line rate fell under 99% when frames used several queues, because a
  staged frame was dropped for a frame of a higher queue also when the
  frame ahead ended before the better one could be fetched; the staged
  frame of a class is now kept, while it still fits, once the frame ahead
  has 80 bytes or fewer left to offer, and a slot fetches only the best
  queue of its class;
- a frame that started close to its window's margin could end up to
  1.6 ns after its gate closed; the fit is now tested with a margin of 22
  byte times, which covers the age of the window count and the port
  cycles to the first beat on every path by which a frame starts.

Each repair has a case in the project's testbench, written from the
datasheet by someone other than the repair's author, that failed on the
1.3 sources and passes on 1.4, and sign-off's faults check puts back the
1.3 code of each repair and sees the run with its case fail. Release 1.3
repaired seven defects of 1.1 (run 016, datasheet section 7). The 1.4
layout is new from synthesis; its core rows reach to 0.27 um of the die
edge, and its clock stage hangs the divided root gates behind one buffer
on the clock mux and gives the clk_core tree full-drive buffers, which
keeps clk_core's insertion under its limit in the larger core. Its LEF
abstract is byte for byte that of 1.1 and 1.3; what it changes for the
chip is in the integration notes, section 14.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it, for release 1.4 and release 1.3 (run
016). The 1.4 figures come from run 017: the layout built by `make gds`
and `make views` at commit 27a504e (final.def md5 f799ac74...), signed
off with `signoff run signoff/oxblood_fb.toml -j 10 --record`, its clock
report at SS and FF, and the project's checks on it. Figures that rest on
the macros' typical-only timing views are estimates.

| Target | Specification | Release 1.4 | Release 1.3 | Run |
|---|---|---|---|---|
| Setup, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +55.0 (SS), +172.1 (TT), +228.0 (FF) ps in func; shift +4279.9 ps at SS | +67.5 / +206.8 / +251.8 ps; shift +4439.7 ps | 017; 016 |
| Hold at SS and FF, routed | met | sign-off +32.2 (SS), +18.6 (TT), +7.8 (FF) ps in func and in shift | +28.6 / +16.4 / +7.8 ps | 017; 016 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 340.7 / 354.7 / 367.9 ps (core / buf / port); FF 230.6 / 230.3 / 246.6 | 327.3 / 358.5 / 368.9 ps; FF 208.8 / 235.9 / 244.0 | 017 clock report; 016 |
| Skew per domain, SS and FF | 80 ps | 37.2 / 31.4 / 25.9 ps at SS, 30.7 ps at FF worst | 43.2 / 32.9 / 50.8 ps at SS, 36.0 ps at FF worst | 017 clock report; 016 |
| Crossing flop pairs, SS and FF | 80 ps | 56.0 ps at SS, 37.4 ps at FF | 50.9 ps at SS, 37.5 ps at FF | 017 clock report; 016 |
| Static IR drop at SS | 2% per rail | 1.63% (10.3 mV) at the same feed points; 103.43 mW | 1.60% (10.1 mV); 103.12 mW | 017; 016 |
| SLVT share | at most 28% | 1.0% of all instances, 2.3% of the 167,697 cells | 1.2%, 2.9% | 017 layout check; 016 |
| Cells | 100,000 planned, at most 150,000 synthesized | 148,009 in sign-off's count (148,029 synthesized) | 147,990 (148,320) | 017 size check; 016 |
| Outline | 1.6 to 1, starting utilization 52%, die area at most 87,475 um2 | 374.112 x 233.820 um (87,475 um2), pins and outline of 1.1; starting utilization 52.7% | same outline; 53.3%, open | 017 floorplan check; 016 |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | same | 017 layout check |
| Line rate, 64-byte frames | at least 99% | 100% on the workload; at least 99.06% on every port in every fixed-egress pass (k = 1 to 7, random queues and queues in turn, three class settings, seeds 1 to 12) | 100% on the workload; fixed-egress passes down to 94.3% | 017 bench and simulator; 016 |
| Frames end before their gate closes | datasheet 4.2 | no frame over its close in the gate-close rounds (seeds 1 and 2) | up to 1.6 ns over | 017 bench |
| Preemption latency | at most 8 port cycles | 1 port cycle | 1 port cycle | 017 bench |
| Coverage | 90% of lines and branches | 99.7% / 99.5% | 99.7% / 99.6% | 017 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) / 90% (18 of 20) | same | 017 |
| Global routing overflow | none before detailed routing | not met: 1 gcell edge, one track | not met: 4 edges | 017 global routing stage |

## Status

Release 1.4 is laid out and signed off: run 017 ended SIGNOFF PASS with
30 checks passing, among them slack (48 of 48), electrical, clocks,
crossings, equiv, rtl, drc, lvs, ir, power, size, rebuilt (6 of 6 views)
and faults (8 of 8: the release 1.3 code of each new repair, and the
release 1.1 code of each earlier one, fails the bench run that holds its
case). On the same layout the project's checks pass: clock report at SS
and FF, floorplan check (52.7% at the start, no open list needed), layout
check, scan flush, four-state reset run, equivalence of the final
netlist, view check, pin check against 1.1, and hold causes of every
stage (3,034 hold buffers). The release run with the release bars has
not been made. The figures of this README come from run 017 at commit
27a504e; later commits add the views it built and change records and documents only.

Closed for release 1.4:

- The two defects: each has a bench case that failed on the 1.3 sources
  and passes on 1.4, in the simulator (seeds 1 and 2, and the rate case
  with seeds 1 to 12) and in sign-off's bench, and sign-off's faults
  check plants the 1.3 code of each repair and sees its case's run fail.
- Starting utilization: 52.7%, inside the floorplan check's 51 to 53%,
  with the die, area and pins of 1.1. It took a core that reaches to
  0.27 um of the die edge and a clock stage that holds clk_core's
  insertion in it (run 017, sections 2 and 3).
- The datasheet gives the new frame choice (sections 2.5 and 5.3), the
  start margin with the start bands and first-beat times for windows of
  one entry and into the next entry (section 4.2), and what 1.3 did
  (section 7); the integration notes give what 1.4 changes for the chip
  (section 14).
- `make ci`: a rehearsal of commit 7ba94c3 in a clean clone with an
  empty HOME passed 15 of 15 steps in 575 s.

Open:

- The line rate holds with little margin when express and preemptable
  frames mix: the lowest fixed-egress pass is 0.9906 (seed 2). The
  remaining loss of up to 12 beats in 1280 comes from the queue table
  serving slots in turn when all ports run in step, so that two 64-byte
  frames of one class can leave a gap of a few port cycles. Seen in
  measurement, not changed.
- The start margin covers the window count's age and the port cycles to
  the first beat only while mac_tx_ready is 1; a beat that the MAC holds
  back also holds the first beat of a frame that has passed its fit test
  (datasheet section 4.2 says so).
- The frame-choice bound of 24 port cycles in the datasheet is derived
  from the 80-byte keep bound and the beat pipeline, not measured; the
  bench's priority check allows 64 port cycles.
- Pairing has no upper bound on the time it takes a held descriptor
  whose frame has completed; the longest wait seen is 133 core cycles
  (hot-spot run), and 272 under a stress that broke the forwarding
  engine's rules (datasheet section 2.4 says so).
- The bench's time base advances 801 ps a core cycle in place of 800
  (its period is rounded up); the gate-close case times starts in the
  design's own time, so its check is exact.
- clk_core's insertion at SS is 9.3 ps under its limit, and setup inside
  the egress merge (word_hot to pipe_data) moved from +0.2 to +49.8 ps
  between placements of the same netlist (run 017, section 3).
- Global routing overflow: 1 gcell edge, one track, before detailed
  routing, which ends with no violation.
- Four mutants survive (0, 10, 101, 108), as in 1.0 to 1.3.
- The shared arbiter (oxb_qm_arbiter) searches below its last winner
  first, unlike its comment; the read ports, link memories and queue
  table no longer use it, the allocator and pairing still do.
- The SRAMs have typical-only timing and no power view, so SRAM paths,
  power and IR drop are estimates. DRC ran on 183 of the die's 912
  windows, as sign-off draws them; LVS traced metal only (the kit has no
  LVS deck); sign-off's rtl check leaves 9 of 110,463 compare points
  resting on random cycles.
- Release 1.2's aims (power and area) are deferred: its layout is not
  released, and its pending rows stay in signoff/pending.

Release 1.1 is commit 7a3317e and release 1.0 commit b6049d8, both
released with the release bars (runs 010 and 012); the Makefile of
commit 8c7c1f5 still builds them byte for byte, and that of commit
abffa5a builds release 1.3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog of the block (release 1.4), one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench, its cases by subject, and macro models |
| `constraints/` | timing constraints by mode, and the template of the hand-off SDC |
| `flow/` | layout scripts, one per stage, and the view scripts; the stages that release 1.2 changed, which the layout runs in place of their 1.0 counterparts, in `flow/rel12/` |
| `tools/` | tool commands, synthesis script, equivalence steps, tool versions |
| `scripts/` | project checks and pictures |
| `signoff/` | sign-off configuration of the layout, those of releases 1.1 and 1.2, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC and crossing path reports of release 1.4 (generated); release 1.1's in `views/oxblood_fb_eco1/`, release 1.2's in `views/oxblood_fb_rel12/` |
| `eco/` | the patch that made the 1.1 sources from those of 1.0 |
| `tests/cases/` | small inputs of the project's checks, and the patches that plant the code of releases 1.1 and 1.3 as sign-off faults |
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
