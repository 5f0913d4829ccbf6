-- ============================================================================
-- queue_links.m : queue manager linking, pairing and freeing
-- ============================================================================
--
-- The sizes are scaled down: two groups of two cells, one port with one
-- class, two queues, a cell of one word, frames of one or two cells with
-- their length counted in cells, a free-cell cache of one cell per group, a
-- report pool of two entries, one descriptor queue entry, and sequence
-- numbers kept relative to the next descriptor. Clock cycles are kept only
-- where they decide an order: the port edge with its spare offer and the
-- queue-table pipeline step. Every other unit moves at its own pace, and
-- link-memory priorities are left out, so every order among them is
-- explored. The model leaves out bytes and beats, the second class and its
-- preemption, the ingress link write queue (a link entry is written at the
-- edge that reports it), the write crossbar and bank arbitration, the drop
-- flag and length checks (one descriptor kind), counters and interrupts, the
-- rotation among equal groups, and a core reset. A dropped frame leaves its
-- slot after the engine has dropped its landed words, and a frame starts
-- only while the report pool can hold its report.

const
  GROUPS : 2;
  PER_GROUP : 2;
  CELLS : 4;
  QUEUES : 2;
  CACHE : 1;
  DEPTH : 2;
  DESCS : 1;
  FRAMES : 2;
  AHEAD : 1;
  RESERVE : 1;

type
  Cell : 0..CELLS-1;
  Group : 0..GROUPS-1;
  Queue : scalarset(QUEUES);
  Seq : -8..3;
  Fid : scalarset(FRAMES);
  Len : 1..2;
  Count : 0..2;
  Depth : 0..DEPTH;
  Frames : 0..CELLS;

  OwnerKind : enum { FREE, SPARE, FRAME };

  Owner : record
    kind : OwnerKind;
    frame : Fid;
  end;

  -- ghost record of a frame, for the checks only
  Frame : record
    used : boolean;
    taken : Count;
    cells : array [0..1] of Cell;
    freed : Count;
    sent : boolean;
    walked : boolean;
  end;

  Word : record
    frame : Fid;
    index : Count;
  end;

  LinkEntry : record
    next : Cell;
    len : Len;
  end;

  Holder : record
    full : boolean;
    cell : Cell;
  end;

  Cache : record
    count : 0..CACHE;
    cells : array [0..CACHE-1] of Cell;
  end;

  FreeList : record
    count : 0..PER_GROUP;
    head : Cell;
  end;

  Pop : record
    busy : boolean;
    next : Cell;
  end;

  Report : record
    valid : boolean;
    failed : boolean;
    seq : Seq;
    head : Cell;
    cells : Count;
    frame : Fid;
  end;

  LinkWrite : record
    valid : boolean;
    cell : Cell;
    next : Cell;
  end;

  Events : record
    take : boolean;
    cell : Cell;
    frame : Fid;
    report : Report;
    link : LinkWrite;
  end;

  Ingress : record
    open : boolean;
    frame : Fid;
    frame_seq : Seq;
    cur : Cell;
    taken : Count;
    seq : Seq;
    stale : boolean;
  end;

  Entry : record
    failed : boolean;
    seq : Seq;
    head : Cell;
    last : Cell;
    len : Len;
    frame : Fid;
  end;

  Pool : record
    count : Depth;
    entries : array [0..DEPTH-1] of Entry;
  end;

  Desc : record
    seq : Seq;
    queue : Queue;
  end;

  DescQueue : record
    count : 0..DESCS;
    entries : array [0..DESCS-1] of Desc;
  end;

  Walk : record
    busy : boolean;
    frame : Fid;
    cur : Cell;
    left : Count;
  end;

  Enqueue : record
    valid : boolean;
    queue : Queue;
    head : Cell;
    last : Cell;
    len : Len;
    frame : Fid;
  end;

  EnqueueLink : record
    valid : boolean;
    cell : Cell;
    next : Cell;
    len : Len;
  end;

  TableEntry : record
    head : Cell;
    hlen : Len;
    tail : Cell;
    count : Frames;
  end;

  OpKind : enum { ENQ, DEQ, FETCH };

  Op : record
    valid : boolean;
    kind : OpKind;
    queue : Queue;
    head : Cell;
    last : Cell;
    len : Len;
    frame : Fid;
    data : TableEntry;
  end;

  LastWrite : record
    valid : boolean;
    queue : Queue;
    data : TableEntry;
  end;

  GhostQueue : record
    count : Frames;
    frames : array [0..CELLS-1] of Fid;
  end;

  SlotState : enum { IDLE, FETCHING, STAGED, STARTED, DRAIN };
  SlotOp : enum { NO_OP, OP_DEQ };
  DeqState : enum { D_NONE, D_WAIT, D_DONE };

  LinkData : record
    known : boolean;
    next : Cell;
    len : Len;
  end;

  Slot : record
    state : SlotState;
    op : SlotOp;
    queue : Queue;
    len : Len;
    frame : Fid;
    cur : Cell;
    index : Count;
    next : LinkData;
    next_ok : boolean;
    link_busy : boolean;
    link_data : LinkData;
    pending : Holder;
    all_issued : boolean;
    deq : DeqState;
  end;

  Staging : record
    landed : boolean;
    word : Word;
  end;

  Engine : record
    busy : boolean;
    frame : Fid;
    index : Count;
    len : Len;
  end;

