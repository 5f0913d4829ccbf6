.. ===========================================================================
.. 013_breakdown.rst : where power and area go in release 1.1
.. ===========================================================================

======================================
Run 013: Power and Area of Release 1.1
======================================

Release 1.1 (run 012) was measured by class before any change for
release 1.2. scripts/breakdown.py reads the routed DEF and netlist of the
ECO layout, the cell LEFs, and the per-instance power and switching
activity that sign-off's power check wrote in run 012 (SS, func, workload
test). Its totals equal sign-off's: 179,054 placed cells, 27,444.823 um2
and 31.349 mW of standard-cell power (102.741 mW less the SRAMs'
71.392 mW). Cells are counted as sign-off counts them, every placed
instance but fill, decap, tap cells and macros.

Commands, in the work tree of commit 682417d with the run 012 sign-off
folder::

   make eco-breakdown
   make hold-causes

The stage of each layout cell was taken from instance lists of the 1.0
stage databases (placed to final) and of the ECO stages, and the cause of
each hold buffer from flow/hold_causes.tcl on each stage pair; those two
inputs were made by hand in a scratch folder for this record.

1 Power
=======

Power at SS on the workload is given below by group, in mW.

=============================  ========  =========  =======  ======  ======
Group                          Internal  Switching  Leakage  Total   Share
=============================  ========  =========  =======  ======  ======
registers (clock pins mostly)  13.656    0.202      0.163    14.020  44.7%
clock tree buffers             3.716     4.973      0.347    9.035   28.8%
inferred and root clock gates  0.524     0.176      0.101    0.799   2.5%
logic and remap logic          1.917     1.485      0.233    3.635   11.6%
repair buffers                 0.525     2.631      0.067    3.222   10.3%
hold buffers                   0.201     0.060      0.031    0.292   0.9%
register output inverters      0.019     0.182      0.022    0.223   0.7%
enable multiplexers            0.021     0.007      0.027    0.055   0.2%
port buffers, tie cells        0.022     0.037      0.003    0.062   0.2%
standard cells                 20.601    9.756      0.993    31.349  100.0%
=============================  ========  =========  =======  ======  ======

Leakage is 1.0 mW of it, 45% in SLVT cells (mostly the clock tree). The
repair buffers' power is mostly that of the long nets they drive, which
would stay without them.

2 Register update rate
======================

The switching activity of each register's output, against its clock,
gives the share of clock edges at which a register changes. The table
gives the registers by clock and gate, with the internal power spent on
edges at which the output does not change (idle).

================  =========  ========  ======  ========  =======
Group             Registers  Internal  Idle    Idle      Updates
                  mW         mW        share   per edge
================  =========  ========  ======  ========  =======
clk_core gated    764        0.222     0.190   85.4%     1.36%
clk_core ungated  2,769      3.473     3.237   93.2%     4.89%
clk_buf gated     2,810      0.277     0.238   86.1%     1.68%
clk_buf ungated   10,208     6.006     5.946   99.0%     0.89%
clk_port gated    6,018      0.226     0.171   75.5%     1.07%
clk_port ungated  11,533     3.345     3.278   98.0%     1.56%
clk_apb ungated   1,115      0.107     0.107   99.9%     0.09%
all registers     35,217     13.656    13.167  96.4%     1.50%
================  =========  ========  ======  ========  =======

Clock gating of the ungated registers could save at most 12.57 mW on this
workload, 9.38 mW of it in registers that synthesis names as enable
flops. Synthesis gates every timed enable shared by 8 bits or more (9,592
bits, 1,306 gates); 953 bits lie in smaller sets and 5,930 have enables
too late for a gate at 800 ps. Three registers (the root gates' enables)
sit ahead of the root gates and are counted with clk_core.

3 Cell area and count
=====================

Cell area and count by class are given below.

==============================  =======  ========  ======
Class                           Cells    Area um2  Share
==============================  =======  ========  ======
registers                       35,217   12,875    46.9%
register output inverters       19,162   870       3.2%
enable multiplexers             11,868   1,415     5.2%
clock gates, root and inferred  1,309    396       1.4%
clock tree buffers and muxes    1,269    259       0.9%
logic                           76,032   8,773     32.0%
remap logic of the tree stage   2,286    211       0.8%
hold buffers                    15,956   1,292     4.7%
repair buffers                  14,959   1,263     4.6%
port buffers                    835      85        0.3%
tie cells                       161      7         0.0%
placed cells                    179,054  27,445    100.0%
==============================  =======  ========  ======

Enable multiplexers are found where the cell that drives an enable
flop's D takes that register's own output back; where synthesis spread
the multiplexer over two cells it stays in logic. Of the repair buffers,
14,799 come from the placement stage's repair of slew, capacitance and
fanout. BUFx2, BUFx3 and BUFx4 make up 24,000 of the 31,000 hold and
repair buffers.

4 Hold buffers by stage and cause
=================================

The table gives each stage's hold buffers that remain in the 1.1 layout
by cause, as flow/hold_causes.tcl classes the endpoints of the stage.

==============  =============================  =======
Stage           Cause                          Buffers
==============  =============================  =======
tree (7,675)    scan-in pin, other clock leaf  3,997
tree            input ports (min delay 0)      1,642
tree            scan-in pin, same leaf         695
tree            crossings among core clocks    614
tree            SRAM inputs                    115
tree            settled by the timer, other    612
shift (3,306)   scan-in pin, same leaf         2,230
shift           input ports                    536
shift           shift data, other leaf         379
shift           other                          161
groute (3,529)  scan-in pin, other clock leaf  2,207
groute          crossings among core clocks    661
groute          settled by the timer, other    661
eco_shift       scan links, shift data, ports  1,374
ECO (1.1)       scan-in pins of new registers  72
==============  =============================  =======

The 1.0 flow added 15,916 hold buffers. The figure of 12,386 given so far
(runs 007 and 009) left out the 3,530 of the repair at global routing,
which make hold-causes did not cover; it now classes the global routing,
routed repair and routed shift stages too. Scan-in pins account for
9,129 of the buffers: the chains were stitched by location before the
tree, so most links joined two clock leaves, and the flop's own
clock-to-output time did not cover the skew and the derates between them.

5 Not checked
=============

The split of register power between the clock pin and the rest of the
flop is not in the power file. Enable multiplexers spread over two cells
are counted as logic. 580 tree-stage and 454 global-routing hold buffers
drive logic or several endpoints and have no single cause. Power is
sign-off's estimate from a run without cell delays, with the SRAMs' power
from their Liberty and power.macro_mw figures.
