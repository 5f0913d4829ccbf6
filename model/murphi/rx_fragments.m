-- ============================================================================
-- rx_fragments.m : receive fragment reassembly of one ingress port
-- ============================================================================
--
-- The sizes are scaled down: words of two beats, cells of two words, three
-- cells, frames of at most eight beats (two cells), two beats as the
-- shortest frame and the shortest non-final fragment, and frame numbers
-- modulo 2. The model works on whole beats and leaves out the cycle timing
-- of the unit, RX_ENABLE changing inside a frame, a core reset, and the
-- write queues behind the word and link writes. The queue manager side
-- frees reported cells one at a time in any order.

const
  CELLS : 3;
  BPW   : 2;
  BPC   : 4;
  MAXB  : 8;
  MINB  : 2;
  MAXC  : 2;
  TAGS  : 2;
  FRAGS : 4;

type
  Cls   : 0..1;
  Cell  : scalarset(CELLS);
  Tag   : 0..TAGS-1;
  Stamp : 0..TAGS;
  Idx   : 0..MAXB;
  Count : 0..MAXC;
  Frag  : 0..FRAGS-1;
  Few   : 0..3;

  -- MAC stamp: class, frame number (TAGS outside a numbered frame), position
  Beat : record
    cls : Cls;
    tag : Stamp;
    idx : Idx;
  end;

  CellState : enum { FREE, SPARE, TAKEN, REPORTED };
  Verdict   : enum { NONE, COMPLETE, DOOMED };
  Reason    : enum { BY_RULE, BY_FULL, BY_START };

  CellEntry : record
    state : CellState;
    owner : Cls;
    data  : array [0..BPC-1] of Beat;
    link  : Cell;
  end;

  Context : record
    open      : boolean;
    infrag    : boolean;
    err       : boolean;
    expect    : Frag;
    beats     : Idx;
    fragbeats : 0..MINB-1;
    head      : Cell;
    cur       : Cell;
    ncells    : Count;
    held      : Beat;
  end;

  Sender : record
    open      : boolean;
    infrag    : boolean;
    err       : boolean;
    expect    : Frag;
    fragbeats : 0..MINB-1;
    tag       : Tag;
    idx       : Idx;
  end;

  Spare : record
    valid : boolean;
    cell  : Cell;
  end;

var
  ctx     : array [Cls] of Context;
  tookprev: array [Cls] of boolean;
  seq     : array [Cls] of Tag;
  decided : array [Cls] of boolean;
  mac     : array [Cls] of Sender;
  macseq  : array [Cls] of Tag;
  cells   : array [Cell] of CellEntry;
  spare   : array [Cls] of Spare;
  words   : Few;
  links   : Few;
  reports : Few;
  discards: Few;
  verdict : Verdict;
  good    : boolean;
  ruled   : boolean;
  took    : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure CloseContext(c : Cls);
begin
  ctx[c].open := false;
  ctx[c].infrag := false;
  ctx[c].err := false;
  undefine ctx[c].expect;
  undefine ctx[c].beats;
  undefine ctx[c].fragbeats;
  undefine ctx[c].head;
  undefine ctx[c].cur;
  undefine ctx[c].ncells;
  undefine ctx[c].held;
end;

procedure CloseSender(c : Cls);
begin
  mac[c].open := false;
  mac[c].infrag := false;
  mac[c].err := false;
  undefine mac[c].expect;
  undefine mac[c].fragbeats;
  undefine mac[c].tag;
  undefine mac[c].idx;
end;

function InChain(c : Cls; x : Cell) : boolean;
var
  y : Cell;
begin
  if !ctx[c].open | ctx[c].ncells = 0 then
    return false;
  endif;
  y := ctx[c].head;
  for k : 1..MAXC do
    if k <= ctx[c].ncells then
      if y = x then
        return true;
      endif;
      if k < ctx[c].ncells then
        y := cells[y].link;
      endif;
    endif;
  endfor;
  return false;
end;

function TakenBy(c : Cls) : Count;
var
  n : Count;
begin
  n := 0;
  for x : Cell do
    if cells[x].state = TAKEN & cells[x].owner = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Queue manager side
-- ----------------------------------------------------------------------------

-- A report walks the chain, checks ownership and, for a complete frame, the
-- beats in order; its cells then wait to be freed
procedure Report(c : Cls; failed : boolean; lastidx : Idx);
var
  x   : Cell;
  tag : Tag;
  n   : Idx;
