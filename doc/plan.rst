.. ===========================================================================
.. plan.rst : OXBLOOD-FB design plan and microarchitecture
.. ===========================================================================

=======================
OXBLOOD-FB Design Plan
=======================

1 Design
========

OXBLOOD-FB is the frame buffer of an eight-port automotive Ethernet zonal
switch, built in ASAP7 at 1.25 GHz as one flat level named oxblood_fb. It
receives express and preemptable frames from eight 802.3br MAC Merge
client ports, stores them in 768 cells of 64 bytes, queues them by the
forwarding engine's descriptors, and sends them under per-port 802.1Qbv
gate schedules with 802.1Qbu preemption, hold and release. The ports and
registers are specified in the OXBLOOD-FB Interface Datasheet. This plan
gives the clocking, the units and their internal interfaces, the
memories, the floorplan and the power grid.

A frame moves through the block as follows. Ingress packs four beats into
a 128-bit word and writes words into cells taken from the allocator. The
write crossbar stores up to two words per clk_buf cycle into the twelve
banks. When the frame and its descriptor have both arrived, the queue
manager links the frame onto its transmit queue. Each port's staging
selects a queue for each class, the queue manager's read scheduler reads
that queue's head frame into the staging, and an egress merge engine
sends it beat by beat, cutting preemptable frames for express ones.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The table below lists the clocks. Every SDC names them exactly so.

=========  ======================  ========  ====================  ==================================================
Clock      Source                  Period    Setup uncertainty     Contents
=========  ======================  ========  ====================  ==================================================
clk_core   port, north edge        0.8 ns    24 ps                 forwarding and time input, egress merge engines
clk_buf    clk_core divided by 2   1.6 ns    48 ps                 crossbars, banks, queue manager
clk_port   clk_core divided by 4   3.2 ns    96 ps                 ingress, staging, gate engines, MAC registers
clk_apb    port, east edge         10 ns     300 ps                APB registers
clk_scan   port, east edge         10 ns     300 ps                every register, scan shift only
=========  ======================  ========  ====================  ==================================================

Hold uncertainty is 10 ps on every clock. clk_buf and clk_port are made
by clock gates (ICG cells) close to the clk_core root, enabled in every
second and every fourth core cycle from a two-bit phase counter. Their
rising edges are clk_core rising edges, and their high phase is one core
high phase. A third, always-enabled gate leads the clk_core branch, so all
three branches start alike. One clock tree serves all three clocks with a
common latency target of about 300 ps at SS, within 40 ps either way,
which keeps insertion under 350 ps (clk_core) and 420 ps (divided clocks)
and the arrivals of every crossing flop pair within 80 ps.

The root mux and the three branch gates stand fixed in the free row
nearest the die centre, so each branch reaches the corners over about
half the die. They and every gate that synthesis infers are SLVT cells,
because each clock path passes through the mux, a branch gate and, for
most registers, an inferred gate. The mux drives the clk_core branch gate
and one root buffer beside it, which drives the two divided branch gates
and the divider's enable registers. This keeps the mux's load, and so the
delay ahead of every clk_core register, small, while the divided clocks,
with 70 ps more insertion allowed, take the buffer's delay. For the same
reason every buffer of the clk_core branch is the strongest clock buffer
(BUFx16f). The tree builder leaves the SRAM clock
pins out of the register tree, since it would give them a tree of their
own that runs ahead of the registers. Once the register tree stands, the
SRAM pins of each divided clock get a branch of their own from the
divider gate, built by the tree builder for them alone and delayed at its
root by buffer stages, so that they land a quarter into the window of
their registers' arrivals. The stages are set on estimated wires after
the tree and set again on the extracted wires after routing, and a stage
never moves a register.

2.2 Phases and crossings among the synchronous clocks
-----------------------------------------------------

Every path among clk_core, clk_buf and clk_port is timed as a single-cycle
path of the faster clock, with no exception. Two phase signals tell logic
where it is in a port period. core_phase (clk_core) counts 0 to 3, and 3
is the core cycle that ends at a clk_port edge. buf_phase (clk_buf) is 0
in the first and 1 in the second clk_buf cycle of a port period. The
rules below make every transfer between these domains happen exactly
once.

