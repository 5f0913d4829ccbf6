.. ===========================================================================
.. design_review.rst : OXBLOOD-FB plan review findings and their cover
.. ===========================================================================

==============================
OXBLOOD-FB Design Review Table
==============================

1 Scope
=======

The plan was reviewed twice against the requirements by readers who had
no part in it, each working concrete cases through it. The first review
changed the plan before any design work. The second review reached the
project as six cases, which were settled in the specification before the
affected units were written. Findings of this project's own work are in
section 4, together with the defects that release 1.1 corrects. Bench runs
are named by their +test value.

2 First review
==============

The table below lists the findings of the first review, with the fix
taken into the plan and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset stopped the dividers, so the MAC ring took one beat hundreds of times and clk_port came back in any of four phases
     - high
     - Phase counter never reset, loaded from phase_sync in reset; handshake registers cleared asynchronously
     - reset_core; sign-off crossings
   * - 2
     - Flop dividers and bypass muxes put over 200 ps ahead of the divided trees, so their insertion passed 420 ps
     - high
     - One tree from the clk_core root, dividers as clock gates, common latency target
     - clock report on the routed design, run 006: insertion 343 ps (clk_core) and 410 ps (divided) at SS, crossing pairs within 80 ps at SS and FF; clk_buf skew with its SRAMs 89.8 ps at SS is open
   * - 3
     - Two staged words per class ran dry when eight ports in step read one bank
     - high
     - One cell per class and port, groups rotated, worst wait derived (plan section 3.3)
     - workload, hot_spot
   * - 4
     - A registered mac_tx_ready lost or repeated the beat offered in the cycle ready fell
     - medium
     - Same-cycle handshake, raw ready holds the transmit registers
     - random_ready; sign-off port budgets
   * - 5
     - Banks swapped without a copy, so the admin list read back wrong and a second change reinstalled an old list
     - medium
     - Copy after each swap, admin writes wait
     - config_change
   * - 6
     - The preemption figure counted from the minimum fragment, so a short tail read over the limit
     - medium
     - Figure counts from the later of eligibility and the first allowed cut; bytes left in the frame in the port state
     - preemption
   * - 7
     - A pop seen only at the next clk_port edge repeated a word for ports served late in the port period
     - medium
     - Engine owns the read counts, credits to the scheduler
     - egress pipeline model; workload
   * - 8
     - IR drop judged at the typical corner
     - medium
     - Sign-off at SS in func, feed points from the chip M8 pitch in the integration notes
     - sign-off ir at SS in run 006, feed points at an assumed 21.6 um M8 pitch per net (Integration Notes, section 3)
   * - 9
     - The cell ceiling of 100,000 admits twice the plan
     - low
     - The plan's estimate of 50,000 cells counted logic only and was about three times too low, and the queue parameter could not close the gap. The frozen RTL gives 142,667 cells after synthesis and 183,000 to 187,000 placed instances, because the plan fixes about 34,000 register bits (8,192 staging bits, 4,480 write-queue bits, 64-bit schedule times) and ASAP7 spends a flop, an inverter and often a hold multiplexer on each, with inferred clock gates, taps and repair buffers on top. The plan now gives about 143,000 cells synthesized and 187,000 placed (plan section 5), and the count is reported at every synthesis
     - runs table, count at every synthesis
   * - 10
     - A 99% line-rate goal over an unstated mix passes a design that idles one beat per frame
     - low
     - Line-rate window of back-to-back 64-byte frames
     - workload

3 Second review
===============

The six cases below were settled in the Interface Datasheet and the plan
before the units concerned were written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A staged frame that no longer fits before its gate closes blocks the other queue of its class whose window opens
     - high
     - An unstarted staged frame is dropped from staging, not from its queue; cells are freed only after its start
     - gates
   * - S2
     - After a core reset alone, descriptor sequence numbers and frames no longer pair
     - high
     - Counts restart with the first frame whose first beat is taken after the release; a new output, fwd_reset, tells the forwarding engine that edge
     - reset_core
   * - S3
     - Rotating allocation leaves free cells in one group, whose link memory then needs more than one access per cycle
     - medium
     - Spare cells from the group with the most free cells, and a free-cell cache per group in registers
     - hot_spot (one_group case: every free cell left in one group, then line rate on those cells; the testbench cannot see groups, so the state was confirmed by a probe outside the bench)
   * - S4
     - Reset assertion reaches synchronous logic untimed and can write a wrong gate-list entry
     - high
     - Assertion synchronized too; handshakes and macro write enables cleared one port cycle before the rest
     - reset_core; sign-off crossings
   * - S5
     - A reset or a second change during the bank copy leaves a mixed admin list
     - medium
     - Copy-pending flag kept through a core reset, copy restarted from entry 0; reads and changes wait for it
     - reset_core, config_change
   * - S6
     - Core reset ends before phase_sync has aligned clk_port
     - medium
     - Release waits for a phase_sync pulse and one port period
     - reset_core