begin
  reports := reports + 1;
  assert reports <= 1 "two frame reports in one beat";
  assert ctx[c].ncells > 0 "report of a frame without cells";
  assert !decided[c] "second outcome for one frame";
  assert TakenBy(c) = ctx[c].ncells "cells taken and chain length differ";

  tag := (seq[c] + TAGS - 1) % TAGS;
  n := ctx[c].beats;
  if !failed then
    assert n = lastidx + 1 "reported length differs from the frame";
    assert (n + BPC - 1) / BPC = ctx[c].ncells "cell count differs from length";
  endif;

  x := ctx[c].head;
  for k : 0..MAXC-1 do
    if k < ctx[c].ncells then
      assert cells[x].state = TAKEN & cells[x].owner = c "report names a cell it does not own";
      if !failed then
        for s : 0..BPC-1 do
          if k * BPC + s < n then
            assert !isundefined(cells[x].data[s].tag) "beat missing from a complete frame";
            assert cells[x].data[s].cls = c "beat of the other class in a frame";
            assert cells[x].data[s].tag = tag "beat of another frame in a frame";
            assert cells[x].data[s].idx = k * BPC + s "beat out of order";
          else
            assert isundefined(cells[x].data[s].tag) "beat written past the frame end";
          endif;
        endfor;
      endif;
      cells[x].state := REPORTED;
      undefine cells[x].data;
      if k < ctx[c].ncells - 1 then
        assert !isundefined(cells[x].link) "chain link missing";
        x := cells[x].link;
      else
        assert isundefined(cells[x].link) "link written from the last cell";
      endif;
    endif;
  endfor;
end;

procedure WordWrite(c : Cls; x : Cell; w : 0..BPC/BPW-1; lane0 : Beat; lane1 : Beat);
begin
  words := words + 1;
  assert words <= 1 "two word writes in one beat";
  assert cells[x].state = TAKEN & cells[x].owner = c "word written to a cell not owned";
  assert isundefined(cells[x].data[w * BPW].tag) & isundefined(cells[x].data[w * BPW + 1].tag) "word written twice";
  cells[x].data[w * BPW] := lane0;
  cells[x].data[w * BPW + 1] := lane1;
end;

procedure LinkWrite(c : Cls; older : Cell; newer : Cell);
begin
  links := links + 1;
  assert links <= 1 "two link writes in one beat";
  assert cells[older].state = TAKEN & cells[older].owner = c "link from a cell not owned";
  assert cells[newer].state = TAKEN & cells[newer].owner = c "link to a cell not owned";
  assert isundefined(cells[older].link) "link written twice";
  cells[older].link := newer;
end;

-- ----------------------------------------------------------------------------
-- Ingress contexts
-- ----------------------------------------------------------------------------

procedure Discard(c : Cls; why : Reason);
begin
  if why = BY_RULE then
    assert verdict = DOOMED "frame discarded that the rules keep";
    ruled := true;
  endif;
  -- The sender's frame ends with a buffer-full discard, because the rules give
  -- it no further outcome and its own state would only multiply the states
  if why = BY_FULL then
    assert !spare[c].valid "buffer full with a spare cell held";
    CloseSender(c);
  endif;
  if ctx[c].ncells > 0 then
    Report(c, true, 0);
  endif;
  assert !decided[c] "second outcome for one frame";
  decided[c] := true;
  -- A frame start that replaces an open frame and is discarded itself (no
  -- spare, or too short) gives two discards in one beat
  discards := discards + 1;
  assert discards <= 2 "three discards in one beat";
  CloseContext(c);
end;

procedure DataBeat(c : Cls; data : Beat; last : boolean; final : boolean;
                   partial : boolean; rxerr : boolean);
var
  b     : Idx;
  bad   : boolean;
  x     : Cell;
  lane0 : Beat;
  lane1 : Beat;