var
  owner : array [Cell] of Owner;
  frames : array [Fid] of Frame;
  link : array [Cell] of LinkEntry;

  counter : array [Group] of 0..PER_GROUP;
  cache : array [Group] of Cache;
  flist : array [Group] of FreeList;
  pop : array [Group] of Pop;
  spare : Holder;
  reserve : Holder;
  offer : Holder;

  ingress : Ingress;

  take_last : Cell;
  pool : Pool;

  descs : DescQueue;

  walk : Walk;
  enq : Enqueue;
  enq_link : array [0..1] of EnqueueLink;

  table : array [Queue] of TableEntry;
  nonempty : array [Queue] of boolean;
  staged : array [Queue] of boolean;
  stage_b : Op;
  last_write : LastWrite;
  ghost : array [Queue] of GhostQueue;

  slot : Slot;
  staging : Staging;
  engine : Engine;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function GroupOf(c : Cell) : Group;
begin
  return c / PER_GROUP;
end;

-- Sequence numbers are kept relative to the next descriptor number, which
-- keeps the differences that pairing compares and folds away the rest.
-- Frames stay within a few numbers of the newest, and a descriptor older
-- than that is held at the bottom, where it is older than every frame.
function OldestFrame() : Seq;
var
  m : Seq;
begin
  m := ingress.seq;
  if ingress.open then
    if ingress.frame_seq < m then
      m := ingress.frame_seq;
    endif;
  endif;
  for k : 0..DEPTH-1 do
    if k < pool.count then
      if !pool.entries[k].failed & pool.entries[k].seq < m then
        m := pool.entries[k].seq;
      endif;
    endif;
  endfor;
  return m;
end;

-- Only the order between a frame and a descriptor matters, so a frame older
-- than every descriptor, present or to come, is moved up to just below the
-- oldest of them, and a descriptor older than every frame likewise
procedure Canonical();
var
  m : Seq;
begin
  m := 0;
  for k : 0..DESCS-1 do
    if k < descs.count then
      if descs.entries[k].seq < m then
        m := descs.entries[k].seq;
      endif;
    endif;
  endfor;
  for k : 0..DEPTH-1 do
    if k < pool.count then
      if !pool.entries[k].failed & pool.entries[k].seq < m - 1 then
        pool.entries[k].seq := m - 1;
      endif;
    endif;
  endfor;
  m := OldestFrame();
  for k : 0..DESCS-1 do
    if k < descs.count then
      if descs.entries[k].seq < m - 1 then
        descs.entries[k].seq := m - 1;
      endif;
    endif;
  endfor;
end;

procedure Advance();
begin
  ingress.seq := ingress.seq - 1;
  if ingress.open then
    assert ingress.frame_seq > -7 "sequence window exceeded";
    ingress.frame_seq := ingress.frame_seq - 1;
  endif;
  for k : 0..DEPTH-1 do
    if k < pool.count then
      if !pool.entries[k].failed then
        assert pool.entries[k].seq > -7 "sequence window exceeded";
        pool.entries[k].seq := pool.entries[k].seq - 1;
      endif;
    endif;
  endfor;
  for k : 0..DESCS-1 do
    if k < descs.count then
      if descs.entries[k].seq > -8 then
        descs.entries[k].seq := descs.entries[k].seq - 1;
      endif;
    endif;
  endfor;
  Canonical();
end;

function FreeIn(g : Group) : 0..PER_GROUP * 3;
begin
  return PER_GROUP - counter[g] + cache[g].count + flist[g].count;
end;