4 Findings of this project
==========================

The table below lists faults that were found while the design was worked
out, with their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With one staged frame per class, the next frame of a class could be fetched only after the last word of the current one was sent, leaving a bubble at every 64-byte frame boundary
     - high
     - The scheduler stages the next frame once every word of the current one is issued and it has started
     - workload (line_rate_pct)
   * - P2
     - A reset of the retained bank selection by either reset alone remaps the admin list under a running schedule
     - medium
     - Operational bank and copy flag reset only while both resets are asserted (rst_cold)
     - reset_apb, reset_core
   * - P3
     - An always-enabled clock gate passes no rising edge in the timer, so the clk_core registers would go untimed in the flow
     - medium
     - The core gate's enable comes from a register at the root that loads 1, so the timer passes its edges
     - flow run: no unclocked register
   * - P4
     - The receive model took a cell at a frame's first beat, and a one-beat truncated frame followed at once by a start of the same class took the same spare twice
     - high
     - A cell is taken together with the first word written into it, so takes of one class are four beats apart; an assertion checks the spacing
     - rx_fragments model; corner_cases
   * - P5
     - The egress model sent an express frame's first beat twice when its turn slot wrote the beat register at the port edge itself (turn slot 2)
     - high
     - Turn slots 2 and 3 keep a second beat register behind the head, which advances only on beat_loaded
     - egress_pipeline model; corner_cases
   * - P6
     - A frame staged on the clk_buf edge that is also a port edge met an eligible bit that still described the empty slot and was dropped at once
     - medium
     - A staged frame is decided on only in a turn after the one that first saw it
     - egress_pipeline model; corner_cases
   * - P7
     - A cut decided for an express frame that was then dropped from staging left a cut with nothing between the fragments
     - medium
     - A cut is decided only for an eligible express frame. Since release 1.5 an express frame that is no longer eligible when it can start after its cut is dropped like any other, and the cut frame resumes at once with a continuation fragment, as after a hold (Interface Datasheet, section 5.2)
     - workload; gates (MAC-hold cases, cut beat held past its express window)
   * - P8
     - With 32 completed frames of one ingress port waiting for descriptors, a frame whose descriptor then arrives is never sent, because pairing holds six frame reports per ingress port for both classes, and a report that finds no place is lost with its cells
     - medium
     - Closed: a completed frame that finds fewer than two free places of its port is dropped and freed, counted in LATE_DROPS of the port, and sets DESC_ERROR; after a drop, descriptors not newer than the last frame reported are discarded at once by sequence number (DESC_STALE), and later frames pair normally (Interface Datasheet, section 2.4)
     - errors (late_pairing case: the datasheet example on port 0 and mixed classes on port 2; fails with the pairing stall on the RTL of 7d38d13)
   * - P9
     - The simulator computed an int modulo of the queue field wrongly, so queue fields 5 to 7 were not mapped with four queues per port
     - medium
     - The modulo is taken in three bits
     - workload, errors
   * - P10
     - A four-state simulation from power-up never left X: the phase counter loaded only in reset, and the group entered reset only at a port update that needs the counter
     - medium
     - The counter also loads while rst_core_n is asserted, and only a phase_sync pulse after its release counts
     - make xcheck (cold start)
   * - P11
     - A time step while a configuration change was pending held the schedule at the last entry until the change time
     - high
     - The change waits in a register of its own while the restart after the step is searched and taken
     - time_step (step and change in both orders on four ports)
   * - P12
     - In shift mode the APB tree is about 190 ps shorter than the core tree, so chain links from APB registers into core ones and the APB outputs missed hold by up to 254 ps
     - medium
     - APB registers first in each chain strip, and a shift-mode hold repair stage after the tree
     - sign-off slack in shift, run 006
   * - P13
     - An APB read caught by a core reset ended with data or PSLVERR depending on where the reset met the handshake, and an answer given in the last port cycles before the reset could be lost, so the outcome could not be stated; PRDATA with PSLVERR kept the last value
     - medium
     - The core group keeps an answer given before its reset until the request is withdrawn, so a read ends with PSLVERR exactly when the core group enters reset before answering; PRDATA is 0 in every write and every PSLVERR; the timing bounds are stated (Interface Datasheet, section 2.7)
     - reset_core (96 resets around accesses, each read judged by the fwd_reset times of section 2.7)
   * - P14
     - The datasheet bounded ADMIN_CYCLE, ADMIN_LENGTH and INTERVAL without saying what a value outside the bound does
     - low
     - No RTL change: nothing is refused for its value, a value is stored and read back as written and run clamped (cycle time 64 ns, 1 to 64 entries, interval 32 ns), as a table states (Interface Datasheet, section 3.2)
     - apb (admin_range case)
   * - P15
     - The datasheet delayed a configuration change whose change time falls during a gate-list copy, but no change can be pending during a copy, because the CONFIG_CHANGE write waits for the copy to end and its change time is found only then
     - low
     - No RTL change: the text gives the copy's length, what OPER_STATUS and GATE_CONTROL show during it, and how the change time is found after the wait (Interface Datasheet, section 4.5)
     - config_change (copy_change case: CONFIG_CHANGE written inside the copy on five ports)
   * - P16
     - Release 1.0: a second frame to be freed while all six places of its ingress port were held (five waiting for descriptors, one waiting to be freed while the freeing was busy with another port) lost its report, and its cells never returned to the free list; the errors run's pairing case fails on the 1.0 RTL with the pairing unit's assertion and FREE_CELLS reading 765, 762, 758 and 754 after its four rounds
     - high
     - Release 1.1: a frame holds a place from its first cell, and takes its first cell only while a place is free that no open frame of the other class holds, else it is discarded with no cell (Interface Datasheet, section 2.4); the ECO adds a holding register per port and class and a registered place_ok that gates the spare cell levels to the ingress
     - errors (pairing case: five frames waiting, the freeing kept busy, two frames to be freed at several gaps; FREE_CELLS reads 768 after each round and every counter matches the model)
   * - P17
     - Release 1.0: IRQ_STATUS events crossed into clk_apb as toggles, so two events of one bit a few core cycles apart could cancel; the apb run's interrupt case fails on the 1.0 RTL, the bit reading 0 in 6 of 8 RX_DISCARD, 10 of 12 DESC_ERROR and 5 of 8 PHASE_ERROR trials
     - medium
     - Release 1.1: each bit's events set a pending level in the core group, which is carried to clk_apb by a request and acknowledge handshake through two-flop synchronizers, so no event is lost and one status bit reports any number of events once (Interface Datasheet, section 3.1)
     - apb (interrupt case: two events inside one clk_apb period at several phases, single events and clearing)
   * - P18
     - The reference model waited one cycle more than the datasheet after a time step that ends exactly on a list-cycle start, so the bench had to read that point directly
     - low
     - Release 1.1 bench: the model finds the restart from the end of the stepped cycle on the new time base; the bench's direct read stays, and the time_step run fails if the model waits past the stepped end
     - time_step (step of whole cycles)
   * - P19
     - Release 1.3: with frames on several queues a port fell under 99% of line rate, because a staged frame was dropped for a frame of a higher queue also when the frame ahead ended before the better frame could be fetched, staged and started on two words; the fixed-egress rate passes fail on the 1.3 RTL with 7 or 8 of 21 passes short, down to 0.943
     - high
     - Release 1.4: the staged frame of a class is kept while it still fits once the frame ahead has 80 bytes or fewer left to offer, and a slot fetches only the best queue of its class (Interface Datasheet, sections 2.5 and 5.3)
     - random_ready (fixed-egress passes: k = 1 to 7, random queues and queues in turn, three class settings; lowest pass 0.9906 over seeds 1 to 12)
   * - P20
     - Release 1.3: the fit of a frame in its window was tested with a margin of 16 byte times, which did not cover the age of the window count and the port cycles to the first beat, so a frame could end up to 1.6 ns after its gate closed; the gate-close rounds fail on the 1.3 RTL with 11 to 16 frames per run over their close
     - high
     - Release 1.4: the margin is 22 byte times, derived from a window count at most 4.8 ns old and at most four port cycles to the first beat (Interface Datasheet, section 4.2)
     - gates (gate-close rounds: one-entry, swept, two-entry and five-entry windows in both classes, each start timed exactly in the design's time)
   * - P21
     - Releases 1.3 and 1.4: a frame whose start was decided while its gate was open was offered whenever the MAC took the beat ahead of it, so a beat that the MAC held past the close let the frame start with its gate closed, and an express frame after its cut started even when it no longer fit; the mac_hold cases fail on the 1.4 RTL with first beats about 204 ns after the close and 4 to 11 random frames per seed over their close
     - high
     - Release 1.5: at every edge at which the MAC holds a beat, a decided frame whose first beat waits must still be eligible, which tests its fit again; otherwise the first beat is blocked and the frame taken back into its slot, which hears of a start only when the first beat is taken (Interface Datasheet, sections 4.2 and 5.2)
     - gates (MAC-hold cases after the gate-close rounds: last beat held across a 2,000 ns window's close on a preemptable and an express port, a cut beat held past its express window, random schedules under holds of 20 to 300 port cycles on all ports); also alone as mac_hold
