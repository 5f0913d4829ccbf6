.. ===========================================================================
.. interface.rst : OXBLOOD-FB ports, formats and registers
.. ===========================================================================

==============================
OXBLOOD-FB Interface Datasheet
==============================

1 Overview
==========

OXBLOOD-FB stores express and preemptable Ethernet frames from eight
802.3br MAC Merge client ports, queues them by descriptors from the
forwarding engine, and sends them to the eight transmit ports under
per-port 802.1Qbv gate schedules with 802.1Qbu preemption, hold and
release. This document defines everything that is seen at the ports and
registers. The frame at the ports excludes preamble, SMD and FCS, which
the MAC handles. A frame holds 60 to 2,048 bytes.

The clocks and their relations are given in the plan (section 2 of the
OXBLOOD-FB Design Plan). All MAC ports are sampled and driven on clk_port,
the forwarding, time and phase ports on clk_core, and the management port
on clk_apb.

2 Ports
=======

2.1 Port list
-------------

The table below lists every top-level port. Per-port signals are packed
with port p at bits [p*W +: W], where W is the per-port width.

======================  =====  =====  ==========  ===================================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ===================================================
clk_core                in     1      \-          1.25 GHz root of the synchronous clocks
rst_core_n              in     1      async       core group reset, active low
phase_sync              in     1      clk_core    one-cycle pulse in the core cycle ending at a clk_port edge of the chip's divide-by-4 copy
clk_apb                 in     1      \-          100 MHz management clock
rst_apb_n               in     1      async       management reset, active low
clk_scan                in     1      \-          scan shift clock
mac_rx_valid            in     8      clk_port    receive beat valid
mac_rx_data             in     256    clk_port    receive beat, 4 bytes, first byte in bits [7:0]
mac_rx_start            in     8      clk_port    first beat of a fragment
mac_rx_cont             in     8      clk_port    with start: continuation fragment
mac_rx_frag             in     16     clk_port    with start and cont: SMD-C fragment count
mac_rx_end              in     8      clk_port    last beat of a fragment
mac_rx_final            in     8      clk_port    with end: last fragment of the frame
mac_rx_bytes            in     16     clk_port    with end: valid bytes of the beat minus one
mac_rx_express          in     8      clk_port    beat belongs to an express frame
mac_rx_error            in     8      clk_port    MAC error on this frame
mac_tx_valid            out    8      clk_port    transmit beat offered
mac_tx_ready            in     8      clk_port    MAC takes the beat in this cycle
mac_tx_data             out    256    clk_port    transmit beat
mac_tx_start            out    8      clk_port    first beat of a fragment
mac_tx_cont             out    8      clk_port    with start: continuation fragment
mac_tx_frag             out    16     clk_port    with start and cont: SMD-C fragment count
mac_tx_end              out    8      clk_port    last beat of a fragment
mac_tx_final            out    8      clk_port    with end: last fragment of the frame
mac_tx_bytes            out    16     clk_port    with end: valid bytes minus one
mac_tx_express          out    8      clk_port    beat belongs to an express frame
fwd_valid               in     1      clk_core    descriptor valid
fwd_ready               out    1      clk_core    descriptor accepted when valid and ready
fwd_desc                in     40     clk_core    descriptor
fwd_reset               out    1      clk_core    1 while the core group is in reset (a clk_port register)
time_ns                 in     64     clk_core    802.1AS time in nanoseconds
apb_psel ... apb_pstrb  in     \-     clk_apb     APB requester signals, paddr 16 bits
apb_prdata              out    32     clk_apb     read data
apb_pready              out    1      clk_apb     transfer complete
apb_pslverr             out    1      clk_apb     transfer failed, no effect
apb_irq                 out    1      clk_apb     interrupt, level, active high
scan_mode               in     1      static      1 in scan test
scan_en                 in     1      clk_scan    1 while shifting
scan_in                 in     8      clk_scan    scan chain inputs
scan_out                out    8      clk_scan    scan chain outputs
======================  =====  =====  ==========  ===================================================

Every MAC, forwarding, time and phase output comes straight from a
register, and every such input reaches a register through at most that
register's enable. mac_tx_ready is the exception: it drives the hold
enable of its port's transmit registers directly.

2.2 Receive beats
-----------------

A receive beat is taken at every clk_port edge where mac_rx_valid is 1.
Every beat of a frame carries the same mac_rx_express value. A beat with
start and not cont begins a frame. A beat with start and cont begins a
continuation fragment of the open preemptable frame, and frag then holds
its SMD-C fragment count. A beat with end closes a fragment, and final
tells whether it also closes the frame. A single-beat fragment has start
and end together.