begin
  b := ctx[c].beats;

  -- over-length
  if b = MAXB then
    Discard(c, BY_RULE);
    return;
  endif;

  -- fragment end checks
  if last then
    if final then
      bad := ctx[c].err | rxerr | (b + 1 < MINB) | (b + 1 = MINB & partial);
    else
      bad := ctx[c].err | rxerr | (c = 1) | partial | (ctx[c].fragbeats < MINB - 1);
    endif;
    if bad then
      Discard(c, BY_RULE);
      return;
    endif;
  endif;

  -- word assembly, with a new cell taken by the first word that goes into it
  if b % BPW = BPW - 1 | (last & final) then
    if b % BPC < BPW then
      if !spare[c].valid then
        Discard(c, BY_FULL);
        return;
      endif;
      x := spare[c].cell;
      assert cells[x].state = SPARE & cells[x].owner = c "spare cell not held for this class";
      assert !tookprev[c] "cells taken in two beats in a row";
      took := true;
      spare[c].valid := false;
      undefine spare[c].cell;
      cells[x].state := TAKEN;
      if ctx[c].ncells > 0 then
        LinkWrite(c, ctx[c].cur, x);
      else
        ctx[c].head := x;
      endif;
      ctx[c].cur := x;
      ctx[c].ncells := ctx[c].ncells + 1;
    endif;
    if b % BPW = 0 then
      lane0 := data;
      undefine lane1;
    else
      lane0 := ctx[c].held;
      lane1 := data;
    endif;
    WordWrite(c, ctx[c].cur, (b / BPW) % (BPC / BPW), lane0, lane1);
    undefine ctx[c].held;
  else
    ctx[c].held := data;
  endif;

  -- frame and fragment state
  ctx[c].beats := b + 1;
  if last & final then
    assert verdict = COMPLETE "frame reported complete that the rules discard";
    good := true;
    Report(c, false, data.idx);
    decided[c] := true;
    CloseContext(c);
  elsif last then
    ctx[c].infrag := false;
    ctx[c].err := false;
    undefine ctx[c].fragbeats;
  else
    ctx[c].err := ctx[c].err | rxerr;
    if ctx[c].fragbeats < MINB - 1 then
      ctx[c].fragbeats := ctx[c].fragbeats + 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- MAC stamps every beat with the frame and position it means to send
-- ----------------------------------------------------------------------------

procedure StampBeat(c : Cls; start : boolean; cont : boolean; frag : Frag;
                    last : boolean; final : boolean; partial : boolean;
                    rxerr : boolean; enable : boolean; var data : Beat);
var
  inframe : boolean;
  bad     : boolean;
begin
  data.cls := c;
  data.tag := TAGS;
  data.idx := 0;
  inframe := false;

  -- fragment boundaries
  if start & !cont then
    mac[c].open := enable;
    if enable then
      mac[c].tag := macseq[c];
      mac[c].idx := 0;
      mac[c].expect := 0;
      mac[c].err := false;
      mac[c].fragbeats := 0;
      mac[c].infrag := true;
      macseq[c] := (macseq[c] + 1) % TAGS;
      inframe := true;
    endif;
  elsif start then
    if mac[c].open & !mac[c].infrag & c = 0 & frag = mac[c].expect then
      mac[c].infrag := true;
      mac[c].fragbeats := 0;
      mac[c].expect := (mac[c].expect + 1) % FRAGS;
      inframe := true;
    elsif mac[c].open then
      verdict := DOOMED;
      mac[c].open := false;
    endif;
  else
    inframe := mac[c].open & mac[c].infrag;
  endif;

  -- beat of the frame
  if inframe then
    if mac[c].idx = MAXB then
      verdict := DOOMED;
      mac[c].open := false;
    else
      data.tag := mac[c].tag;
      data.idx := mac[c].idx;
      mac[c].idx := mac[c].idx + 1;
      mac[c].err := mac[c].err | rxerr;
      if last & final then
        bad := mac[c].err | mac[c].idx < MINB | (mac[c].idx = MINB & partial);
        verdict := bad ? DOOMED : COMPLETE;
        mac[c].open := false;
      elsif last then
        bad := mac[c].err | c = 1 | partial | mac[c].fragbeats < MINB - 1;
        if bad then
          verdict := DOOMED;
          mac[c].open := false;
        else
          mac[c].infrag := false;
          mac[c].err := false;
        endif;
      elsif mac[c].fragbeats < MINB - 1 then
        mac[c].fragbeats := mac[c].fragbeats + 1;
      endif;
    endif;
  endif;

  if !mac[c].open then
    CloseSender(c);
  elsif !mac[c].infrag then
    undefine mac[c].fragbeats;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset c : Cls; start : boolean; cont : boolean; frag : Frag; last : boolean;
        final : boolean; partial : boolean; rxerr : boolean; enable : boolean do
  rule "receive beat"
    (cont -> start) &
    (frag != 0 -> cont) &
    (final -> last) &
    (partial -> last) &
    (!enable -> (start & !cont))
  ==>
  var
    data   : Beat;
    before : boolean;
  begin
    words := 0;
    links := 0;
    reports := 0;
    discards := 0;
    verdict := NONE;
    good := false;
    ruled := false;
    took := false;
    StampBeat(c, start, cont, frag, last, final, partial, rxerr, enable, data);
    before := decided[c] & !(start & !cont & enable);

    if start & !cont then
      -- frame start
      if ctx[c].open then
        Discard(c, BY_START);
      endif;
      if enable then
        assert decided[c] "frame left without an outcome";
        decided[c] := false;
        seq[c] := (seq[c] + 1) % TAGS;
        ctx[c].open := true;
        ctx[c].infrag := true;
        ctx[c].err := false;
        ctx[c].beats := 0;
        ctx[c].fragbeats := 0;
        ctx[c].ncells := 0;
        if c = 0 then
          ctx[c].expect := 0;
        endif;
        DataBeat(c, data, last, final, partial, rxerr);
      endif;

    elsif start then
      -- continuation
      if c = 0 & ctx[c].open & !ctx[c].infrag & frag = ctx[c].expect then
        ctx[c].infrag := true;
        ctx[c].fragbeats := 0;
        ctx[c].expect := (ctx[c].expect + 1) % FRAGS;
        DataBeat(c, data, last, final, partial, rxerr);
      elsif ctx[c].open then
        Discard(c, BY_RULE);
      endif;

    elsif ctx[c].open & ctx[c].infrag then
      DataBeat(c, data, last, final, partial, rxerr);
    endif;

    -- every outcome the rules give has happened, unless the frame was gone
    assert verdict != DOOMED | ruled | before "frame kept that the rules discard";
    assert verdict != COMPLETE | good | before | discards > 0 "complete frame neither reported nor discarded";
    tookprev[c] := took;

    words := 0;
    links := 0;
    reports := 0;
    discards := 0;
    verdict := NONE;
    good := false;
    ruled := false;
    took := false;
  end;