function Ready(g : Group) : boolean;
begin
  return cache[g].count > 0 | counter[g] < PER_GROUP;
end;

function CanFree(c : Cell) : boolean;
var
  g : Group;
begin
  g := GroupOf(c);
  -- a pop in flight holds one cache place, and the list head must not
  -- move; a cell with an enqueue link write pending waits for the write
  return (!pop[g].busy | cache[g].count + 1 < CACHE)
       & !((enq_link[0].valid & enq_link[0].cell = c) | (enq_link[1].valid & enq_link[1].cell = c));
end;

procedure Release(f : Fid);
begin
  undefine frames[f];
  frames[f].used := false;
end;

procedure CheckRelease(f : Fid);
begin
  if frames[f].freed = frames[f].taken & (frames[f].walked | frames[f].sent) then
    Release(f);
  endif;
end;

procedure FreeCell(c : Cell; f : Fid);
var
  g : Group;
begin
  g := GroupOf(c);
  assert owner[c].kind = FRAME & owner[c].frame = f "cell freed by a frame that does not own it";
  assert CanFree(c) "free of a cell that must wait";
  owner[c].kind := FREE;
  undefine owner[c].frame;
  undefine link[c];
  if cache[g].count + (pop[g].busy ? 1 : 0) < CACHE then
    cache[g].cells[cache[g].count] := c;
    cache[g].count := cache[g].count + 1;
  else
    if flist[g].count > 0 then
      link[c].next := flist[g].head;
    endif;
    flist[g].head := c;
    flist[g].count := flist[g].count + 1;
  endif;
  frames[f].freed := frames[f].freed + 1;
  CheckRelease(f);
end;

-- two frees into one group in a row: the second must not meet a pop either
function CanFreeTwo(c : Cell) : boolean;
begin
  return !pop[GroupOf(c)].busy;
end;

function FrameLast(f : Fid) : Cell;
begin
  return frames[f].cells[frames[f].taken - 1];
end;

procedure RemoveEntry(i : 0..DEPTH-1);
begin
  for k : 0..DEPTH-1 do
    if k >= i & k + 1 < pool.count then
      pool.entries[k] := pool.entries[k + 1];
    endif;
  endfor;
  pool.count := pool.count - 1;
  undefine pool.entries[pool.count];
  Canonical();
end;

procedure PopDesc();
begin
  for k : 0..DESCS-1 do
    if k + 1 < descs.count then
      descs.entries[k] := descs.entries[k + 1];
    endif;
  endfor;
  descs.count := descs.count - 1;
  undefine descs.entries[descs.count];
  Canonical();
end;

procedure StartWalk(e : Entry; cells : Count);
begin
  assert !walk.busy "walker taken twice";
  walk.busy := true;
  walk.frame := e.frame;
  walk.cur := e.head;
  walk.left := cells;
  frames[e.frame].walked := true;
end;

function OldestComplete() : 0..DEPTH;
begin
  for k : 0..DEPTH-1 do
    if k < pool.count then
      if !pool.entries[k].failed then
        return k;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function FirstFailed() : 0..DEPTH;
begin
  for k : 0..DEPTH-1 do
    if k < pool.count then
      if pool.entries[k].failed then
        return k;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

procedure ClearSlot();
begin
  undefine slot;
  slot.state := IDLE;
  slot.op := NO_OP;
  slot.next_ok := false;
  slot.link_busy := false;
  slot.pending.full := false;
  slot.all_issued := false;
  slot.deq := D_NONE;
end;

procedure ClearEvents(var e : Events);
begin
  undefine e;
  e.take := false;
  e.report.valid := false;
  e.link.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Allocator
-- ----------------------------------------------------------------------------

-- equal groups give group 0, which leaves out the rotation
ruleset g : Group do
  rule "allocate"
    (!spare.full | (RESERVE = 1 & !reserve.full)) & Ready(g)
    & (Ready(1 - g) -> (FreeIn(g) > FreeIn(1 - g) | (FreeIn(g) = FreeIn(1 - g) & g = 0)))
  ==>
  var
    c : Cell;
  begin
    if cache[g].count > 0 then
      cache[g].count := cache[g].count - 1;
      c := cache[g].cells[cache[g].count];
      undefine cache[g].cells[cache[g].count];
    else
      c := g * PER_GROUP + counter[g];
      counter[g] := counter[g] + 1;
    endif;

    assert owner[c].kind = FREE "allocated cell is not free";
    owner[c].kind := SPARE;
    if !spare.full then
      spare.full := true;
      spare.cell := c;
    else
      reserve.full := true;
      reserve.cell := c;
    endif;
  end;