=============================  ==========================================================================
Transfer                       Rule
=============================  ==========================================================================
level (state, status)          read directly; the reader must accept any value that the writer holds
slow to fast event             the slow register holds the event for one slow period; the fast logic
                               acts on it once, in its first cycle of that period (buf_phase 0,
                               core_phase 0, or core_phase[0] 0 for clk_buf to clk_core)
fast to slow event             the fast register holds the event from its last cycle before a slow edge
                               (buf_phase 1, core_phase 3, core_phase[0] 1) for one slow period
engine events (clk_core)       toggles: the receiver keeps the last value seen and acts on a change
=============================  ==========================================================================

2.3 Resets
----------

rst_core_n is sampled by a synchronizer on clk_core for assertion and
release alike, so no path runs from the pin into ordinary logic. A
controller on clk_core drives one reset register in each domain (rst_core,
rst_buf, rst_port), all asserted and released at one clk_port edge, and
rst_port_pre, which releases with them. rst_port_pre asserts one port
cycle earlier only when the reset request reaches the controller in core
phase 2, and at the same clk_port edge otherwise.
rst_port_pre clears the transmit handshake (mac_tx_valid and fwd_ready
registers, asynchronously, so they fall in the first port cycle of a
reset) and every macro write enable, before the other registers are reset.
After every assertion of rst_core_n the group stays in reset until a
phase_sync pulse has loaded the phase counter and one full port period has
followed. Registers otherwise use synchronous resets, because no ASAP7
scan flop has an asynchronous reset.

The phase counter is never reset. It loads from the registered phase_sync
pulse only while the core group is in reset, so a core reset or the end of
scan mode realigns clk_port to the MAC ring without shortening a divided
period in operation. Outside reset a disagreeing pulse sets PHASE_ERROR.

rst_apb_n is synchronized on clk_apb in the same way. The retained
gate-list state (operational bank and copy-pending flag of each port) is
reset only while both resets are asserted, as at power-up, by rst_cold in
the clk_port domain.

2.4 Modes
---------

Two modes are timed. In func, scan_mode and scan_en are 0. In shift both
are 1: clk_scan drives the clk_core and clk_apb roots through clock mux
wrappers, scan_mode holds the test enable of the divider gates so that
every register shifts on clk_scan through the same tree, and macro enables
are held off by scan_en. Eight scan chains run from scan_in[7:0] to
scan_out[7:0]. They leave out the reset synchronizers, the phase counter
and the asynchronously cleared handshake registers. After a first global
placement the scan flops are cut into eight upright strips of equal
count, and each chain runs through its strip in bands of twenty rows,
east and west in turn, so each link joins near neighbours and the chains
differ in length by one flop at most. No chain ends on a synchronizer's
first stage. Inferred clock gates take scan_en on their test enable.

3 Units
=======

3.1 Unit list
-------------

The units and their clocks are listed below. Instance names are those of
the top level.

======================  ==================  ==========  ======  =================================================================
Instance                Module              Clock       Copies  Contents
======================  ==================  ==========  ======  =================================================================
u_clock_reset           oxb_clock_reset     clk_core    1       clock muxes, phase counter, divider gates, reset controller
gen_port[p].u_ingress   oxb_ingress         clk_port    8       input registers, express and preemptable assembly, checks, counters
u_write_xbar            oxb_write_xbar      clk_buf     1       per-port write queues, two-of-eight selection
u_cell_buffer           oxb_cell_buffer     clk_buf     1       12 bank wrappers, bank arbitration, read crossbar, landing registers
u_queue_manager         oxb_queue_manager   clk_buf     1       allocator, link memories, pairing, queue table, read scheduler
gen_port[p].u_staging   oxb_staging         clk_port    8       landing, one cell per class, queue selection, transmit registers
gen_merge[e].u_merge    oxb_egress_merge    clk_core    2       ports 4e to 4e+3 in turn, port state, beat choice
gen_gate[k].u_gate      oxb_gate_engine     clk_port    4       ports 2k and 2k+1, list macro, cycle timing, hold and release
u_fwd_input             oxb_fwd_input       clk_core    1       descriptor register, 16 descriptor queues
u_time_input            oxb_time_input      clk_core    1       time register, step detection
u_apb_regs              oxb_apb_regs        clk_apb     1       APB decode, configuration, handshake into the core group
======================  ==================  ==========  ======  =================================================================

3.2 Ingress
-----------

