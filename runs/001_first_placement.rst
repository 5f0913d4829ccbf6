.. ===========================================================================
.. 001_first_placement.rst : first full-size placement
.. ===========================================================================

====================================
Run 001: First Full-Size Placement
====================================

1 What was run
==============

The complete RTL at commit 9560ed9 (all units, all 20 macros, four queues
per port) was synthesized at SS and taken through floorplan, power grid,
scan flop swap, global and detailed placement with ``make place`` on six
threads. The run took 2.5 minutes. Timing was read after placement at SS
with 5% OCV derates, 10% on the macros, and the clocks' uncertainty, with
ideal clocks. Hold was not repaired and is reported only.

2 Results
=========

The die came out at 375.8 by 234.9 um, 1.6 to 1, for 24,253 um2 of cells
and 20,950 um2 of macros at 52% starting utilization. Placement ended at
54% utilization with a density overflow of 0.10. The placed slacks per
clock are given below.

=========  ==============  ============
Clock      Setup WNS (ps)  Hold WNS (ps)
=========  ==============  ============
clk_core   +5.7            -21.4
clk_buf    +41.8           +38.8
clk_port   +244.6          -8.7
clk_apb    +3543.0         +58.5
=========  ==============  ============

Every clock meets setup after placement, so the target of being within
about 5% of each period is met with room. The worst clk_core path runs
inside an egress merge engine, from the registered landed count of a
staging slot to the push of its beat pipeline::

  Startpoint: gen_merge[1].u_merge.in_landed[5]$_DFF_P_
  Endpoint:   gen_merge[1].u_merge.pipe_push$_DFF_P_
              5.7   slack (MET)

3 Size
======

The cell counts per unit, from synthesis and after placement, are given
below. Taps and end caps add 11,180 cells and placement repair 15,175.

==========================  ===========  ===========  =================
Unit                        Synthesis    Placement    Plan's estimate
==========================  ===========  ===========  =================
gen_port[*].u_staging       29,854       32,647       10,000
u_queue_manager             32,039       34,021       6,000
gen_gate[*].u_gate          25,367       26,999       6,000
gen_port[*].u_ingress       14,984       16,748       9,000
u_write_xbar                15,899       16,566       6,000
gen_merge[*].u_merge        13,625       15,158       4,000
u_cell_buffer               9,221        12,701       6,000
u_apb_regs                  6,170        6,470        3,000
u_fwd_input, u_time_input   4,976        5,212        3,000
others                      59           83           100
total                       152,194      177,785      about 50,000
==========================  ===========  ===========  =================

The design holds 33,785 registers. The plan fixes most of them: one cell
of 512 bits per class and port in staging (8,192 bits), four-word write
queues (4,480 bits), two assembly words per ingress port, and 64-bit times
in every schedule. In ASAP7 each register costs a flop and an inverter,
because the scan flop has only QN, and each register with an enable adds
a hold multiplexer. The count is three times the plan's estimate, and the
queue parameter cannot bridge that: four queues gave 147,524 cells and
eight gave 152,128 in trial runs of the same day, so four was chosen as
the nearest. Function was neither cut nor padded.

4 Open
======

- The size is far from the planned 50,000. The largest savings open are
  clock gates on the wide data registers (staging words, write queues),
  which would drop the hold multiplexers, and a smaller pairing store in
  the queue manager.
- Hold is not repaired before the clock tree.
- The SLVT share is 0.3% of placed cells.