endruleset;

ruleset g : Group do
  rule "list pop read"
    counter[g] = PER_GROUP & cache[g].count < CACHE & flist[g].count > 0 & !pop[g].busy
  ==>
  begin
    pop[g].busy := true;
    if flist[g].count > 1 then
      assert !isundefined(link[flist[g].head].next) "free list chain broken";
      pop[g].next := link[flist[g].head].next;
    endif;
  end;

  rule "list pop return"
    pop[g].busy
  ==>
  begin
    assert cache[g].count < CACHE "no cache place for a popped cell";
    undefine link[flist[g].head];
    cache[g].cells[cache[g].count] := flist[g].head;
    cache[g].count := cache[g].count + 1;
    flist[g].count := flist[g].count - 1;
    if flist[g].count > 0 then
      flist[g].head := pop[g].next;
    else
      undefine flist[g].head;
    endif;
    undefine pop[g];
    pop[g].busy := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Ingress and the port edge
-- ----------------------------------------------------------------------------

-- What the ingress does in one port period depends only on its own state and
-- the offer it sees, so the period is taken in one step together with the
-- edge that ends it and the phase 0 that follows. The ingress takes a cell
-- with the first word written into it, never in the period of a frame start.

procedure Take(var e : Events; index : Count);
begin
  e.take := true;
  e.cell := offer.cell;
  e.frame := ingress.frame;
  frames[ingress.frame].cells[index] := offer.cell;
  frames[ingress.frame].taken := index + 1;
  if index > 0 then
    e.link.valid := true;
    e.link.cell := ingress.cur;
    e.link.next := offer.cell;
  endif;
  ingress.cur := offer.cell;
  ingress.taken := index + 1;
end;

procedure Close(var e : Events; failed : boolean);
begin
  e.report.valid := true;
  e.report.failed := failed;
  e.report.seq := ingress.frame_seq;
  e.report.cells := ingress.taken;
  e.report.frame := ingress.frame;
  if ingress.taken > 0 then
    e.report.head := frames[ingress.frame].cells[0];
  endif;
  ingress.open := false;
  undefine ingress.frame;
  undefine ingress.frame_seq;
  undefine ingress.cur;
  undefine ingress.taken;
end;

procedure Open(f : Fid);
begin
  undefine frames[f];
  frames[f].used := true;
  frames[f].taken := 0;
  frames[f].freed := 0;
  frames[f].sent := false;
  frames[f].walked := false;
  ingress.open := true;
  ingress.frame := f;
  ingress.frame_seq := ingress.seq;
  ingress.seq := ingress.seq + 1;
  ingress.taken := 0;
end;

-- The report pool has no back-pressure: a frame starts only while the pool
-- can hold its report, which stands for a forwarding engine that keeps up.
function CanStart(f : Fid) : boolean;
begin
  return !frames[f].used & ingress.seq < AHEAD
       & (ingress.seq - OldestFrame() < 4 | ingress.seq = 0)
       & pool.count + (ingress.open ? 1 : 0) < DEPTH;
end;

procedure Edge(var e : Events);
var
  last : Cell;
  f : Fid;
begin
  -- the offer loaded at this edge was set from the state before its events
  offer.full := spare.full;
  if offer.full then
    offer.cell := spare.cell;
  else
    undefine offer.cell;
  endif;
  ingress.stale := e.take;

  -- phase 0: the take, then the report, whose last cell is the cell taken
  -- in the same period or else the last one taken before
  if e.report.valid & e.report.cells > 0 then
    last := e.take ? e.cell : take_last;
  endif;
  if e.take then
    assert spare.full & spare.cell = e.cell "taken cell is not the spare";
    assert owner[e.cell].kind = SPARE "taken cell not held as a spare";
    owner[e.cell].kind := FRAME;
    owner[e.cell].frame := e.frame;
    spare := reserve;
    undefine reserve;
    reserve.full := false;
    take_last := e.cell;
  endif;

  if e.report.valid then
    f := e.report.frame;
    if e.report.cells > 0 then
      if !e.report.failed then
        assert last = FrameLast(f) "last cell of a frame found wrong";
      endif;
      assert pool.count < DEPTH "report pool overflow";
      pool.entries[pool.count].failed := e.report.failed;
      if !e.report.failed then
        pool.entries[pool.count].seq := e.report.seq;
        pool.entries[pool.count].last := last;
      endif;
      pool.entries[pool.count].head := e.report.head;
      pool.entries[pool.count].len := e.report.cells;
      pool.entries[pool.count].frame := f;
      pool.count := pool.count + 1;
    else
      Release(f);
    endif;
  endif;

  if e.link.valid then
    assert owner[e.link.cell].kind = FRAME "link written into a cell not in a frame";
    undefine link[e.link.cell];
    link[e.link.cell].next := e.link.next;
  endif;
  Canonical();