Each port registers its receive inputs, then feeds an express and a
preemptable assembly context. A context holds the open frame's sequence
number, head cell, current cell, word index, partial word, byte count,
and for preemptable frames the expected fragment count and the bytes of
the current fragment. A context completes a word after four beats or at
the frame's last beat, and writes it to word w of its current cell. Cells
come from a spare cell that the allocator keeps ready for every port and
class. When a context moves from one cell to the next it writes the link
entry of the full cell (next cell). The link entry of a frame's last cell
is written later, when the frame is enqueued. At the end of a frame the
context reports the frame (or its discard, with the cells used so far) to
the queue manager. A frame discarded before it took a cell is reported
too, with its sequence number, so that pairing learns of every discard.
The context flags a discard for want of a cell, which alone sets
BUFFER_FULL. Non-final fragments are whole beats, so reassembly is plain
concatenation of beats.

3.3 Buffer, crossbars and bank arbitration
------------------------------------------

Cell c (10 bits, group g = c[9:8], index i = c[7:0]) keeps word w at
address i of bank 4g + w. A cell therefore spans four banks, and
consecutive words of a frame fall in consecutive banks.

The write crossbar holds a four-word queue for each port and offers up to
two writes per clk_buf cycle, to different banks. The read scheduler
offers up to two reads per cycle, read port 0 for ports 0 to 3 and read
port 1 for ports 4 to 7. The cell buffer arbitrates per bank: a read wins
a conflict unless the write crossbar reports urgent (some write queue has
room for fewer than two words). A losing request holds and is offered
again. A granted request reaches its bank in the next clk_buf cycle, and
read data lands two cycles after the grant. Read data passes the read crossbar into landing registers, one per
read port and buf_phase, which hold their word until the next clk_port
edge, where the staging takes it.

The buffer needs one word write and one word read per clk_buf cycle at
80 Gb/s and provides two of each. Each read port and each link memory
serves its slots in turn, starting from the slot above the last winner,
and a slot offers one word at a time, so a word waits for at most seven
other slots' reads (8 clk_buf cycles) while no write is urgent. Each
cycle in which the port holds a read refused for an urgent write, or in
which read port 1 passes over a slot for read port 0's bank, adds to
that, so the wait has no fixed bound; the longest seen under the hot-spot
load was 18 clk_buf cycles. A staging queue of four words with three
still unread gives 12 port cycles, or 24 clk_buf cycles, before it runs
dry, of which about 7 are the fixed latency from grant to the engine. A
frame starts only once two of its words are staged, which leaves its
third word about 12 clk_buf cycles of wait.

3.4 Queue manager
-----------------

The link entry of a cell is 32 bits: next cell in [9:0] and, in a frame's
last cell, the length minus one of the next frame of the same queue in
[21:10]. The other bits are written 0. The queue table entry of (port,
queue) at address 8p + q holds head cell [9:0], head frame length minus
one [21:10], tail cell [31:22], tail frame's last cell is the tail cell,
and frame count [41:32]. Its other bits are written 0. The queue manager
keeps, in registers, for every queue a non-empty bit, the head frame's
length, and a bit telling that its head frame is staged, for the staging's
selection.

Allocation serves the 16 spare cells. Each group hands out cells from a
counter after a core reset until every cell of the group has been used
once, and then from its free list. Freed cells go first into a free-cell
cache of eight cells per group in registers, and only when that is full
onto the group's free list, which is chained through the link memory. A
spare is refilled from the group with the most free cells, rotating among
equal groups, so traffic is spread even when frames wait behind closed
gates in some groups. The cache keeps most allocations and frees away from
the link memories, which leaves each link memory below 75% busy even when
one group holds every free cell.

Each link memory takes one access per clk_buf cycle, in this order of
priority: read scheduler, ingress link writes, enqueue link writes,
frees to the list, list pops. A slot does not read a link entry whose
enqueue link write is pending. The queue table gives an enqueue the
cycles with buf_phase 0 and the slots, in turn, the cycles with
buf_phase 1.

Pairing takes, for each (ingress port, class), the oldest completed frame
and the oldest descriptor and applies the rules of the Interface Datasheet
section 2.4. Enqueue on an empty queue writes only the queue table; on a
non-empty one it also writes the link entry of the tail frame's last cell.
A frame that is freed without being sent has its chain walked and every
cell freed. Every frame discarded at ingress, with or without cells, arms
the rule of the datasheet by which descriptors not newer than the last
frame reported are discarded at once.

