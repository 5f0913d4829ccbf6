.. ===========================================================================
.. design_review.rst : OXBLOOD-FB plan review findings and their cover
.. ===========================================================================

=============================
OXBLOOD-FB Design Review Table
=============================

1 Scope
=======

The plan was reviewed twice against the requirements by readers who had
no part in it, each working concrete cases through it. The first review
changed the plan before any design work. The second review reached the
project as six cases, which were settled in the specification before the
affected units were written. Findings of this project's own work are in
section 4. Bench runs are named by their +test value.

2 First review
==============

The table below lists the findings of the first review, with the fix
taken into the plan and the run that covers each.

====  ==========================================================  ========  ==========================================================  ============================================
No.   Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ============================================
1     A core reset stopped the dividers, so the MAC ring took     high      Phase counter never reset, loaded from phase_sync in         reset_core; sign-off crossings
      one beat hundreds of times and clk_port came back in any              reset; handshake registers cleared asynchronously
      of four phases
2     Flop dividers and bypass muxes put over 200 ps ahead of     high      One tree from the clk_core root, dividers as clock gates,   flow run with the insertion, skew and
      the divided trees, so their insertion passed 420 ps                   common latency target                                      crossing-pair script (layout stage)
3     Two staged words per class ran dry when eight ports in      high      One cell per class and port, groups rotated, worst wait     workload, hot_spot
      step read one bank                                                    derived (plan section 3.3)
4     A registered mac_tx_ready lost or repeated the beat         medium    Same-cycle handshake, raw ready holds the transmit         random_ready; sign-off port budgets
      offered in the cycle ready fell                                       registers
5     Banks swapped without a copy, so the admin list read back   medium    Copy after each swap, admin writes wait                    config_change
      wrong and a second change reinstalled an old list
6     The preemption figure counted from the minimum fragment,    medium    Figure counts from the later of eligibility and the first  preemption
      so a short tail read over the limit                                   allowed cut; bytes left in the frame in the port state
7     A pop seen only at the next clk_port edge repeated a word   medium    Engine owns the read counts, credits to the scheduler      egress pipeline model; workload
      for ports served late in the port period
8     IR drop judged at the typical corner                        medium    Sign-off at SS in func, feed points from the chip M8       sign-off ir at SS (layout stage)
                                                                            pitch in the integration notes
9     The cell ceiling of 100,000 admits twice the plan           low       Not changed; the count is held near 50,000 by the           runs table, count at every synthesis
                                                                            queue parameter and reported at every synthesis
10    A 99% line-rate goal over an unstated mix passes a          low       Line-rate window of back-to-back 64-byte frames            workload
      design that idles one beat per frame
====  ==========================================================  ========  ==========================================================  ============================================

3 Second review
===============

The six cases below were settled in the Interface Datasheet and the plan
before the units concerned were written.

====  ==========================================================  ========  ==========================================================  ============================================
No.   Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ============================================
S1    A staged frame that no longer fits before its gate closes   high      An unstarted staged frame is dropped from staging, not     gates
      blocks the other queue of its class whose window opens                from its queue; cells are freed only after its start
S2    After a core reset alone, descriptor sequence numbers and   high      Counts restart with the first frame whose first beat       reset_core
      frames no longer pair                                                 is taken after the release; a new output, fwd_reset,
                                                                            tells the forwarding engine that edge
S3    Rotating allocation leaves free cells in one group, whose   medium    Spare cells from the group with the most free cells, and   hot_spot
      link memory then needs more than one access per cycle                 a free-cell cache per group in registers
S4    Reset assertion reaches synchronous logic untimed and can   high      Assertion synchronized too; handshakes and macro write     reset_core; sign-off crossings
      write a wrong gate-list entry                                         enables cleared one port cycle before the rest
S5    A reset or a second change during the bank copy leaves a    medium    Copy-pending flag kept through a core reset, copy          reset_core, config_change
      mixed admin list                                                      restarted from entry 0; reads and changes wait for it
S6    Core reset ends before phase_sync has aligned clk_port      medium    Release waits for a phase_sync pulse and one port period   reset_core
====  ==========================================================  ========  ==========================================================  ============================================

4 Findings of this project
==========================

The table below lists faults that were found while the design was worked
out, with their cover.

====  ==========================================================  ========  ==========================================================  ============================================
No.   Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ============================================
P1    With one staged frame per class, the next frame of a        high      The scheduler stages the next frame once every word of     workload (line_rate_pct)
      class could be fetched only after the last word of the                the current one is issued and it has started
      current one was sent, leaving a bubble at every 64-byte
      frame boundary
P2    A reset of the retained bank selection by either reset     medium    Operational bank and copy flag reset only while both       reset_apb, reset_core
      alone remaps the admin list under a running schedule                  resets are asserted (rst_cold)
P3    An always-enabled clock gate passes no rising edge in the  medium    Handled in the constraints (see constraints/func.sdc)      flow run: no unclocked register
      timer, so the clk_core registers would go untimed in the
      flow
====  ==========================================================  ========  ==========================================================  ============================================