end;

-- close: 0 none, 1 complete, 2 discard; a take with a close is the last
-- cell of the closing frame
ruleset close : 0..2; take : boolean do
  rule "port edge"
    (close > 0 -> ingress.open)
    & (take -> (ingress.open & ingress.taken < 2 & offer.full & !ingress.stale))
    & (close = 1 -> (take | ingress.taken > 0))
  ==>
  var
    e : Events;
  begin
    ClearEvents(e);
    if take then
      Take(e, ingress.taken);
    endif;
    if close > 0 then
      Close(e, close = 2);
    endif;
    Edge(e);
  end;
endruleset;

-- a frame start discards an open frame
ruleset f : Fid do
  rule "port edge with a frame start"
    CanStart(f)
  ==>
  var
    e : Events;
  begin
    ClearEvents(e);
    if ingress.open then
      Close(e, true);
    endif;
    Open(f);
    Edge(e);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Forwarding engine
-- ----------------------------------------------------------------------------

ruleset q : Queue do
  rule "descriptor"
    descs.count < DESCS & ingress.seq > 0
  ==>
  begin
    descs.entries[descs.count].seq := 0;
    descs.entries[descs.count].queue := q;
    descs.count := descs.count + 1;
    Advance();
  end;
endruleset;

-- a descriptor is left out only while the frames waiting for one are young
-- and a newer frame can still start to settle them
rule "descriptor never sent"
  ingress.seq > 0 & OldestFrame() >= -3
  & exists f : Fid do !frames[f].used endexists
==>
begin
  Advance();
end;

-- ----------------------------------------------------------------------------
-- Pairing
-- ----------------------------------------------------------------------------

rule "free discarded frame"
  FirstFailed() < DEPTH & !walk.busy
==>
var
  i : 0..DEPTH-1;
begin
  i := FirstFailed();
  StartWalk(pool.entries[i], pool.entries[i].len);
  RemoveEntry(i);
end;

function Paired() : boolean;
begin
  return OldestComplete() < DEPTH & descs.count > 0;
end;

function Diff() : -11..11;
begin
  return descs.entries[0].seq - pool.entries[OldestComplete()].seq;
end;

rule "stale descriptor"
  Paired() & Diff() < 0
==>
begin
  PopDesc();
end;

rule "missing descriptor"
  Paired() & Diff() > 0 & !walk.busy
==>
var
  i : 0..DEPTH-1;
begin
  i := OldestComplete();
  StartWalk(pool.entries[i], pool.entries[i].len);
  RemoveEntry(i);
end;

rule "pair for enqueue"
  Paired() & Diff() = 0 & !enq.valid
==>
var
  i : 0..DEPTH-1;
begin
  i := OldestComplete();
  enq.valid := true;
  enq.queue := descs.entries[0].queue;
  enq.head := pool.entries[i].head;
  enq.last := pool.entries[i].last;
  enq.len := pool.entries[i].len;
  enq.frame := pool.entries[i].frame;
  RemoveEntry(i);
  PopDesc();
end;

-- ----------------------------------------------------------------------------
-- Walker for frames freed unsent
-- ----------------------------------------------------------------------------

-- the walk reads each link entry before it frees the cell; the cells of a
-- frame are owned by the walk alone, so one step covers the whole frame
rule "walk"
  walk.busy & CanFree(walk.cur)
  & (walk.left = 2 -> CanFree(link[walk.cur].next))
  & (walk.left = 2 -> (GroupOf(walk.cur) != GroupOf(link[walk.cur].next) | CanFreeTwo(walk.cur)))
==>
var
  next : Cell;
  f : Fid;
begin
  f := walk.frame;
  if walk.left = 2 then
    assert !isundefined(link[walk.cur].next) "walk reads an unwritten link";
    next := link[walk.cur].next;
    assert next = frames[f].cells[1] "walk left its frame";
    FreeCell(walk.cur, f);
    FreeCell(next, f);
  else
    FreeCell(walk.cur, f);
  endif;
  undefine walk;
  walk.busy := false;