3.5 Staging slots
-----------------

Every port has one staging slot per class: four words of 128 bits and a
landed-word count (3 bits, wrapping). The staging selects for each class
the best queue: the highest queue of that class whose gate is open, which
is non-empty, and whose head frame fits (Interface Datasheet section 4.2).
A queue whose head frame is staged or under way counts only for the class
of the slot that holds it, so a change of EXPRESS_QUEUES leaves a frame
under way in its own class.
It offers that queue to the read scheduler (sel_valid, sel_queue) and
tells the engine whether the slot's staged frame is still the best one
(eligible).

The slot protocol has three owners, each of which changes only its own
signals.

========================  ===========  ======================================================================
Signal                    Owner        Meaning
========================  ===========  ======================================================================
sel_valid, sel_queue      staging      best queue of the class, level
landed                    staging      words landed in the slot, 3-bit count
eligible                  staging      staged frame's queue is the best queue and fits, level
fetch state, queue,       scheduler    frame staged and not yet started: valid, queue, length minus one,
length, epoch                          epoch (toggles at every new staged frame)
issued                    scheduler    words issued for the slot, 3-bit count
start toggle              engine       staged frame's first beat taken by the transmit registers (commit:
                                       the queue manager dequeues it)
discard toggle            engine       staged frame dropped from staging
consumed                  engine       words taken from the slot, 3-bit count
rewind, base              scheduler    the dropped frame's reads are granted, and its first word's place
========================  ===========  ======================================================================

The scheduler issues a word only while issued - consumed < 4 (modulo 8),
and at most one word per slot per port period. It stages a new frame for a
slot only when no staged frame of the slot is waiting for its start and
every word of earlier frames has been issued. The engine decides on a
staged frame only in a turn after the one that first saw it. It drops the
frame as soon as it is no longer eligible, also while another frame of
the class is being sent. The scheduler then returns its issued count to
the dropped frame's base once the frame's reads are granted, and the
staging sets landed to that base at the second port edge after, so the
next frame's words take the dropped frame's places. A frame starts, and a
cut for an express frame is decided, only once two of the frame's words
are staged. An express frame for which a cut has been decided starts only
if it is still eligible in the next turn, and otherwise the cut frame
resumes. On a start the queue manager dequeues the frame and frees
each cell once all its words are read. On a discard the scheduler stops
issuing, the slot is free again once the dropped frame's reads have been
granted, and the frame stays at the head of its queue. A frame's words are
never freed before its start.

3.6 Egress merge engines
------------------------

Each engine serves four ports in turn, one per core cycle (port 4e + s in
core_phase s). It reads the port's state in the first cycle and writes it
back at the end of the second, so the next turn of the same port, four
cycles later, sees the new state. The port state holds, for each class,
frame in progress, bytes left in the frame, word and beat index, and for
the preemptable class, paused, bytes in the current fragment, fragment
count and hold. In each turn the engine prepares the next beat of the
port: a beat of the express frame in progress, else the cut or the next
beat of the preemptable frame, else the start of an eligible express
frame, else the start or resumption of a preemptable frame. The staging
holds the transmit registers. They load the prepared beat at a clk_port
edge when mac_tx_ready is 1 or nothing is offered, and the engine advances
only past a beat that was loaded.

Until a decided start's first beat is loaded, the engine reads the
slot's eligible bit at every clk_port edge at which the MAC refuses a
beat. Where the frame is no longer eligible, the engine blocks the first
beat at the transmit registers and takes the frame back in the port's
next turn. Its beats
leave the beat registers, its class is idle again and the frame is fresh
in its slot, which has not seen the start toggle, so no word or cell has
to be returned.

3.7 Gate engines
----------------

Each gate engine runs two ports' schedules from one 256x64 macro, whose
address is {port, bank, entry}. A port reads at most one entry per
minimum gate interval (32 ns, 10 port cycles), so the two ports take at
most one macro cycle in five and APB and the copy get the rest. Each port
keeps the current and the next entry, its cycle start and entry end
times, and provides its staging with gate states, byte times left in the
entry (saturating at 16 bits), the next entry's states and its length up
to a pending change's time, and hold. While a change's time is being
found, both windows read empty.

3.8 Configuration and management
--------------------------------