end;

ruleset c : Cls; x : Cell do
  rule "refill spare"
    !spare[c].valid & cells[x].state = FREE
  ==>
  begin
    cells[x].state := SPARE;
    cells[x].owner := c;
    spare[c].valid := true;
    spare[c].cell := x;
  end;
end;

ruleset x : Cell do
  rule "free reported cell"
    cells[x].state = REPORTED
  ==>
  begin
    cells[x].state := FREE;
    undefine cells[x].owner;
    undefine cells[x].data;
    undefine cells[x].link;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "idle"
begin
  for c : Cls do
    CloseContext(c);
    seq[c] := 0;
    decided[c] := true;
    CloseSender(c);
    macseq[c] := 0;
    tookprev[c] := false;
    spare[c].valid := false;
    undefine spare[c].cell;
  endfor;
  for x : Cell do
    cells[x].state := FREE;
    undefine cells[x].owner;
    undefine cells[x].data;
    undefine cells[x].link;
  endfor;
  words := 0;
  links := 0;
  reports := 0;
  discards := 0;
  verdict := NONE;
  good := false;
  ruled := false;
  took := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every taken cell lies in the chain of its class"
  forall x : Cell do
    cells[x].state = TAKEN -> InChain(cells[x].owner, x)
  endforall;

invariant "chain length matches the cells taken"
  forall c : Cls do
    ctx[c].open -> ctx[c].ncells = TakenBy(c)
  endforall;

invariant "frame numbers agree with the sender"
  forall c : Cls do
    seq[c] = macseq[c]
  endforall;

invariant "open frame is the sender's frame"
  forall c : Cls do
    ctx[c].open -> (mac[c].open & mac[c].tag = (seq[c] + TAGS - 1) % TAGS &
                    mac[c].idx = ctx[c].beats & mac[c].infrag = ctx[c].infrag &
                    (c = 0 -> mac[c].expect = ctx[c].expect))
  endforall;

liveness "contexts close and every cell returns"
  !ctx[0].open & !ctx[1].open &
  forall x : Cell do
    cells[x].state = FREE | cells[x].state = SPARE
  endforall;

cover "third fragment of a preemptable frame"
  ctx[0].open & ctx[0].infrag & ctx[0].expect = 2;

cover "express frame reported while a preemptable word is held"
  ctx[0].open & !ctx[0].infrag & !isundefined(ctx[0].held.tag) &
  exists x : Cell do
    cells[x].state = REPORTED & cells[x].owner = 1
  endexists;

cover "both contexts hold cells and no spare is left"
  ctx[0].open & ctx[1].open & !spare[0].valid & !spare[1].valid &
  forall x : Cell do
    cells[x].state = TAKEN
  endforall;