end;
-- ----------------------------------------------------------------------------
-- Enqueue link writes
-- ----------------------------------------------------------------------------

function PendingWrite(c : Cell) : boolean;
begin
  return (enq_link[0].valid & enq_link[0].cell = c) | (enq_link[1].valid & enq_link[1].cell = c);
end;

function PendingCount() : 0..2;
begin
  return (enq_link[0].valid ? 1 : 0) + (enq_link[1].valid ? 1 : 0);
end;

rule "enqueue link write"
  enq_link[0].valid
==>
begin
  undefine link[enq_link[0].cell];
  link[enq_link[0].cell].next := enq_link[0].next;
  link[enq_link[0].cell].len := enq_link[0].len;
  enq_link[0] := enq_link[1];
  undefine enq_link[1];
  enq_link[1].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Queue table pipeline
-- ----------------------------------------------------------------------------

function Active() : boolean;
begin
  return slot.state = STAGED | slot.state = STARTED;
end;

procedure Execute(var o : Op; var w : LastWrite);
var
  e : TableEntry;
  q : Queue;
  g : Fid;
begin
  q := o.queue;
  e := o.data;
  if last_write.valid & last_write.queue = q then
    e := last_write.data;
  endif;
  w.valid := false;

  switch o.kind
  case ENQ:
    if e.count = 0 then
      e.head := o.head;
      e.hlen := o.len;
      e.tail := o.last;
      e.count := 1;
      nonempty[q] := true;
    else
      -- the tail frame's last cell gets the new frame, and a slot standing
      -- on that cell takes the same values at once
      assert !enq_link[1].valid "enqueue link write queue overflow";
      if enq_link[0].valid then
        enq_link[1].valid := true;
        enq_link[1].cell := e.tail;
        enq_link[1].next := o.head;
        enq_link[1].len := o.len;
      else
        enq_link[0].valid := true;
        enq_link[0].cell := e.tail;
        enq_link[0].next := o.head;
        enq_link[0].len := o.len;
      endif;
      if Active() & slot.cur = e.tail then
        slot.next.known := true;
        slot.next.next := o.head;
        slot.next.len := o.len;
        slot.next_ok := true;
      endif;
      e.tail := o.last;
      e.count := e.count + 1;
    endif;
    ghost[q].frames[ghost[q].count] := o.frame;
    ghost[q].count := ghost[q].count + 1;
    w.valid := true;

  case DEQ:
    assert slot.state = STARTED & slot.deq = D_WAIT "dequeue without a start";
    assert e.count > 0 "dequeue from an empty entry";
    assert e.head = frames[slot.frame].cells[0] "dequeue of a frame that is not at the head";
    e.count := e.count - 1;
    if e.count = 0 then
      nonempty[q] := false;
      undefine e;
      e.count := 0;
    else
      assert ghost[q].count > 0 "queue holds frames the ghost does not";
      g := ghost[q].frames[0];
      assert slot.next.known "dequeue takes an unwritten link entry";
      assert slot.next.next = frames[g].cells[0] & slot.next.len = frames[g].taken
             "dequeue names the wrong next frame";
      e.head := slot.next.next;
      e.hlen := slot.next.len;
    endif;
    staged[q] := false;
    slot.deq := D_DONE;
    w.valid := true;

  case FETCH:
    assert slot.state = FETCHING "fetch result without a fetch";
    if nonempty[q] & !staged[q] then
      assert ghost[q].count > 0 "fetch from a queue with no frame";
      g := ghost[q].frames[0];
      assert e.head = frames[g].cells[0] & e.hlen = frames[g].taken "fetch reads a wrong head";
      staged[q] := true;
      slot.state := STAGED;
      slot.frame := g;
      slot.len := e.hlen;
      slot.cur := e.head;
      slot.index := 0;
    else
      ClearSlot();
    endif;
  endswitch;

  if w.valid then
    w.queue := q;
    w.data := e;
    table[q] := e;
  endif;
end;

-- at most two enqueue link writes are pending or on their way
function EnqueueReady() : boolean;
begin
  return enq.valid & PendingCount() + (stage_b.valid & stage_b.kind = ENQ ? 1 : 0) < 2;
end;

function FetchReady(q : Queue) : boolean;
begin
  return slot.state = IDLE & nonempty[q] & !staged[q];
end;

-- one clock of the pipeline: the chosen operation reads its entry while the
-- operation read in the clock before is executed and written back
procedure Step(var o : Op);
var
  w : LastWrite;