The APB registers keep the configuration on clk_apb. A four-phase
handshake (request and acknowledge levels, each through a two-flop
synchronizer) carries configuration snapshots and core-side accesses into
the clk_port domain. Data crosses only while the request is held and is
captured under the synchronized request, with a set_max_delay bound of
one clk_apb period. Either side's reset returns its level to 0, so the
handshake always returns to idle. Whether an access caught by a core reset
is answered or ends with PSLVERR follows from the order in which
acknowledge and reset_flag reach the APB side. The gate engines take no
access while rst_port_pre is up, and answer a gate write in the port
cycle after it takes effect. The core side stops one port cycle after
fwd_reset rises and sets reset_flag one port cycle after that, and each
level's path into its synchronizer is bounded to 1600 ps, so the order is
kept. After an APB reset, an event request already up when the
synchronizers refill is acknowledged without setting its bit.

4 Memories
==========

The 20 macros are listed below. Each is used at its full size.

===================  ==================  =====  =========  ==============================================================
Store                Macro               Count  Clock      Organization
===================  ==================  =====  =========  ==============================================================
Cell banks           fakeram_256x128     12     clk_buf    word w of cell i of group g at address i of bank 4g + w
Link memories        fakeram7_256x32     3      clk_buf    one per group, entry per cell
Queue table          fakeregfile_64x64   1      clk_buf    two-port, entry 8p + q
Gate lists           fakeram_256x64      4      clk_port   macro k holds ports 2k and 2k+1, address {port, bank, entry}
===================  ==================  =====  =========  ==============================================================

The macros have a typical view only, so every figure that rests on them
is an estimate.

5 Floorplan
===========

The outline is a rectangle with width 1.6 times its height, sized for
52% starting utilization of standard cells and macros. The macros take
20,950 um2. The standard-cell area of the frozen RTL set the outline at
374.112 by 233.820 um, which is kept since with the pins of release 1.1.
The core rows reach to 0.27 um of the die edge: 864 rows of 0.270 um
and 6,918 sites of 0.054 um give a core of 373.572 by 233.280 um
(87,146 um2). The current RTL's cells, flops counted at the size of
their scan twins, take 24,975 um2, so cells and macros start at 52.7%.
With no margin at all, wires at two east pins touched other metal.

The planned size is about 143,000 cells after synthesis and 187,000
placed instances, taps, end caps and repair buffers included. An early
estimate of 50,000 cells counted the logic only and was about three times
too low. The units above fix about 34,000 register bits, among them 8,192
staging bits (one 512-bit cell per class and port), 4,480 write-queue
bits and 64-bit times in every schedule. ASAP7 spends a flop and an
inverter on each bit, because its scan flop has only QN, and a hold
multiplexer on most bits with an enable, and the inferred clock gates,
the scan swap and placement repair add the rest. The queue parameter
cannot close the gap, since four queues per port save only about 3% on
eight. The LATE_DROPS counters and the pairing's record of the last frame
reported of each port and class add about 3,500 cells to synthesis.

The thermal keep-out is an 18 by 18 um placement blockage with M1 to M4 routing blockages, centered
one third of the width from the west edge at mid-height.

The cell banks form a band across the middle of the die, group 0 west of
the keep-out and groups 1 and 2 east of it, placed in mirrored pairs whose
pin edges face a shared channel of at least 14 um. The south band holds
ingress, write queues, crossbars, staging and both egress engines under
their MAC pins. The north band holds the descriptor and time inputs under
their pins, the queue manager with each link memory above its group, the
queue table, and the gate engines with their macros. The APB registers lie
at the east edge.

6 Power grid
============

The grid uses M1 and M2 rails and M5, M6 and M7 straps, with VDD and VSS
pins on M7. M8 and M9 belong to the chip grid. Rails stop at the keep-out
and the straps cross it. The static drop must stay within 2% per rail at
SS in func, with macro powers of 2.5 mW (256x128), 1.0 mW (256x64),
0.6 mW (256x32) and 0.8 mW (queue table).

7 Internal conventions
======================

The top level (rtl/oxblood_fb.sv) fixes every unit's ports by name and
width. The conventions below apply to all of them.