Express frames are never fragmented: an express frame ends with final 1
on its only fragment. Preemptable frames arrive as one or more fragments,
and whole express frames may arrive between two fragments of a
preemptable frame. A port therefore has at most one open express frame
and one open preemptable frame.

The receive rules are given below. Each violation discards the frame
concerned (its cells are freed, no descriptor is paired with it) and
counts in RX_DISCARDS of that port.

=========================================  ==============================================================
Case                                       Outcome
=========================================  ==============================================================
mac_rx_error on any beat of a frame        frame discarded when its last beat (or the error beat's fragment end) arrives
non-final fragment shorter than 60 bytes   frame discarded
non-final fragment not a whole number      frame discarded
of beats (bytes not 3 at end, final 0)
continuation with frag not equal to the    open preemptable frame discarded, the continuation is dropped
expected count
continuation with no open preemptable      fragment dropped
frame
frame start while a frame of the same      the open frame is discarded, the new one starts
class is open
beat with neither start nor an open        beat dropped
fragment of its class
frame over 2,048 bytes                     frame discarded at the first excess beat, the rest dropped
frame under 60 bytes                       frame discarded
no free cell when a cell is needed         frame discarded (buffer full), BUFFER_FULL interrupt
no free place when the first cell is       frame discarded, no BUFFER_FULL interrupt
needed (section 2.4)
RX_ENABLE 0 at a frame start               frame dropped, not counted as a frame; an open frame of
                                           the class is discarded
continuation while the preemptable         open frame discarded, the continuation is dropped
fragment is still open
express fragment ending with final 0       frame discarded at that beat
=========================================  ==============================================================

The allocator keeps up to two free cells ready for each port and class
(32 in all), and FREE_CELLS counts them, but once no other cell is free a
frame can take only those of its own port and class. A frame can
therefore be discarded for want of a cell while FREE_CELLS reads up to
30. BUFFER_FULL is set only by a frame discarded because it needed a cell
and none was free. Taking the last free cell sets no bit, and neither
does a frame discarded at that beat for another reason.

Only discarded frames count in RX_DISCARDS. A dropped beat, fragment or
frame start that belongs to no open frame is not counted. A frame
discarded within its first three beats holds no cell yet.

The expected fragment count of a frame's first continuation is 0, and it
increases by one, modulo 4, with each further continuation. Beats taken
while the core group is in reset are dropped.

2.3 Frame sequence numbers
--------------------------

Each port numbers the frames that start on it, separately for express and
preemptable frames, with a 16-bit count that wraps. A frame takes its
number at its first beat, whether it completes or is discarded later. The
forwarding engine numbers the same frames in the same way, so a
descriptor names its frame by (ingress port, class, sequence number). A
frame start dropped because RX_ENABLE is 0 takes no number.

After a core reset, both counts of every port restart at 0 with the first
frame whose first beat is taken after the release. fwd_reset is 1 from
the first port cycle of a core reset and falls at the clk_port edge that
ends it, so a receive beat presented while fwd_reset is 0 is taken. The
forwarding engine must then drop the descriptors it still holds for the
block and restart its own counts with the first frame whose first beat is
presented while fwd_reset is 0.

2.4 Descriptors
---------------

A descriptor is taken at every clk_core edge where fwd_valid and
fwd_ready are both 1. fwd_ready comes from a register, and is 0 while the
core group is in reset. Outside reset it is 1 in every other core cycle,
also while no descriptor is offered, so at most one descriptor is taken
in two core cycles. After the release it may rise one core cycle late,
but a descriptor offered from the first core cycle after the release is
taken within 4 core cycles. The 40 bits are laid out as below. Every bit is
used except bit 16, the top bit of the queue field, while there are four
queues per port.

=======  ===============  ====================================================
Bits     Field            Meaning
=======  ===============  ====================================================
39:37    ingress_port     port on which the frame was received
36       ingress_express  class of the frame at ingress (1 express)
35:20    seq              frame sequence number (section 2.3)
19:17    egress_port      transmit port
16:14    queue            transmit queue, 0 lowest priority
13       drop             1: free the frame without sending it
12:0     length           frame length in bytes
=======  ===============  ====================================================

Descriptors and frames of one (ingress port, class) are paired in order.
For the oldest frame and the oldest descriptor of a pair of queues:

=====================================  ==============================================================
Condition                              Outcome
=====================================  ==============================================================
seq equal, length equal, drop 0        frame enqueued on (egress_port, queue)
seq equal, drop 1, any length          frame freed, counted in DESC_DROPS
seq equal, drop 0, length differs      frame freed, counted in LENGTH_MISMATCH
descriptor seq older than frame seq    descriptor discarded (its frame was discarded at ingress), DESC_STALE
frame seq older than descriptor seq    frame freed (it had no descriptor), DESC_MISSING
=====================================  ==============================================================

Once a frame has been discarded at ingress, with or without cells, or
dropped for want of a place (below), and until the next completed frame
of its (ingress port, class) is kept, descriptors of that (port, class)
do not wait. While no completed frame of it waits, a descriptor whose seq
is not newer than that of the last frame reported there (completed,
discarded or dropped) is discarded at once and counted in DESC_STALE. A
descriptor of a discarded frame therefore never holds fwd_ready at 0.

Completed frames wait for their descriptors in six places per ingress
port, which both classes share. A frame holds a place of its ingress port
from the port cycle in which it takes its first cell until it is queued
or the block starts to free its cells. A frame that is being freed without
being sent (discarded at ingress with at least one cell, or freed by
pairing) therefore keeps its place until the block starts to free it,
which it does for one frame at a time across all ports. A frame may take
its first cell only while its port has a free place that is not held by
an open frame of the other class. A place given up is free for this rule
from the next clk_buf cycle. A frame that needs its first cell when no
such place is free is discarded, as a frame that finds no free cell is:
it holds no cell, is counted in RX_DISCARDS and sets RX_DISCARD, but does
not set BUFFER_FULL. Every reported frame therefore finds its place.

A completed frame that finds fewer than two free places of its ingress
port when it is reported, counting its own and not those held by open
frames, is dropped into its place as
a frame being freed: its cells are freed, it is never queued, it is
counted in LATE_DROPS of its ingress port, and it sets DESC_ERROR. It
still counts in RX_FRAMES. At most five completed frames of one ingress
port, of both classes together, can therefore wait for descriptors, and
the sixth place is kept for a frame being freed. To lose no frame, the
forwarding engine must offer descriptors so that at most four completed
frames of an ingress port still wait when the next frame of that port
completes. Frames of that port that are waiting to be freed hold places
as well, so while they wait a new frame can be discarded at its first
cell even when the forwarding engine keeps up. The descriptor of a
dropped frame is discarded as stated above (DESC_STALE), and later frames
pair normally.

For example, when frames 1 to 8 of one port and class complete while the
forwarding engine offers no descriptor, and each dropped frame has been
freed before the next one takes its first cell, frames 1 to 5 wait and
frames 6, 7 and 8 are dropped (LATE_DROPS +3). When the eight descriptors then arrive, frames 1 to 5 are sent and
descriptors 6, 7 and 8 are discarded (DESC_STALE +3).

"Older" is decided by the sign of the 16-bit difference of descriptor seq
minus frame seq, so at a difference of exactly 0x8000 the descriptor is
the older one and is discarded (DESC_STALE). Each port has
four transmit queues (QUEUES_PER_PORT is 4), and a queue field of 4 to 7
is taken modulo 4. Gate-state and EXPRESS_QUEUES bits of queues 4 to 7
have no effect.

The block holds up to two descriptors for each (ingress port, class)
until pairing takes them, also when their frames have completed. A
descriptor for a full pair of queues holds fwd_ready at 0 until one of
them is taken, so the forwarding engine must not run more than two
descriptors ahead of any (port, class). In a burst of descriptors of one
(port, class) for completed frames, each descriptor waits 7 to 25 core
cycles. How long pairing takes to take a held descriptor whose frame has
completed depends on the traffic, because pairs whose frames are to be
queued take turns for one enqueue register. Under the sustained workload
(section 6) the longest wait seen is 58 core cycles, and with every port
sending to one egress port 133. The design sets no upper bound.

2.5 Transmit beats
------------------

A transmit beat is offered while mac_tx_valid is 1 and is taken at the
clk_port edge where mac_tx_ready is also 1. While mac_tx_ready is 0 the
offered beat and all its flags hold. The flags have the same meaning as
on the receive side. Express frames go out whole. Preemptable frames go
out as one fragment, or as several when express frames or a hold cut
them. Every non-final fragment is a whole number of beats.

mac_tx_valid may fall between frames and, when the buffer is slow to
deliver, inside a fragment. The sustained workload shows no such gap
(section 6).

The next frame of a class is the head frame of the class's highest queue
whose gate is open and which fits (section 4.2). Express frames go ahead
of preemptable ones (section 5.2). The choice is made again in every port
cycle until the port is about to be free for the class. From then on the
staged frame is kept while it still fits, even when a frame reaches a
higher queue of its class, so that the line does not wait for another
frame to be fetched. The port is about to be free for a class when it
sends nothing or when the frame ahead has at most 80 bytes left to
offer, which is 24 port cycles or less before that frame ends with
mac_tx_ready at 1. This does not hold for the preemptable class while an
express frame is staged or a cut preemptable frame waits to resume. No
frame is kept in a port cycle in which the MAC holds a beat back, and no
preemptable frame while TX_ENABLE is 0 or hold is asserted. A frame that
reaches a higher queue in the last 24 port cycles of the frame in
progress can therefore go after the next frame of its class.

2.6 802.1AS time
----------------

time_ns is sampled at every clk_core edge. Between two samples it
normally advances by 0, 1 or 2. Any other difference, backward steps
included, is a time step. A time step takes effect in each gate schedule
only at the end of the list cycle that is running when the step arrives,
as section 4.4 states.

2.7 APB
-------

The management port is APB with PREADY and PSLVERR. Addresses are byte
addresses of 32-bit registers. A write must have every PSTRB bit set, and
any other write ends with PSLVERR and no effect. An access to an address
that the map below does not name also ends with PSLVERR. PREADY stays low
while the access is carried out on the core side, which takes a few
clk_apb cycles, or longer while a gate-list copy runs (section 4.5).
PRDATA is 0 in every write and in every transfer that ends with PSLVERR.

A core-side access (section 3.1) is answered by the core group at a
clk_port edge. An answer given no later than the clk_port edge after the
one at which fwd_reset rises stands: the access completes normally, and a
read returns the value from before the reset. Every other core-side
access that is waiting when fwd_reset rises ends with PSLVERR and PRDATA
0, and a write has no effect. The core group gives no answer earlier than
35 ns after the first clk_apb edge of the access phase (the first edge
with PSEL and PENABLE both 1). The APB side sees the end of a core reset
within 40 ns after fwd_reset falls or 80 ns after it rose, whichever is
later, and until then it ends every new core-side access with PSLVERR.
The outcome therefore follows from the times at which fwd_reset rises and
falls, as the table below gives.

=====================================================  ==================================================
fwd_reset                                              Outcome of a core-side access
=====================================================  ==================================================
1 at the first clk_apb edge of the access phase, or    PSLVERR, PRDATA 0
rising at most 25 ns after that edge
rising later, while PREADY is still low                PSLVERR and PRDATA 0, or the data from before the
                                                       reset if the answer stands as stated above
rising after PREADY has risen                          no effect on the access
fallen at least 40 ns, and risen at least 80 ns,       answered normally
before the first clk_apb edge
=====================================================  ==================================================

Configuration and other APB-side registers are not affected (section
5.1).

3 Registers
===========

3.1 Register map
----------------

Configuration registers are held on clk_apb and copied to the core group
whenever they change and again after a core reset. A configuration write
completes once the core group has taken the new value, or at once while
the core group is in reset. Core-side registers (status, counters, the
gate lists and CONFIG_CHANGE) are reached through a handshake into the
core group, and an access to them while the core group is in reset ends
with PSLVERR and no effect (section 2.7).

The table below lists the global registers. Reset values are 0 unless
stated.

======  =================  ====  ======  =================================================================
Offset  Name               Type  Side    Fields
======  =================  ====  ======  =================================================================
0x000   ID                 RO    apb     0x0B1F_0001
0x004   STATUS             RO    core    [0] always 0 when readable, [15:8] COPY_BUSY per port, [25:16] FREE_CELLS
                                         (free cells, the spare cells of every port and class included, section 2.2)
0x008   IRQ_STATUS         W1C   apb     [0] PHASE_ERROR, [1] RX_DISCARD, [2] BUFFER_FULL, [3] DESC_ERROR, [4] CORE_RESET
0x00C   IRQ_ENABLE         RW    apb     same bits as IRQ_STATUS
0x010   PORT_CONTROL       RW    apb     [7:0] RX_ENABLE, [15:8] TX_ENABLE, reset 0xFFFF
0x014   FRAG_SIZE          RW    apb     [2p+1:2p] addFragSize of port p
0x018   EXPRESS_QUEUES_LO  RW    apb     [8p+q] queue q of port p (p = 0..3) is express
0x01C   EXPRESS_QUEUES_HI  RW    apb     [8(p-4)+q] for p = 4..7
0x020   HOLD_ADVANCE       RW    apb     [15:0] ns
0x024   RELEASE_ADVANCE    RW    apb     [15:0] ns
0x030   DESC_DROPS         RO    core    frames freed by the drop flag
0x034   DESC_MISSING       RO    core    frames freed without a descriptor
0x038   DESC_STALE         RO    core    descriptors discarded
0x03C   LENGTH_MISMATCH    RO    core    frames freed for a length mismatch
======  =================  ====  ======  =================================================================

With TX_ENABLE 0 no frame starts on the port. Frames under way,
continuations included, complete, and queued frames wait.

apb_irq is the OR of IRQ_STATUS AND IRQ_ENABLE. PHASE_ERROR is set when
phase_sync disagrees with the divider phase outside reset. RX_DISCARD is
set by frames counted in RX_DISCARDS of any port, and DESC_ERROR by
events counted in DESC_DROPS, DESC_MISSING, DESC_STALE, LENGTH_MISMATCH
or LATE_DROPS of any port. One status bit reports any number of events
once, while the counters count each. No event is lost: an event that
comes while an earlier one is still being carried to clk_apb sets the bit
again once that one has been taken, also after a write of 1 has cleared
it. Events while the core group or the APB side is in reset set no bit.
An event in the first two clk_apb cycles after an APB reset may be lost,
and every later event sets its bit. CORE_RESET is set when the core group
enters reset. A core reset that begins while the APB side is in reset or
in those two cycles may leave it at 0. Counters are 32 bits,
wrap, and are cleared by a core reset.

Each port p has the registers below at 0x100 + 0x40 * p.

======  =================  ====  ======  =================================================================
Offset  Name               Type  Side    Fields
======  =================  ====  ======  =================================================================
0x00    ADMIN_BASE_LO      RW    apb     AdminBaseTime [31:0], ns
0x04    ADMIN_BASE_HI      RW    apb     AdminBaseTime [63:32]
0x08    ADMIN_CYCLE        RW    apb     AdminCycleTime, ns, at least 64
0x0C    ADMIN_LENGTH       RW    apb     [6:0] AdminControlListLength, 1 to 64
0x10    GATE_CONTROL       RW    core    [0] GATE_ENABLE, [1] CONFIG_CHANGE (write 1, reads 1 while pending), [2] RUNNING (RO)
0x14    OPER_STATUS        RO    core    [5:0] current entry, [8] operational bank, [9] COPY_BUSY, [10] STEP_PENDING
0x18    RX_FRAMES          RO    core    frames completed at ingress
0x1C    RX_DISCARDS        RO    core    frames discarded at ingress
0x20    TX_FRAMES          RO    core    frames sent, counted when the frame's last beat is offered
0x24    TX_PREEMPTIONS     RO    core    preemptable fragments cut, counted when the cut fragment's last beat is offered
0x2C    LATE_DROPS         RO    core    completed frames dropped because pairing had no place (section 2.4)
======  =================  ====  ======  =================================================================

The administrative gate list of port p lies at 0x1000 + 0x200 * p, one
entry of 8 bytes each, entry e at offset 8 * e.

======  =============  =========================================================================
Offset  Word           Fields
======  =============  =========================================================================
+0      INTERVAL       TimeIntervalValue in ns, [31:0]
+4      STATES         [7:0] gate states (bit q opens queue q), [9:8] operation
======  =============  =========================================================================

The operations are SetGateStates (0), Set-And-Hold-MAC (1) and
Set-And-Release-MAC (2); 3 acts as SetGateStates. A write to INTERVAL is
held in the engine, and a write to STATES writes its own entry to the
list with the last INTERVAL written to the port, also when no INTERVAL
was written since the previous STATES write. The held value is 0 after a
core reset. A read returns the stored word.

3.2 Values out of range
-----------------------

No write is refused for its value. PSLVERR is given only for an address
that the map does not name and for a write without every PSTRB bit set
(section 2.7). A value outside its range is stored and read back as the
table below states, and the block runs with the value given there.

====================  ======================  ====================================  ==========================
Field                 Values                  Stored and read back                  Run as
====================  ======================  ====================================  ==========================
ADMIN_CYCLE           0 to 63                 as written                            64 ns
ADMIN_LENGTH          0                       as written                            1 entry
ADMIN_LENGTH          65 to 127               as written                            64 entries
ADMIN_LENGTH          bits [31:7]             not stored, read 0                    ignored
INTERVAL              0 to 31                 as written                            32 ns
STATES operation      3                       as written                            SetGateStates (0)
STATES gate bits      queues 4 to 7           as written                            no effect
STATES                bits [31:10]            not stored, read 0                    ignored
EXPRESS_QUEUES_LO/HI  bits of queues 4 to 7   as written                            no effect
ADMIN_BASE_LO/HI      a time in the past      as written                            next AdminBaseTime + N *
                                                                                    AdminCycleTime (4.1)
HOLD_ADVANCE,         longer than the         as written                            acts at once (4.3)
RELEASE_ADVANCE       current entry
PORT_CONTROL,         bits [31:16]            not stored, read 0                    ignored
FRAG_SIZE,
HOLD_ADVANCE,
RELEASE_ADVANCE
IRQ_ENABLE,           bits [31:5]             not stored, read 0                    ignored
IRQ_STATUS
====================  ======================  ====================================  ==========================

A value of ADMIN_CYCLE or ADMIN_LENGTH is taken by the gate schedule at
the next configuration change, and a list entry when the schedule reads
it. A cycle time shorter than the sum of the intervals cuts the list
(section 4.1). Only bits [6:0] of ADMIN_LENGTH are stored, so a write of
128 stores 0 and is run as 1 entry. A write to a read-only register
completes without PSLVERR and has no effect.

4 Gate schedules
================

4.1 Normal operation
--------------------

While a port's schedule is not running, all its gates are open and no
hold is asserted. A write of 1 to CONFIG_CHANGE (with GATE_ENABLE 1)
starts a configuration change. Its change time is AdminBaseTime when that
lies in the future, otherwise the first AdminBaseTime + N * AdminCycleTime
that does. At the change time the administrative bank becomes the
operational one, the operational values are taken from the administrative
registers, and a list cycle starts with entry 0. Each entry sets the gate
states for its interval. The cycle ends after AdminControlListLength
entries or after the cycle time, whichever comes first. An entry still
running at the cycle end is cut, and after the last entry the last states
hold until the cycle end. The next cycle starts at the previous start plus
the cycle time. Writing CONFIG_CHANGE with GATE_ENABLE 0 stops the
schedule at once, with all gates open. GATE_ENABLE acts only in a write
with CONFIG_CHANGE 1. A CONFIG_CHANGE write while a change is pending
replaces it, and one with GATE_ENABLE 0 also cancels it.

4.2 Transmission overrun and guard band
---------------------------------------

A frame of queue q starts only when its gate is open and its whole
transmission, counted as length + 24 bytes (FCS, preamble, SMD and
inter-packet gap) at 0.8 ns per byte from the clk_port edge at which its
first beat appears on the transmit port, ends before the gate closes. The
block looks one entry ahead: when the next entry also opens gate q, the
window extends to the end of that entry. After the last entry, the next
entry is entry 0 of the next cycle. A pending configuration change ends
the window at its change time, on a stopped port too, and while the
change time of a CONFIG_CHANGE write is being found no frame starts on
its port. This holds for frames that start after the write has
completed. A frame that has started is
never cut by a gate closing. A preemptable frame is cut only by an
express frame or a hold.

The fit is tested in every port cycle with a margin of 22 byte times
(17.6 ns). It covers the age of the window that the test reads, less than
4.8 ns behind time_ns, and four port cycles from the test to the clk_port
edge at which the first beat appears on the transmit port, one more than a
start takes while the MAC takes every beat. A frame that waits
for its gate starts in a window at least 40 ns longer than its
transmission, and never in one less than 36 ns longer. When the window
runs into the next entry, the frame never starts in one less than 43 ns
longer, and may wait in one up to 50 ns longer. A frame that fits when its
gate opens offers its first beat at most 37 ns later, or at most 44 ns
later when its window runs into the next entry. A frame paired while its
gate is open starts when the window left is at least 43 ns longer than its
transmission. These times hold while mac_tx_ready is 1.

The first beat of a frame that has passed the fit test can wait behind a
beat that the MAC holds back. At every clk_port edge at which the MAC
holds a beat while the first beat waits, the frame must still be the next
frame of its class (section 2.5), and so must still fit with the margin
above. Otherwise the first beat is not offered. The frame then stays at
the head of its queue and is chosen again like any frame that has not
started, so it waits for a window in which it fits.

4.3 Hold and release
--------------------

Hold is asserted HOLD_ADVANCE ns before the start of an entry whose
operation is Set-And-Hold-MAC, and released RELEASE_ADVANCE ns before the
start of an entry whose operation is Set-And-Release-MAC. While hold is
asserted, no preemptable frame or continuation starts, and a preemptable
fragment in progress is cut within 8 port cycles of the later of the hold
and the first beat at which a cut is allowed, as in section 5.2. A hold or
release whose advance reaches back past the start of the current entry
acts at once. At a change, hold takes the operation of the new list's
entry 0, and that entry's advance acts before the change time.

4.4 Time steps
--------------

The cycle that is running when a time step arrives is completed on the
time base from before the step. At its end the schedule starts a new
cycle at the first OperBaseTime + N * OperCycleTime that is not earlier
than the new time. While that time is searched for (one cycle time is
added or subtracted per clk_port cycle), the gates keep the states of the
last entry until the new cycle starts. A step that arrives while no
schedule runs has no effect. A change time is a time of time_ns, also
while a cycle completes on the time base from before a step.

4.5 Gate-list banks and the copy
--------------------------------

Each port has two banks of 64 entries. APB reaches only the
administrative bank, and the schedule reads only the operational one. At
a configuration change the two banks swap roles, and the new operational
bank is then copied into the new administrative bank, so the
administrative list reads back as written and a change with no list writes
installs the same list again.

COPY_BUSY (STATUS and OPER_STATUS) rises at the change and stays 1 while
the copy waits for the other port of its macro (ports 2k and 2k+1) and
while it runs. The copy moves one entry every two port cycles, so it
takes at least 128 port cycles (409.6 ns). Schedule reads, start-time
searches and APB accesses of the list macro go first and lengthen it.
While COPY_BUSY is 1, OPER_STATUS shows the new operational bank and the
current entry of the new schedule, and GATE_CONTROL shows CONFIG_CHANGE 0
and RUNNING 1.

While the copy runs, APB accesses to that port's list, writes of
ADMIN_BASE_LO and ADMIN_BASE_HI until entries 0 to 3 are copied, and
every write of GATE_CONTROL with CONFIG_CHANGE 1 wait with PREADY low. A
waiting CONFIG_CHANGE is taken when COPY_BUSY falls, and its change time
is found from the time at which it is taken: AdminBaseTime if that still
lies in the future, otherwise the first later AdminBaseTime + N *
AdminCycleTime (section 4.1). No configuration change is therefore ever
pending while its port's copy runs, and no change time falls during a
copy. An AdminBaseTime that passes while the write waits moves the
change by whole cycle times, and CONFIG_CHANGE reads 1 only from the
moment the write completes.

5 Resets, modes and ordering
============================

5.1 Resets
----------

The core group (clk_core, clk_buf and clk_port) and the management domain
(clk_apb) are reset separately. A reset input is sampled by a
synchronizer, so its assertion and release both take effect on clock
edges. The outcome of each reset alone is given below.

==========================  ==================================================================================
Event                       Outcome
==========================  ==================================================================================
rst_core_n asserted alone   within two port cycles: mac_tx_valid and fwd_ready fall, no beat is taken from
                            receive or offered to transmit, every frame and descriptor held is lost, counters
                            clear, schedules stop with all gates open; the gate lists, the operational bank
                            and a pending copy are kept; APB accesses to core-side registers end with PSLVERR
                            (section 2.7), configuration writes complete on the APB side
rst_core_n released         the core group leaves reset on a clk_port edge one full port period after the
                            first phase_sync pulse that comes once the release has passed its synchronizer
                            (a pulse before that does not count, so phase_sync must pulse until fwd_reset
                            falls); a pending copy
                            restarts from entry 0; configuration is taken up again from the APB side;
                            schedules stay stopped until the next CONFIG_CHANGE
rst_apb_n asserted alone    no APB transfer is accepted (PREADY low); configuration registers return to their
                            reset values on the APB side only; traffic and schedules go on with the last
                            configuration that reached the core group
rst_apb_n released          the configuration registers are copied to the core group, so the reset values
                            then take effect
both asserted (power-up)    as both rows, and the operational bank and copy flags of every port are reset
==========================  ==================================================================================

After release, the first receive beat and descriptor are handled
normally in the first cycle, and so is an APB access to an APB-side
register. An access to a core-side register is handled normally once the
APB side has seen the end of the core reset, which section 2.7 bounds.

5.2 Preemption
--------------

An express frame is eligible when its first two words are staged, its
gate is open and it fits (section 4.2). A frame under way keeps the class
it started with when EXPRESS_QUEUES changes: a preemptable frame whose
queue becomes express is still cut by express frames of other queues as
below, and resumes as preemptable. When an express frame is eligible while a
preemptable fragment is being sent, the fragment is cut at the first beat
at which all of the following hold: at least 64 * (1 + addFragSize) - 4
bytes of the fragment have been sent including that beat, and at least 60
bytes of the frame remain after it. The cut beat carries end 1, final 0.
The express frame follows and the preemptable frame resumes after it with
a continuation fragment, or, when the express frame is no longer eligible
by the time it can start (section 4.2), the express frame stays in its
queue and the preemptable frame resumes without it. When the remaining
tail is too short to cut, the preemptable frame runs to its end and the
express frame starts in the next port cycle.

The preemption latency is the number of clk_port cycles from the later of
(a) the express frame becoming eligible and (b) the first beat at which a
cut is allowed, to the last beat of the cut fragment. It is at most 8
cycles when mac_tx_ready stays 1.

5.3 Requests that meet on one resource
--------------------------------------

The outcomes below hold wherever two requests meet.

===============================================  ==============================================================
Requests                                         Outcome
===============================================  ==============================================================
APB access and schedule reads on one gate-list   schedule reads first; APB waits at most 8 clk_port cycles
macro (two ports share a macro)                  because of the minimum gate interval
APB list write during the bank copy              waits until the copy ends, then writes the administrative bank
enqueue and dequeue of one queue-table entry     both take effect in arrival order; a frame enqueued on an
                                                 empty queue can be staged in the next cycle
two crossbar accesses to one bank                never issued together; a read goes first unless a write
                                                 queue has room for fewer than two words
descriptor and frame of one sequence number      paired whichever comes first
time step and list-cycle boundary in one cycle   the step applies at that boundary
configuration change and running cycle           the running cycle is cut at the change time
configuration write during a core reset          kept on the APB side and taken up at release
two staged frames of one class                   only one is staged per class and port; an unstarted staged
                                                 frame is dropped from staging (not from its queue) when it
                                                 no longer fits, or when another queue of its class becomes
                                                 the best choice before the port is about to be free for
                                                 its class (section 2.5)
===============================================  ==============================================================

6 Performance
=============

With all eight ports backlogged with back-to-back 64-byte frames and
mac_tx_ready at 1, every port sends a beat in every cycle of a frame, and
line rate (beats taken over cycles with ready at 1, inside frames and
between them) is at least 99% of what the MAC allows, that is, one beat
per cycle while frames are queued. This holds for any mix of queues and
classes.

7 Releases
==========

This datasheet describes release 1.5. Release 1.4 differs from it in the
point below, which release 1.5 corrects.

=====================================  ==============================================================
Point                                  Release 1.4
=====================================  ==============================================================
first beat behind a held beat          a frame that had passed its fit test was offered whenever the
(sections 4.2, 5.2)                    MAC took the beat ahead of it, however long the MAC held that
                                       beat, so it could start after its gate had closed; an express
                                       frame that followed its cut started even when it no longer fit
=====================================  ==============================================================

Release 1.3 differs from 1.4 in the points below, which release 1.4
corrected.

=====================================  ==============================================================
Point                                  Release 1.3
=====================================  ==============================================================
line rate (section 6)                  with frames on several queues a port could fall under 99%,
                                       because a staged frame was dropped for a frame of a higher
                                       queue up to the end of the frame ahead, and the line then
                                       waited for the new frame to be fetched
gate close (section 4.2)               the fit was tested with a margin of 16 byte times, so a frame
                                       could end up to 1.6 ns after its gate closed
=====================================  ==============================================================

Release 1.1 differs from 1.3 in the points below, which release 1.3
corrected.

=====================================  ==============================================================
Point                                  Release 1.1
=====================================  ==============================================================
descriptors of discarded frames        a descriptor of a frame discarded at ingress waited for a
(section 2.4)                          later completed frame of its (port, class), so with the
                                       buffer full of frames waiting for descriptors behind it the
                                       forwarding link could stop for good
BUFFER_FULL (section 2.2)              set when the allocator could not replace a spare cell, not
                                       by the discard of a frame that found no cell
pending configuration change           the window one entry ahead ignored a pending change's time,
(section 4.2)                          so a frame could run into the closed gate of the new list
EXPRESS_QUEUES during a frame          a frame under way whose queue became express held back the
(section 5.2)                          express frames of other queues until it was dequeued
line rate (section 6)                  with frames on several queues a port could fall under 99%,
                                       with gaps inside frames
core reset during a write              a core-side write caught by a core reset could end with
(section 2.7)                          PSLVERR although it had taken effect
events after an APB reset              events up to about 38 ns after the first clk_apb edge after
(section 3.1)                          the release set no bit
=====================================  ==============================================================

Release 1.0 differs from 1.1 in two further points, which release 1.1
corrected.

=====================================  ==============================================================
Point                                  Release 1.0
=====================================  ==============================================================
pairing places (section 2.4)           a frame took its first cell whatever the places of its port;
                                       a second frame to be freed while all six places were held
                                       lost its report, and its cells never returned to the free list
IRQ_STATUS events (section 3.1)        events crossed into clk_apb as toggles, so two events of one
                                       bit within one clk_apb period could leave the bit at 0
=====================================  ==============================================================
