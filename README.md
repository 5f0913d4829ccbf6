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
@@TABLE@@

## Status

@@STATUS@@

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