=============================  ==============================================================================
Item                           Convention
=============================  ==============================================================================
class index                    [1:0] arrays indexed by class: 0 preemptable, 1 express
read and landing tag           {port within the read port's half [2:1], express [0]}
queue table and status index   8p + q for port p, queue q
gate access offset             [9] 1: list, [8:3] entry, [2] word (0 INTERVAL, 1 STATES);
                               [9] 0: register, [5:2] = 4 GATE_CONTROL, 5 OPER_STATUS
cell                           {group [9:8], index [7:0]}
length fields                  bytes minus one, 12 bits
beat fields                    as on the MAC ports, one port's width
=============================  ==============================================================================

8 Test plan
===========

The self-checking testbench drives the block at its ports only. A
reference model of ingress, pairing, queues and gate schedules judges
every beat sent, every counter and OPER_STATUS read, and every frame start
against its gate, and the testbench adds its own checks of timing and
register values. Each run is one simulation, selected by +test=NAME with
+seed=1, and sign-off runs all of them. A run can hold several cases in
turn. A case that needs the block as it leaves reset starts with both
resets, and the checks that end a run are made on the part before it. The
runs are listed below.

=============  ==============================================================================
Run            Drives
=============  ==============================================================================
workload       backlog on every port, then a window of 64-byte frames for line rate
preemption     express frames against long preemptable ones, every fragment size
gates          gate windows, guard band, lookahead, hold and release
time_step      time steps forward and back, with and without a pending change
config_change  list banks and copy, a change with no list writes, a far change, a stop, and
               CONFIG_CHANGE written inside a gate-list copy on five ports (copy_change case)
apb            reset values, read-back, PSLVERR, interrupts, list access beside schedules,
               administrative and register values outside their ranges (admin_range case)
reset_core     core reset alone in traffic and during a copy, reset sweep against APB accesses
reset_apb      management reset alone in traffic, twice, with accesses at the release
errors         receive rules, descriptor outcomes, buffer full and refill, and a forwarding
               engine behind past the pairing places of a port (late_pairing case)
hot_spot       few free cells, line rate, link writes meeting fetches and frees, then both
               resets and line rate with every free cell in one group (one_group case)
random_ready   random frames with random mac_tx_ready and fragment sizes
corner_cases   ingress, staging and hold corners found during design
=============  ==============================================================================

The reset cases are named below. In each, receive beats, descriptors and
transmit beats are under way when the reset is asserted, which the
testbench checks at that moment.

==========================  ============  ==========================================================
Case                        Run           Drives and checks
==========================  ============  ==========================================================
core reset                  reset_core    reset during a gate-list copy with phase_sync withheld;
                                          at the release a core-side read in the first clk_apb
                                          cycle, first beats of frames on ports 3 to 7 taken in the
                                          first port cycle, descriptors offered from before it
management reset            reset_apb     a transfer held off in reset; a read in the first clk_apb
                                          cycle after the release
second management reset     reset_apb     traffic through the release; a core-side read in the
                                          first clk_apb cycle, first beats of frames on ports 4 to
                                          6 in the first port cycle
read caught by core reset   reset_core    96 resets from 100 ns before to 55 ns after an access;
                                          read outcome and PRDATA by the times of fwd_reset
resets in four states       make xcheck   no control output unknown from the release on, with
                                          traffic before and between the resets
==========================  ============  ==========================================================

The four-state check runs on the simulator with every register unknown at
the start. It releases both resets, then applies rst_core_n alone and
rst_apb_n alone while every port receives and sends. The port-group reset
is not a pin and follows rst_core_n.

9 Release 1.2 layout
====================

Release 1.2 is a new layout of the 1.1 RTL for less power and area in the
same place in the chip: the outline, ports, pins and pin order of 1.1
stay, and so do the macros and the floorplan. No RTL changes. The figures
below come from the 1.1 layout and its sign-off power run (run 012), as
scripts/breakdown.py classes them (run 013).

9.1 Where power and area go in 1.1
----------------------------------

Standard cells draw 31.35 mW of the 102.74 mW at SS on the workload; the
SRAMs take the rest by their Liberty figures. The groups are given below.

==================================  ========  =====  =============  ========
Group                               Power mW  Share  Cells          Area um2
==================================  ========  =====  =============  ========
registers (mostly clock pins)          14.02    45%         35,217    12,875
clock tree buffers and gates            9.84    31%          2,576       655
logic, remap logic included             3.64    12%         78,318     8,984
repair buffers                          3.22    10%         14,959     1,263
register output inverters               0.22     1%         19,162       870
hold buffers                            0.29     1%         15,956     1,292
enable multiplexers                     0.06     0%         11,868     1,415
port buffers and tie cells              0.06     0%            996        92
==================================  ========  =====  =============  ========

The 1.0 flow added 15,916 hold buffers, of which 3,530 came from the
repair at global routing that the earlier count of 12,386 left out. The
largest class was the scan-in pin of the next flop on a chain (4,191 at
the tree stage, 2,257 at global routing): the chains were stitched by
location before the tree, so a link most often joined two clock leaves,
whose skew and clock derates exceeded a flop's own clock-to-output time.

Nearly all register power is spent on clock edges at which the register
keeps its value. On the workload, 25,625 registers run without a clock
gate and change on 1.6% of their clock edges on average; gating those
idle edges could save at most 12.6 mW, 9.4 mW of it in registers that
synthesis names as enable flops. Synthesis gates every enable that is
timed and shared by 8 bits or more (9,592 bits). Of the rest, 953 bits lie
in smaller sets and 5,930 have enables that arrive too late for a gate at
800 ps; the others have no enable in the RTL. That saving therefore needs
RTL changes (enables on the idle registers and earlier enables), and is
left for a later release.

9.2 Measures
------------

Each measure of the layout is given below with the saving that the
breakdown gives for it and what it risks.

==================================  ===============================  ==========================================
Measure                             Saving in 1.1 terms              Risk
==================================  ===============================  ==========================================
scan chains stitched again by       most of the 6,448 scan-in hold   scan flush and shift hold; the chain
clock leaf after the tree           buffers, about 500 um2           order changes the scan-in wires
hold repair only where a stage's    padding of ends that met hold,   hold at FF on extracted wires, fixed by
check misses, none at global        about 2,000 buffers              the routed repair at 0 ps (2 ps in
routing                                                              shift); sign-off read 0.5 ps worse
                                                                     than the flow in run 010
delay cells (HB1 to HB4) for hold   a third to half of the cells     pin access of xp cells, left to the
repair before routing               for a given delay                router; ports keep plain buffers
power recovery after the            sizes and threshold voltage on   setup at SS (repaired again after it),
post-tree repair                    paths with slack                 equivalence (cones rebuilt)
root gates on the clock mux, with   about 25 ps of clk_core          crossing pairs and hold on crossings from
no buffer ahead of them             insertion                        clk_core, which now leads the divided
                                                                     clocks more
reserve for pin access at 20% on    overflowed edges at the pin      pin access on M2 to M4, left to the
M2 to M4 and 5% on M6               corners of banks 4 and 5         router
placement aimed at 75% to 85% of    no overflow in some layouts      clk_core insertion over its 350 ps limit
the routes' capacity                                                 in every such layout; not taken
narrower enables for clock gates    234 bits more for 526 gates      tree below more gates, for a saving
(8 to 2 bits)                       (synthesis)                      under a gate's own power; not taken
power goal in synthesis             219 bits more for 610 gates      clock missed by 9 ps in the estimate;
                                    fewer                            not taken
==================================  ===============================  ==========================================

9.3 Aims and goals
------------------

The aims are set against 1.1 on the same workload and corner, with every
target of the specification met as in 1.1. The configuration
signoff/oxblood_fb_rel12.toml holds the first two as goals of sign-off.

=====================================  =================  ===========================
Aim                                    1.1                1.2 aim
=====================================  =================  ===========================
standard-cell power (SS, workload)     31.35 mW           at most 28.21 mW (power_mw
                                                          at most 99.61)
cell area                              27,444.8 um2       at most 26,072 um2
hold buffers added by the flow         15,916             at most 6,193 (half of
                                                          12,386)
global routing overflow                5 edges (1.0)      none
clk_core insertion at SS               347.0 ps           at most 340 ps
=====================================  =================  ===========================

The breakdown puts the power aim out of reach of the layout alone. The
groups that the layout can move (hold and repair buffers, logic sizes and
the clock tree's own buffers) draw 16.9 mW, and the measures above save
well under a tenth of that; registers and their clock pins, 14.0 mW, move
only with clock gating that the RTL must first allow (section 9.1).

The layout signed off in run 015 meets the hold buffer aim (2,851) and
misses the others: 30.30 mW of standard-cell power (3.3% under 1.1),
26,121 um2 of cells (4.8%), 3 overflowed gcell edges and 347.6 ps of
clk_core insertion. Its goals therefore fail, and they stand in
signoff/pending with these figures.
