-- ============================================================================
-- queue_links.m : queue manager linking, pairing and freeing
-- ============================================================================
--
-- The sizes are scaled down: two groups of two cells, one port with one
-- class, two queues, a cell of one word, frames of one or two cells with
-- their length counted in cells, a free-cell cache of one cell per group, a
-- slot of one word, three-bit sequence numbers and at most four frames
-- started between two idle points. Clock cycles are kept only where they
-- decide an order: the port edge with its spare offer and the queue-table
-- pipeline step. Each other unit moves at its own pace, and link-memory
-- priorities are left out, so every order among them is explored. The model
-- leaves out bytes and beats, the second class and its express preemption,
-- the write crossbar and bank arbitration, counters and interrupts, and a
-- core reset.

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
    index : Count;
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

  Fifo : record
    count : Depth;
    entries : array [0..DEPTH-1] of Entry;
  end;

  Desc : record
    seq : Seq;
    bad : boolean;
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
    index : Count;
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

  OpKind : enum { ENQ, DEQ, HEADUPD, FETCH };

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
  SlotOp : enum { NO_OP, OP_DEQ, OP_HEADUPD };
  DeqState : enum { D_NONE, D_WAIT, D_HEADUPD, D_EMPTY };
  HeadState : enum { H_NONE, H_READ, H_DONE };

  Slot : record
    state : SlotState;
    op : SlotOp;
    queue : Queue;
    len : Len;
    frame : Fid;
    head : Cell;
    cur : Cell;
    cur_ok : boolean;
    index : Count;
    next : Cell;
    next_ok : boolean;
    left : Count;
    pending : Holder;
    pending_last : boolean;
    deq : DeqState;
    headupd : HeadState;
    next_head : Cell;
    next_len : Len;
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
  take_count : 0..3;
  fifo : Fifo;

  descs : DescQueue;

  walk : Walk;
  enq : Enqueue;
  enq_link : EnqueueLink;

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
    if k < fifo.count then
      if !fifo.entries[k].failed & fifo.entries[k].seq < m then
        m := fifo.entries[k].seq;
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
    if k < fifo.count then
      if !fifo.entries[k].failed & fifo.entries[k].seq < m - 1 then
        fifo.entries[k].seq := m - 1;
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
    if k < fifo.count then
      if !fifo.entries[k].failed then
        assert fifo.entries[k].seq > -7 "sequence window exceeded";
        fifo.entries[k].seq := fifo.entries[k].seq - 1;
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
  -- a pop in flight holds one cache place, and the list head must not move
  return !pop[g].busy | cache[g].count + 1 < CACHE;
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
  assert CanFree(c) "free while the list head is moving";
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
    if k >= i & k + 1 < fifo.count then
      fifo.entries[k] := fifo.entries[k + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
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
  walk.index := 0;
  frames[e.frame].walked := true;
end;

function OldestComplete() : 0..DEPTH;
begin
  for k : 0..DEPTH-1 do
    if k < fifo.count then
      if !fifo.entries[k].failed then
        return k;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function FirstError() : 0..DEPTH;
begin
  for k : 0..DEPTH-1 do
    if k < fifo.count then
      if fifo.entries[k].failed then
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
  slot.cur_ok := false;
  slot.next_ok := false;
  slot.pending.full := false;
  slot.deq := D_NONE;
  slot.headupd := H_NONE;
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
-- edge that ends it and the phase 0 that follows.

procedure Take(var e : Events; index : Count);
begin
  e.take := true;
  e.cell := offer.cell;
  e.frame := ingress.frame;
  e.index := index;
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

function CanStart(f : Fid) : boolean;
begin
  return !frames[f].used & ingress.seq < AHEAD
       & (ingress.seq - OldestFrame() < 4 | ingress.seq = 0);
end;

procedure Edge(var e : Events);
var
  before : Cell;
  count : 0..3;
  n : Count;
  last : Cell;
  f : Fid;
begin
  -- the offer loaded at this edge was set from the state before its events
  offer.full := spare.full & fifo.count + (take_count > 0 ? 1 : 0) <= DEPTH - 1;
  if offer.full then
    offer.cell := spare.cell;
  else
    undefine offer.cell;
  endif;
  ingress.stale := e.take;

  -- phase 0: the take first, then the report, then the link write
  if take_count > 0 then
    before := take_last;
  endif;
  count := take_count;
  if e.take then
    assert spare.full & spare.cell = e.cell "taken cell is not the spare";
    assert owner[e.cell].kind = SPARE "taken cell not held as a spare";
    owner[e.cell].kind := FRAME;
    owner[e.cell].frame := e.frame;
    spare := reserve;
    undefine reserve;
    reserve.full := false;
    take_last := e.cell;
    count := count + 1;
  endif;

  if e.report.valid then
    n := e.report.cells;
    f := e.report.frame;
    if count = n then
      if n > 0 then
        last := take_last;
      endif;
    else
      assert count = n + 1 & e.take "report and takes disagree";
      if n > 0 then
        last := before;
      endif;
    endif;
    count := count - n;
    if n > 0 then
      assert last = FrameLast(f) "last cell of a frame found wrong";
      assert fifo.count < DEPTH "report queue overflow";
      fifo.entries[fifo.count].failed := e.report.failed;
      if !e.report.failed then
        fifo.entries[fifo.count].seq := e.report.seq;
      endif;
      fifo.entries[fifo.count].head := e.report.head;
      fifo.entries[fifo.count].last := last;
      fifo.entries[fifo.count].len := n;
      fifo.entries[fifo.count].frame := f;
      fifo.count := fifo.count + 1;
    else
      Release(f);
    endif;
  endif;
  take_count := count;
  if take_count = 0 then
    undefine take_last;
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

-- a frame start discards an open frame, and may take its head cell at once
ruleset f : Fid; take : boolean do
  rule "port edge with a frame start"
    CanStart(f) & (take -> (offer.full & !ingress.stale))
  ==>
  var
    e : Events;
  begin
    ClearEvents(e);
    if ingress.open then
      Close(e, true);
    endif;
    Open(f);
    if take then
      Take(e, 0);
    endif;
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
    descs.entries[descs.count].bad := false;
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
  FirstError() < DEPTH & !walk.busy
==>
var
  i : 0..DEPTH-1;
begin
  i := FirstError();
  StartWalk(fifo.entries[i], fifo.entries[i].len);
  RemoveEntry(i);
end;

function Paired() : boolean;
begin
  return OldestComplete() < DEPTH & descs.count > 0;
end;

function Diff() : -11..11;
begin
  return descs.entries[0].seq - fifo.entries[OldestComplete()].seq;
end;

function Matches() : boolean;
begin
  return !descs.entries[0].bad;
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
  StartWalk(fifo.entries[i], fifo.entries[i].len);
  RemoveEntry(i);
end;

rule "drop or length mismatch"
  Paired() & Diff() = 0 & !Matches() & !walk.busy
==>
var
  i : 0..DEPTH-1;
begin
  i := OldestComplete();
  StartWalk(fifo.entries[i], fifo.entries[i].len);
  RemoveEntry(i);
  PopDesc();
end;

rule "pair for enqueue"
  Paired() & Diff() = 0 & Matches() & !enq.valid
==>
var
  i : 0..DEPTH-1;
begin
  i := OldestComplete();
  enq.valid := true;
  enq.queue := descs.entries[0].queue;
  enq.head := fifo.entries[i].head;
  enq.last := fifo.entries[i].last;
  enq.len := fifo.entries[i].len;
  enq.frame := fifo.entries[i].frame;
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
rule "enqueue link write"
  enq_link.valid
==>
begin
  undefine link[enq_link.cell];
  link[enq_link.cell].next := enq_link.next;
  link[enq_link.cell].len := enq_link.len;
  undefine enq_link;
  enq_link.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Queue table pipeline
-- ----------------------------------------------------------------------------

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
      assert ghost[q].count = 0 "enqueue on an empty entry of a busy queue";
      e.head := o.head;
      e.hlen := o.len;
      e.tail := o.last;
      e.count := 1;
      nonempty[q] := true;
    else
      assert !enq_link.valid "second enqueue link write";
      enq_link.valid := true;
      enq_link.cell := e.tail;
      enq_link.next := o.head;
      enq_link.len := o.len;
      e.tail := o.last;
      e.count := e.count + 1;
    endif;
    ghost[q].frames[ghost[q].count] := o.frame;
    ghost[q].count := ghost[q].count + 1;
    w.valid := true;

  case DEQ:
    assert slot.state = STARTED & slot.deq = D_WAIT "dequeue without a start";
    assert e.count > 0 "dequeue from an empty entry";
    assert e.head = slot.head "dequeue of a frame that is not at the head";
    e.count := e.count - 1;
    if e.count = 0 then
      nonempty[q] := false;
      staged[q] := false;
      slot.deq := D_EMPTY;
      undefine e;
      e.count := 0;
    else
      slot.deq := D_HEADUPD;
    endif;
    w.valid := true;

  case HEADUPD:
    assert slot.headupd = H_READ "head update not asked for";
    assert ghost[q].count > 0 "head update of an empty queue";
    g := ghost[q].frames[0];
    assert o.head = frames[g].cells[0] & o.len = frames[g].taken "head update names the wrong frame";
    e.head := o.head;
    e.hlen := o.len;
    staged[q] := false;
    slot.headupd := H_DONE;
    undefine slot.next_head;
    undefine slot.next_len;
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
      slot.head := e.head;
      slot.cur := e.head;
      slot.cur_ok := true;
      -- the next cell is read in the clocks after the fetch, and nothing
      -- else writes that link entry meanwhile
      if slot.len = 2 then
        assert !isundefined(link[e.head].next) "next cell read before it was written";
        slot.next := link[e.head].next;
        slot.next_ok := true;
        assert slot.next = frames[g].cells[1] "next cell of another frame";
      endif;
      slot.index := 0;
      slot.left := e.hlen;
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

function EnqueueReady() : boolean;
begin
  return enq.valid & !enq_link.valid & !(stage_b.valid & stage_b.kind = ENQ);
end;

-- one clock of the pipeline: the chosen operation reads its entry while the
-- operation read in the clock before is executed and written back
function FetchReady(q : Queue) : boolean;
begin
  return slot.state = IDLE & nonempty[q] & !staged[q];
end;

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
      switch slot.op
      case OP_DEQ:
        o.kind := DEQ;
      case OP_HEADUPD:
        o.kind := HEADUPD;
        o.head := slot.next_head;
        o.len := slot.next_len;
      endswitch;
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

-- the last word of a cell waits until the next cell of the frame is known
rule "issue word"
  (slot.state = STAGED | slot.state = STARTED) & slot.left > 0 & slot.cur_ok
  & (slot.left = 1 | slot.next_ok) & !staging.landed & !slot.pending.full
==>
begin
  assert owner[slot.cur].kind = FRAME & owner[slot.cur].frame = slot.frame
         & frames[slot.frame].cells[slot.index] = slot.cur "word read from a cell of another frame";
  staging.landed := true;
  staging.word.frame := slot.frame;
  staging.word.index := slot.index;
  slot.left := slot.left - 1;
  slot.pending.full := true;
  slot.pending.cell := slot.cur;
  slot.pending_last := slot.left = 0;
  if slot.left > 0 then
    if slot.next_ok then
      slot.cur := slot.next;
    else
      undefine slot.cur;
    endif;
    slot.cur_ok := slot.next_ok;
    undefine slot.next;
    slot.next_ok := false;
    slot.index := slot.index + 1;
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
  slot.state = DRAIN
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

rule "head update read"
  slot.state = STARTED & slot.deq = D_HEADUPD & slot.headupd = H_NONE
  & slot.left = 0 & slot.op = NO_OP & slot.pending.full
  & !(enq_link.valid & enq_link.cell = slot.pending.cell)
==>
var
  c : Cell;
begin
  c := frames[slot.frame].cells[slot.len - 1];
  assert slot.pending.full & slot.pending.cell = c "last cell not held";
  assert !isundefined(link[c].len) "head update reads an unwritten link";
  slot.next_head := link[c].next;
  slot.next_len := link[c].len;
  slot.headupd := H_READ;
  slot.op := OP_HEADUPD;
end;

rule "free read cell"
  slot.pending.full & slot.state = STARTED
  & (slot.pending_last -> (slot.deq = D_EMPTY | slot.headupd != H_NONE))
  & CanFree(slot.pending.cell)
==>
begin
  FreeCell(slot.pending.cell, slot.frame);
  undefine slot.pending.cell;
  slot.pending.full := false;
  if slot.left = 0 & slot.op = NO_OP & (slot.deq = D_EMPTY | slot.headupd = H_DONE) then
    ClearSlot();
  endif;
end;

rule "slot done"
  slot.state = STARTED & slot.left = 0 & !slot.pending.full & slot.op = NO_OP
  & (slot.deq = D_EMPTY | slot.headupd = H_DONE)
==>
begin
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
  take_count := 0;
  undefine fifo;
  fifo.count := 0;

  undefine descs;
  descs.count := 0;

  undefine walk;
  walk.busy := false;
  undefine enq;
  enq.valid := false;
  undefine enq_link;
  enq_link.valid := false;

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
