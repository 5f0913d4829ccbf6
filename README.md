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
| Clock, placed setup WNS at SS | 0.8 / 1.6 / 3.2 ns met | +5.7 / +41.8 / +244.6 ps (ideal clocks) | 001 |
| Placed instances | about 50,000 | 177,785 (152,194 synthesized) | 001 |
| Outline | 1.6 to 1, 52% starting utilization | 375.8 x 234.9 um, 52% | 001 |
| Line rate, 64-byte frames | at least 99% | 98.87% (bench fails) | bench workload |
| Preemption latency | at most 8 port cycles | 1 | bench preemption |
| SLVT share | at most 28% | 0.3% of placed cells | 001 |
| Static IR drop | at most 2% per rail | not run | |
| Insertion delay | 350 ps core, 420 ps divided | not run (no clock tree yet) | |
| Skew and crossing pairs | 80 ps | not run (no clock tree yet) | |

## Status

The full-size design is placed and meets setup at SS before the clock
tree. Open: the testbench does not pass yet (line rate, frame order in
some runs), the instance count is three times the plan's estimate
(runs/001_first_placement.rst), and everything from the clock tree on
(routing, sign-off) is not built yet. Figures come from commit 9560ed9
(run 001) and from the bench on the working tree of the same day.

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
in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command) |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make model` | the Murphi protocol models (not in CI) |
