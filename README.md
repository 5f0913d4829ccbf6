# OXBLOOD-FB

OXBLOOD-FB is the time-sensitive-networking frame buffer of an eight-port
automotive Ethernet zonal switch. It takes express and preemptable frames
from eight 802.3br MAC Merge client ports, stores them in 768 cells of 64
bytes held in twelve SRAM banks, queues them by the forwarding engine's
descriptors, and sends them under per-port 802.1Qbv gate schedules with
802.1Qbu preemption, hold and release. It is built in ASAP7 at 1.25 GHz as
one flat level, `oxblood_fb`, with 20 SRAM macros.

![Placed layout](runs/placed.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Figures that rest on the
macros' typical-only timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, placed setup WNS at SS | 0.8 / 1.6 / 3.2 ns met | +5.7 / +41.8 / +244.6 ps (ideal clocks) | runs/001 |
| Placed instances | about 50,000 | 177,785 (152,194 synthesized) | runs/001 |
| Outline | 1.6 to 1, 52% starting utilization | 375.8 x 234.9 um, 52% | runs/001 |
| Line rate, 64-byte frames | at least 99% | 100% | bench workload, 62f05b4 |
| Preemption latency | at most 8 port cycles | 1 port cycle | bench preemption, 62f05b4 |
| SLVT share | at most 28% | 0.3% of placed cells | runs/001 |
| Static IR drop | at most 2% per rail | not run | |
| Insertion delay | 350 ps core, 420 ps divided | not run (no clock tree yet) | |
| Skew and crossing pairs | 80 ps | not run (no clock tree yet) | |

## Status

Closed: the full-size design (all units and all 20 macros) is placed on
the planned floorplan and meets setup at SS before the clock tree, and
all twelve testbench runs pass under sign-off's bench check.

Open, each listed in `signoff/pending` where it is a check:

- The instance count is three times the plan's estimate of 50,000
  (runs/001_first_placement.rst gives the causes).
- The equivalence check of the placed netlist gives no answer, because
  synthesis drops register bits that nothing reads and the RTL reference
  keeps them.
- The early sign-off's exception check fails on the scan port bounds,
  which match no path until the chains are stitched.
- Four of thirty drawn mutants survive (the bar of 26 is met).
- Pairing stalls when more than six completed frames of one port and
  class wait for descriptors (doc/design_review.rst, P8).
- CI takes about 40 minutes against its 20-minute aim: the early
  sign-off takes about 18 and the listed equivalence step about 5.
- Everything from the clock tree on (stitching, routing, full sign-off)
  is not built yet.

Layout figures come from commit 9560ed9 (run 001), bench and mutant
figures from commit 62f05b4 (run 003).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface datasheet, review table |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | reference model (SystemVerilog) and Murphi protocol models |
| `tb/` | self-checking top-level testbench and macro models |
| `constraints/` | timing constraints by mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, synthesis script, tool versions |
| `scripts/` | project checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, layout picture |

## Building and checking

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The build also needs the tools listed
in `tools/README.rst`, which says which tool runs each step. The design
is not signed off.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command, about 40 minutes) |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make model` | the Murphi protocol models (not in CI) |