begin
  -- the read sees the table before this clock's write
  if o.valid then
    o.data := table[o.queue];
  endif;
  undefine w;
  w.valid := false;
  if stage_b.valid then
    Execute(stage_b, w);
  endif;
  stage_b := o;

  -- the bypass serves only an operation that follows straight on
  if w.valid & stage_b.valid then
    last_write := w;
  else
    undefine last_write;
    last_write.valid := false;
  endif;
end;

ruleset source : 0..2 do
  rule "pipeline step"
    (source = 0 -> (stage_b.valid & slot.op = NO_OP & !EnqueueReady()
                    & !exists r : Queue do FetchReady(r) endexists))
    & (source = 1 -> slot.op != NO_OP)
    & (source = 2 -> EnqueueReady())
  ==>
  var
    o : Op;
  begin
    undefine o;
    o.valid := false;
    if source = 1 then
      o.valid := true;
      o.queue := slot.queue;
      o.kind := DEQ;
      slot.op := NO_OP;
    elsif source = 2 then
      o.valid := true;
      o.kind := ENQ;
      o.queue := enq.queue;
      o.head := enq.head;
      o.last := enq.last;
      o.len := enq.len;
      o.frame := enq.frame;
      undefine enq;
      enq.valid := false;
    endif;
    Step(o);
  end;
endruleset;

-- an idle slot asks for a fetch of the queue that its staging selects
ruleset q : Queue do
  rule "pipeline step with a fetch"
    FetchReady(q)
  ==>
  var
    o : Op;
  begin
    slot.state := FETCHING;
    slot.queue := q;
    undefine o;
    o.valid := true;
    o.kind := FETCH;
    o.queue := q;
    Step(o);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Read scheduler slot
-- ----------------------------------------------------------------------------

-- The slot reads the link entry of its current cell, the last one too,
-- whose entry names the next frame of the queue. The read waits while an
-- enqueue link write to that cell is pending, and a read that returns after
-- a forward is dropped.
rule "link read"
  Active() & !slot.next_ok & !slot.link_busy & !PendingWrite(slot.cur)
==>
begin
  slot.link_busy := true;
  slot.link_data.known := !isundefined(link[slot.cur].next) & !isundefined(link[slot.cur].len);
  if !isundefined(link[slot.cur].next) then
    slot.link_data.next := link[slot.cur].next;
  endif;
  if !isundefined(link[slot.cur].len) then
    slot.link_data.len := link[slot.cur].len;
  endif;
end;

rule "link return"
  slot.link_busy
==>
begin
  if Active() & !slot.next_ok then
    slot.next := slot.link_data;
    slot.next_ok := true;
  endif;
  slot.link_busy := false;
  undefine slot.link_data;
end;

rule "issue word"
  Active() & !slot.all_issued & !staging.landed
  & (slot.index + 1 = slot.len | (slot.next_ok & !slot.pending.full))
==>
begin
  assert owner[slot.cur].kind = FRAME & owner[slot.cur].frame = slot.frame
         & frames[slot.frame].cells[slot.index] = slot.cur "word read from a cell of another frame";
  staging.landed := true;
  staging.word.frame := slot.frame;
  staging.word.index := slot.index;
  if slot.index + 1 = slot.len then
    slot.all_issued := true;
  else
    assert !isundefined(slot.next.next) & slot.next.next = frames[slot.frame].cells[slot.index + 1]
           "next cell of another frame";
    slot.pending.full := true;
    slot.pending.cell := slot.cur;
    slot.cur := slot.next.next;
    slot.index := slot.index + 1;
    undefine slot.next;
    slot.next_ok := false;
  endif;
end;

rule "start"
  slot.state = STAGED & !engine.busy
==>
begin
  assert ghost[slot.queue].count > 0 & ghost[slot.queue].frames[0] = slot.frame "frame started out of order";
  for k : 0..CELLS-2 do
    if k + 1 < ghost[slot.queue].count then
      ghost[slot.queue].frames[k] := ghost[slot.queue].frames[k + 1];
    endif;
  endfor;
  ghost[slot.queue].count := ghost[slot.queue].count - 1;
  undefine ghost[slot.queue].frames[ghost[slot.queue].count];
  engine.busy := true;
  engine.frame := slot.frame;
  engine.index := 0;
  engine.len := slot.len;
  slot.state := STARTED;
end;

