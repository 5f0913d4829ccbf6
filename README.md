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
| 1.3 | layout of commit 8eca46c | `make gds`: `rtl/` laid out from synthesis with the stages of `flow/`, those of `flow/rel12/` in place of their 1.0 counterparts | SIGNOFF PASS, 30 checks (run 016); the project's checks pass, with the starting utilization listed as open (run 016) |
| 1.2 | commit d258ab6 (layout), not released | `make rel12-gds` at commit 8c7c1f5: the 1.1 sources laid out again for power and area | SIGNOFF FAIL on its power and area goals, 29 checks passing (run 015); deferred, and replaced in the chip by 1.3 |
| 1.1 | commit 7a3317e | `make eco-gds` at commit 8c7c1f5: the patch `eco/oxblood_fb_eco1.patch` and a functional ECO on the routed 1.0 database | released: both configurations SIGNOFF PASS with the release bars from a clean clone (run 012) |
| 1.0 | commit b6049d8 | `make gds` at commit 8c7c1f5 | released with the release bars (run 010), and again in run 012 |

Release 1.3 repairs seven functional defects of release 1.1 that a check
at the ports against the Interface Datasheet found, and bounds the APB
handshake levels so that an access caught by a core reset ends as
section 2.7 of the datasheet says. The defects, their causes and repairs
are in run 016 and in the datasheet's section 7:

- the forwarding link could stop for good when the buffer filled with
  frames waiting for descriptors behind those of discarded frames; every
  discard at ingress now lets such descriptors go at once (DESC_STALE);
- a frame could run into the closed gate of a pending configuration
  change; a pending change now ends every window at its change time;
- express frames were held back after EXPRESS_QUEUES made the queue of a
  frame under way express; a running frame's queue now counts only for
  its own class;
- line rate fell under 99%, with gaps inside frames, when frames used
  several queues; a dropped staged frame gives its slot back at once, the
  read ports, link memories and queue table serve slots in turn, and a
  frame starts once two of its words are staged;
- a gate-list write caught by a core reset could end with PSLVERR though
  it had taken effect; the answer now follows the write, and no engine
  access starts while the reset comes;
- BUFFER_FULL followed the allocator's spare cells; it now follows the
  discards for want of a cell;
- status events in the first clk_apb cycles after an APB reset were lost
  up to about 38 ns after the release; every event after the first two
  cycles now sets its bit.

Each repair has a case in the project's testbench that failed on the 1.1
sources and passes on 1.3, and sign-off's faults check puts back the 1.1
code of each repair and sees the run with its case fail (6 of 6). The
1.3 layout is new from synthesis, with the stages of release 1.2, high
synthesis effort (the repairs took the cells over the ceiling of 150,000
at the default effort), ICGx4 root clock gates, and no copies of clock
network gates. Its LEF abstract is byte for byte that of 1.1, so it drops
into the place of 1.1; what it changes for the chip is in the
integration notes, section 13.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it, for release 1.3 and release 1.1 (run
011, rebuilt identically in the release run 012). The 1.3 figures come
from run 016: the layout built by `make gds` and `make views` at commit
8eca46c (final.def md5 a91aa504...), signed off with `signoff run
signoff/oxblood_fb.toml -j 10 --record`, its clock report at SS and FF,
and the project's checks on it. Figures that rest on the macros'
typical-only timing views are estimates.

| Target | Specification | Release 1.3 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup, routed | 0.8 / 1.6 / 3.2 ns met | sign-off +67.5 (SS), +206.8 (TT), +251.8 (FF) ps in func; shift +4439.7 ps at SS | +70.4 (SS), +192.1 (TT), +237.4 (FF) ps; shift +4411.0 ps | 016; 011 |
| Hold at SS and FF, routed | met | sign-off +28.6 (SS), +16.4 (TT), +7.8 (FF) ps in func and in shift | +33.8 / +21.6 / +11.2 ps | 016; 011 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 327.3 / 358.5 / 368.9 ps (core / buf / port); FF 208.8 / 235.9 / 244.0 | 347.0 / 369.3 / 361.1 ps; FF 221.9 / 233.3 / 237.0 | 016 clock report; 011 |
| Skew per domain, SS and FF | 80 ps | 43.2 / 32.9 / 50.8 ps at SS, 36.0 ps at FF worst | 29.6 / 29.5 / 30.9 ps at SS, 24.7 ps at FF worst | 016 clock report; 011 |
| Crossing flop pairs, SS and FF | 80 ps | 50.9 ps at SS, 37.5 ps at FF | 35.2 ps at SS, 24.5 ps at FF | 016 clock report; 011 |
| Static IR drop at SS | 2% per rail | 1.60% (10.1 mV) at the same feed points; 103.12 mW | 1.60% (10.1 mV); 102.7 mW | 016; 011 |
| SLVT share | at most 28% | 1.2% of all instances, 2.9% of the 167,712 cells | 0.9%, 2.2% | 016 layout check; 011 |
| Cells | 100,000 planned, at most 150,000 synthesized | 147,990 in sign-off's count (148,320 synthesized, high effort) | 145,523 | 016 size check; 011 |
| Outline | 1.6 to 1, starting utilization 52%, die area at most 87,475 um2 | 374.112 x 233.820 um (87,475 um2), pins and outline of 1.1; **starting utilization 53.3%, open** | 374.112 x 233.820 um | 016 floorplan check |
| Layers | M1 to M7 | M1 to M7, none above; keep-out clear on M1 to M4 | same | 016 layout check |
| Line rate, 64-byte frames | at least 99% | 100% on the workload; at least 99.45% on every port, with no gap inside a frame, with frames on several queues (random_ready run, seeds 1 and 2) | 100% on the workload; gaps inside frames on several queues | 016 bench; 011 |
| Preemption latency | at most 8 port cycles | 1 port cycle | 2 port cycles | 016 bench |
| Coverage | 90% of lines and branches | 99.7% / 99.6% | 99.8% / 99.7% | 016 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) / 90% (18 of 20) | same | 016 |
| Global routing overflow | none before detailed routing | not met: 4 gcell edges, one track each | not met: 35 edges | 016 global routing stage |

