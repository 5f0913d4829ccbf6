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

The table gives each target of the specification against the latest
measured figure and the run that made it. Figures that rest on the
macros' typical-only timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, routed | 0.8 / 1.6 / 3.2 ns met | +58.1 / +177.8 / +277.0 ps (routed repair stage); sign-off +56.5 ps design-wide, all modes and corners met | runs/006 |
| Hold at SS and FF, routed | met | sign-off +30.9 (SS), +6.5 (FF) in func, +1.2 (FF) in shift, all met | runs/006 |
| Insertion delay at SS | 350 ps core, 420 ps divided | 343.4 / 409.8 / 372.5 ps (core / buf / port) | runs/006 |
| Skew per domain, SS and FF | 80 ps | 22.9 / 89.8 / 54.5 ps at SS, 60.0 at FF worst (clk_buf with its SRAMs misses at SS) | runs/006 |
| Crossing flop pairs, SS and FF | 80 ps | 80.0 ps at SS, 50.0 ps at FF | runs/006 |
| Static IR drop at SS | 2% per rail | 1.60% VDD, 1.59% VSS (102 mW, feed points at an assumed 21.6 um M8 pitch) | runs/006 |
| SLVT share | at most 28% | 2.2% of cells (0.9% of all instances with fill) | runs/006 |
| Placed instances | about 50,000 | 186,554 (175,472 cells, 11,062 taps, 20 macros); 142,667 synthesized | runs/006 |
| Outline | 1.6 to 1, 52% starting utilization | 374.1 x 233.8 um, 52%; 55.6% routed | runs/006 |
| Layers | M1 to M7 | M1 to M7, none above | runs/006 |
| Line rate, 64-byte frames | at least 99% | 100% | sign-off bench, runs/006 |
| Preemption latency | at most 8 port cycles | 2 port cycles | sign-off bench, runs/006 |
| Coverage | 90% of lines and branches | 99.8% / 99.7% (3 of 1,205 points missed) | runs/006 |

## Status

The design is not signed off. The RTL is frozen at commit 7d38d13
(runs/runs.rst); any later RTL change needs a reason from a report, a
review finding or a failing test.

Closed: the full-size design runs from RTL to a routed, filled GDS with
`make gds` in about 25 minutes on eight threads, and the full sign-off
has run on it in both modes at SS, TT and FF (run 006, commit 6510856):
SIGNOFF FAIL, with 25 checks passed and electrical and mutants failed.
In that run setup and hold are met in every mode at SS, TT and FF on
the extracted layout, and the bench (17 of 17 items, on the RTL and on
both netlists), coverage, structure, crossings, equivalence of the final
netlist to the synthesized one, the RTL match, placement, macros, grid,
parasitics, routing, DRC (markers only in rules that stock blocks break),
clocks, SDC, constraints, exceptions, power and static IR drop pass. The project's own checks pass
on it: the layout check (SLVT share, utilization, keep-out, pin edges
and order, layers), the scan flush through all eight chains of the final
netlist, and the cold four-state reset simulation.

Open, each listed in `signoff/pending` where it is a check:

- The clock report misses one figure: clk_buf skew with its SRAM clock
  pins is 89.8 ps at SS against 80, and the worst crossing pair is at
  the limit (80.0 ps at SS). The SRAM clock taps land up to about 50 ps
  late; two corrections tried at the tree stage did not converge
  (runs/006).
- Electrical: 3 pins of the APB clock mux's select net are over the
  320 ps slew limit at SS (361 ps).
- The project's equivalence step gives no answer on the clock-gated
  netlist (sign-off's own equivalence and RTL checks pass).
- The instance count is 3.7 times the plan's estimate of 50,000
  (runs/001 and runs/006 give the causes); synthesis is within the
  size ceiling of 150,000.
- Mutants: the full run on commit 6510856 caught 13 of 20 control
  mutants (bar 14); the cases added in commit 3421e6f catch 15 of 20
  and 27 of 30 of all, in the CI rehearsal of commit c67bf6a.
- Pairing stalls when more than six completed frames of one port and
  class wait for descriptors (doc/design_review.rst, P8).
- The LEF abstract and the SS and FF timing models of the hand-off are
  not built yet.
- CI takes about 28 minutes against its 20-minute aim: the early
  sign-off takes about 16 and runs beside equivalence.

Layout and sign-off figures come from run 006 (commit 6510856), the
mutant figures from commit 3421e6f.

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
| `make ci` | the continuous-integration checks (the test command) |
| `make place` | synthesis, floorplan, grid, scan swap, chains and placement |
| `make gds` | every layout stage to the routed, filled GDS |
| `make signoff` | the layout and the full sign-off run |
| `make clock-report` | insertion, skew, crossing pairs and crossing paths at SS and FF |
| `make check-layout` | SLVT share, utilization, keep-out, pin edges and layers of the routed DEF |
| `make xcheck` | the four-state reset simulation of the RTL |
| `make scan-flush` | the shift simulation through every chain of the final netlist |
| `make model` | the Murphi protocol models (not in CI) |