rule "dequeue request"
  slot.state = STARTED & slot.index + 1 = slot.len & slot.next_ok & slot.deq = D_NONE
==>
begin
  slot.op := OP_DEQ;
  slot.deq := D_WAIT;
end;

rule "discard"
  slot.state = STAGED & !engine.busy
==>
begin
  slot.state := DRAIN;
end;

rule "drain"
  slot.state = DRAIN & !slot.link_busy
==>
begin
  -- the engine drops the landed words of a frame it will not send
  staging.landed := false;
  undefine staging.word;
  staged[slot.queue] := false;
  ClearSlot();
end;

rule "consume"
  engine.busy & staging.landed & slot.state != DRAIN
==>
begin
  assert staging.word.frame = engine.frame & staging.word.index = engine.index "engine got a word out of order";
  staging.landed := false;
  undefine staging.word;
  if engine.index + 1 = engine.len then
    frames[engine.frame].sent := true;
    CheckRelease(engine.frame);
    undefine engine;
    engine.busy := false;
  else
    engine.index := engine.index + 1;
  endif;
end;

-- a cell left behind is freed once the frame has started
rule "free read cell"
  slot.state = STARTED & slot.pending.full & CanFree(slot.pending.cell)
==>
begin
  FreeCell(slot.pending.cell, slot.frame);
  undefine slot.pending.cell;
  slot.pending.full := false;
end;

-- the last cell waits for the dequeue, until which it is the tail that an
-- enqueue may link to
rule "free last cell"
  slot.state = STARTED & slot.all_issued & slot.deq = D_DONE & !slot.pending.full
  & !slot.link_busy & CanFree(slot.cur)
==>
begin
  FreeCell(slot.cur, slot.frame);
  ClearSlot();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

function FreeTimes(c : Cell) : 0..3;
var
  n : 0..3;
  g : Group;
  x : Cell;
begin
  g := GroupOf(c);
  n := 0;
  if c % PER_GROUP >= counter[g] then
    n := n + 1;
  endif;
  for k : 0..CACHE-1 do
    if k < cache[g].count then
      if cache[g].cells[k] = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  if flist[g].count > 0 then
    x := flist[g].head;
    for k : 1..PER_GROUP do
      if k <= flist[g].count then
        if x = c then
          n := n + 1;
        endif;
        if k < flist[g].count then
          x := link[x].next;
        endif;
      endif;
    endfor;
  endif;
  return n;
end;

invariant "free cells held once"
  forall c : Cell do
    FreeTimes(c) = (owner[c].kind = FREE ? 1 : 0)
  endforall;

invariant "spare cells held once"
  forall c : Cell do
    (spare.full & spare.cell = c ? 1 : 0) + (reserve.full & reserve.cell = c ? 1 : 0)
      = (owner[c].kind = SPARE ? 1 : 0)
  endforall;

invariant "frame cells belong to a live frame"
  forall c : Cell do
    owner[c].kind = FRAME ->
      (frames[owner[c].frame].used
       & exists k : 0..1 do
           k < frames[owner[c].frame].taken & frames[owner[c].frame].cells[k] = c
         endexists)
  endforall;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for c : Cell do
    owner[c].kind := FREE;
    undefine owner[c].frame;
      undefine link[c];
  endfor;
  for f : Fid do
    Release(f);
  endfor;
  for g : Group do
    counter[g] := 0;
    undefine cache[g];
    cache[g].count := 0;
    undefine flist[g];
    flist[g].count := 0;
    undefine pop[g];
    pop[g].busy := false;
  endfor;
  undefine spare;
  spare.full := false;
  undefine reserve;
  reserve.full := false;
  undefine offer;
  offer.full := false;

  undefine ingress;
  ingress.open := false;
  ingress.seq := 0;
  ingress.stale := false;

  undefine take_last;
  undefine pool;
  pool.count := 0;

  undefine descs;
  descs.count := 0;

  undefine walk;
  walk.busy := false;
  undefine enq;
  enq.valid := false;
  for k : 0..1 do
    undefine enq_link[k];
    enq_link[k].valid := false;
  endfor;

  for q : Queue do
    undefine table[q];
    table[q].count := 0;
    nonempty[q] := false;
    staged[q] := false;
    undefine ghost[q];
    ghost[q].count := 0;
  endfor;
  undefine stage_b;
  stage_b.valid := false;
  undefine last_write;
  last_write.valid := false;

  ClearSlot();
  undefine staging;
  staging.landed := false;
  undefine engine;
  engine.busy := false;
end;