## Status

Release 1.3 is laid out and signed off: run 016 ended SIGNOFF PASS with
30 checks passing, among them slack (48 of 48), electrical, clocks,
crossings, equiv, rtl, drc, lvs, ir, power, size, rebuilt (6 of 6 views)
and faults (6 of 6: the release 1.1 code of each repair fails the bench
run that holds its case). On the same layout the project's checks pass:
clock report at SS and FF, layout check, scan flush (35,899 flops in
eight chains), four-state reset run, equivalence of the final netlist (20
steps), view check (worst arc 1.16 ps), pin check against 1.1, and hold
causes of every stage (3,910 hold buffers). The floorplan check passes
with its starting utilization listed as open. The release run with the
release bars has not been made. The figures of this README come from run
016 at commit 8eca46c; later commits change records, documents and the
floorplan check's reading of the open list.

Closed for release 1.3:

- The seven defects: each has a bench case that failed on the 1.1
  sources and passes on 1.3, in the simulator (seeds 1 and 2) and in
  sign-off's bench, and sign-off's faults check plants the 1.1 code of
  each repair and sees its case's run fail.
- The clk_apb handshake levels are bounded to 1600 ps into their
  synchronizers, so their order is kept (constraints/func.sdc and the
  hand-off SDC).
- The layout: new from synthesis, pins and outline of 1.1 (the LEF is
  byte for byte 1.1's), SIGNOFF PASS.
- The datasheet, plan and integration notes describe the repaired
  behaviour (datasheet section 7 lists what 1.1 did).
- `make ci` builds only the 1.3 flow now: a rehearsal of commit e0a180b
  in a clean clone with an empty HOME passed 15 of 15 steps in 636 s,
  the function step (lock, design, bench, coverage, mutants) among them,
  and one of commit a790d5b, the last before this README line, in 547 s.

Open:

- Starting utilization: 53.3% at the floorplan against the
  specification's 52%, because the repairs add 2.2% of cell area to the
  1.1 outline, which the die-area goal and the 1.1 pins keep. Listed in
  signoff/pending. A core margin of 0.54 um in the same die gave 52.9% in
  a trial layout, with clk_core's insertion at 350.7 ps, over its limit
  (run 016, trial 11).
- A frame that waits for its gate can end up to 2.0 ns after the gate
  closes (preemptable frames, windows that run into the next entry, and
  frames paired in an open window), counted from the edge that offers its
  first beat; the 16-byte start margin of the staging does not cover the
  cycles from the fit check to the first beat in those cases. Seen in a
  measurement for the datasheet (run 016, section 5), not repaired, and
  the bench's own window check does not see it.
- Pairing has no upper bound on the time it takes a held descriptor
  whose frame has completed; the longest wait seen is 133 core cycles
  (hot-spot run), and 272 under a stress that broke the forwarding
  engine's rules (datasheet section 2.4 says so).
- The bench's time base advances 801 ps a core cycle in place of 800
  (its period is rounded up).
- Global routing overflow: 4 gcell edges, one track each, before
  detailed routing, which ends with no violation.
- Four mutants survive (0, 10, 101, 108), as in 1.0 and 1.1.
- The shared arbiter (oxb_qm_arbiter) searches below its last winner
  first, unlike its comment; the read ports, link memories and queue
  table no longer use it, the allocator and pairing still do.
- The SRAMs have typical-only timing and no power view, so SRAM paths,
  power and IR drop are estimates. DRC ran on 183 of the die's 912
  windows, as sign-off draws them; LVS traced metal only (the kit has no
  LVS deck); sign-off's rtl check leaves 8 of 110,367 compare points
  resting on random cycles.
- Release 1.2's aims (power and area) are deferred: its layout is not
  released, and its pending rows stay in signoff/pending.

Release 1.1 is commit 7a3317e and release 1.0 commit b6049d8, both
released with the release bars (runs 010 and 012); the Makefile of
commit 8c7c1f5 still builds them byte for byte.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog of the block (release 1.3), one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench, its cases by subject, and macro models |
| `constraints/` | timing constraints by mode, and the template of the hand-off SDC |
| `flow/` | layout scripts, one per stage, and the view scripts; the stages that release 1.2 changed, which the layout runs in place of their 1.0 counterparts, in `flow/rel12/` |
| `tools/` | tool commands, synthesis script, equivalence steps, tool versions |
| `scripts/` | project checks and pictures |
| `signoff/` | sign-off configuration of the layout, those of releases 1.1 and 1.2, locked limits, feed points, pending list |
| `views/` | hand-off LEF, Liberty models at SS and FF, hand-off SDC and crossing path reports of release 1.3 (generated); release 1.1's in `views/oxblood_fb_eco1/`, release 1.2's in `views/oxblood_fb_rel12/` |
| `eco/` | the patch that made the 1.1 sources from those of 1.0 |
| `tests/cases/` | small inputs of the project's checks, and the patches that plant release 1.1's code as sign-off faults |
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
