-- ============================================================================
-- egress_pipeline.m : egress merge engine and staging, cycle by cycle
-- ============================================================================

-- Cut down to finish within five minutes. Two of the four ports of an
-- engine are modelled, in the turn slots SLOT_0 and SLOT_1. Port 0 sends a
-- preemptable frame of seven beats and an express frame, port 1 two
-- preemptable frames, each arriving at any time, so that port 1 can drop a
-- staged frame while the one before it is sent. Each class has one queue,
-- whose gate and fit are one input. At most BUDGET disturbances happen in
-- a run: the MAC not ready at an edge, a gate closing, hold asserted, or a
-- read held back by the arbiter. TX_ENABLE stays 1, and the counters and
-- the byte count of the last beat are left out. Sizes are scaled: a
-- minimum fragment and a minimum tail are three beats.

const
  PORTS      : 2;
  SLOT_0     : 2;
  SLOT_1     : 3;
  BEATS      : 4;
  SLOTS      : 4;
  MIN_FRAG   : 3;
  MIN_TAIL   : 3;
  MAX_LEN    : 7;
  MAX_FRAMES : 2;
  P_FRAMES_0 : 1;
  E_FRAMES_0 : 1;
  P_FRAMES_1 : 2;
  E_FRAMES_1 : 0;
  P_LENGTH   : 7;
  E_LENGTH_1 : 2;
  E_LENGTH_2 : 5;
  LATENCY    : 8;
  LOOKAHEAD  : 2;          -- allowed cut beats that may pass while a cut is due
  NO_GRANT   : 2 * PORTS;
  BUDGET     : 2;

  -- all false: the plan before the fixes that this model found
  SEEN_RULE  : true;
  BEAT_QUEUE : true;
  CUT_OWED   : true;

type
  port_t  : 0..PORTS-1;
  class_t : 0..1;
  phase_t : 0..3;
  count_t : 0..7;
  index_t : 0..SLOTS-1;
  frame_t : 0..MAX_FRAMES;
  fnum_t  : 1..MAX_FRAMES+1;
  len_t   : 0..MAX_LEN;
  bidx_t  : 0..MAX_LEN-1;
  widx_t  : 0..2;
  grant_t : 0..NO_GRANT;
  wait_t  : 0..LATENCY;

  word_t : record
    frame : frame_t;
    word  : widx_t;
  end;

  beat_t : record
    valid   : boolean;
    frame   : frame_t;
    beat    : bidx_t;
    express : boolean;
    start   : boolean;
    cont    : boolean;
    frag    : 0..3;
    last    : boolean;
    final   : boolean;
    owed    : boolean;     -- cut beat made for an express frame
  end;

  class_state_t : record
    active    : boolean;
    left      : len_t;
    beat      : 0..BEATS-1;
    consumed  : count_t;
    epoch     : boolean;
    seen      : boolean;
    dropping  : boolean;
    skip      : boolean;
    drop_to   : count_t;
    start_t   : boolean;
    discard_t : boolean;
  end;

  port_state_t : record
    cls        : array [class_t] of class_state_t;
    paused     : boolean;
    owed       : boolean;
    frag_beats : 0..MIN_FRAG;
    frag_count : 0..3;
  end;

  snapshot_t : record
    valid      : boolean;
    port       : port_t;
    landed     : array [class_t] of count_t;
    eligible   : array [class_t] of boolean;
    elig_epoch : array [class_t] of boolean;
    slot_valid : array [class_t] of boolean;
    slot_epoch : array [class_t] of boolean;
    slot_frame : array [class_t] of frame_t;
    hold       : boolean;
    room       : boolean;
    word       : array [class_t] of word_t;
  end;

  staging_t : record
    landed     : array [class_t] of count_t;
    words      : array [class_t] of array [index_t] of word_t;
    eligible   : array [class_t] of boolean;
    elig_epoch : array [class_t] of boolean;
    sel        : array [class_t] of boolean;
    tx         : beat_t;
    loaded     : boolean;
  end;

  sched_t : record
    valid        : boolean;
    frame        : frame_t;
    epoch        : boolean;
    issued       : count_t;
    issue_frame  : frame_t;
    issue_word   : widx_t;
    draining     : boolean;
    fetching     : boolean;
    start_seen   : boolean;
    discard_seen : boolean;
    issued_now   : boolean;
    head         : fnum_t;
    pending      : 0..SLOTS;
    requests     : array [index_t] of word_t;
  end;

  landing_t : record
    valid : boolean;
    port  : port_t;
    cls   : class_t;
    word  : word_t;
  end;

  env_t : record
    ready   : boolean;
    hold    : boolean;
    gate    : array [class_t] of boolean;
    arrived : array [class_t] of frame_t;
  end;

  mac_t : record
    frame      : array [class_t] of fnum_t;
    beat       : array [class_t] of bidx_t;
    in_frag    : boolean;
    in_express : boolean;
    frag_beats : 0..MIN_FRAG;
    frag_count : 0..3;
    wait       : array [boolean] of wait_t;
    spoiled    : boolean;
    owed       : boolean;
  end;

var
  phase     : phase_t;
  budget    : 0..BUDGET;
  engine    : array [port_t] of port_state_t;
  snap_in   : snapshot_t;
  snap      : snapshot_t;
  head_q    : array [port_t] of beat_t;
  next_q    : array [port_t] of beat_t;
  staging   : array [port_t] of staging_t;
  sched     : array [port_t] of array [class_t] of sched_t;
  land_mid  : landing_t;
  land_edge : landing_t;
  env       : array [port_t] of env_t;
  mac       : array [port_t] of mac_t;

-- ---------------------------------------------------------------- traffic

function slot_of(p : port_t) : phase_t;
begin
  if p = 0 then
    return SLOT_0;
  endif;
  return SLOT_1;
end;

function frames_of(p : port_t; c : class_t) : frame_t;
begin
  if p = 0 then
    if c = 0 then
      return P_FRAMES_0;
    endif;
    return E_FRAMES_0;
  endif;
  if c = 0 then
    return P_FRAMES_1;
  endif;
  return E_FRAMES_1;
end;

function length_of(p : port_t; c : class_t; f : frame_t) : len_t;
begin
  if c = 0 then
    return P_LENGTH;
  endif;
  if f = 1 then
    return E_LENGTH_1;
  endif;
  return E_LENGTH_2;
end;

function words_of(p : port_t; c : class_t; f : frame_t) : 0..3;
begin
  return (length_of(p, c, f) + BEATS - 1) / BEATS;
end;

function diff(a : count_t; b : count_t) : count_t;
begin
  return (a + 8 - b) % 8;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_landing(var l : landing_t);
begin
  undefine l;
  l.valid := false;
end;

-- ---------------------------------------------------------------- engine, input registers

-- The levels of the next port in turn are registered one cycle ahead, so
-- no crossing path runs through the turn logic.
procedure take_inputs(p : port_t);
begin
  snap_in.valid := true;
  snap_in.port := p;
  for c : class_t do
    snap_in.landed[c] := staging[p].landed[c];
    snap_in.eligible[c] := staging[p].eligible[c];
    if isundefined(staging[p].elig_epoch[c]) then
      undefine snap_in.elig_epoch[c];
    else
      snap_in.elig_epoch[c] := staging[p].elig_epoch[c];
    endif;
    snap_in.slot_valid[c] := sched[p][c].valid;
    if sched[p][c].valid then
      snap_in.slot_epoch[c] := sched[p][c].epoch;
      snap_in.slot_frame[c] := sched[p][c].frame;
    else
      undefine snap_in.slot_epoch[c];
      undefine snap_in.slot_frame[c];
    endif;
  endfor;
  snap_in.hold := env[p].hold;
end;

-- ---------------------------------------------------------------- engine, first cycle

procedure take_snapshot(p : port_t);
begin
  assert snap_in.valid & snap_in.port = p "turn without its input registers";
  snap := snap_in;
  for c : class_t do
    if isundefined(staging[p].words[c][engine[p].cls[c].consumed % SLOTS].frame) then
      undefine snap.word[c];
    else
      snap.word[c] := staging[p].words[c][engine[p].cls[c].consumed % SLOTS];
    endif;
  endfor;

  -- A turn that pushes before the port edge needs an empty queue, so a
  -- queue that filled while the MAC was not ready drains again. The queue
  -- advances at the end of core_phase 0, where the turn of slot 0 starts.
  if BEAT_QUEUE then
    if phase = 0 then
      snap.room := (staging[p].loaded | !head_q[p].valid) & !next_q[p].valid;
    elsif phase = 1 then
      snap.room := !head_q[p].valid;
    else
      snap.room := !next_q[p].valid;
    endif;
  else
    snap.room := !head_q[p].valid | staging[p].loaded;
  endif;
end;

-- ---------------------------------------------------------------- engine, second cycle

procedure drop_words(p : port_t; c : class_t; upto : count_t);
begin
  assert diff(upto, engine[p].cls[c].consumed) <= diff(snap.landed[c], engine[p].cls[c].consumed) "drop point beyond the landed words";
  while engine[p].cls[c].consumed != upto do
    undefine staging[p].words[c][engine[p].cls[c].consumed % SLOTS];
    engine[p].cls[c].consumed := (engine[p].cls[c].consumed + 1) % 8;
  endwhile;
end;

procedure finish_turn(var push : boolean; var x : beat_t);
var
  p           : port_t;
  avail       : array [class_t] of boolean;
  fresh       : array [class_t] of boolean;
  decide      : array [class_t] of boolean;
  discard     : array [class_t] of boolean;
  decided     : array [class_t] of boolean;
  settled     : array [class_t] of boolean;
  busy        : array [class_t] of boolean;
  was_drop    : boolean;
  due_drop    : boolean;
  express_due : boolean;
  start_p     : boolean;
  resume_p    : boolean;
  c           : class_t;
  w           : word_t;
  idx         : index_t;
  cut         : boolean;
  last        : boolean;
begin
  p := snap.port;
  push := false;
  clear_beat(x);

  for k : class_t do
    avail[k] := diff(snap.landed[k], engine[p].cls[k].consumed) != 0;
    fresh[k] := snap.slot_valid[k];
    if fresh[k] then
      fresh[k] := snap.slot_epoch[k] != engine[p].cls[k].epoch;
    endif;
    busy[k] := engine[p].cls[k].active;
    settled[k] := fresh[k];
    if SEEN_RULE then
      settled[k] := settled[k] & engine[p].cls[k].seen;
    endif;

    -- A staged frame starts once its class is idle, but is dropped as soon
    -- as it is no longer eligible, also while a frame of its class is sent.
    decide[k] := settled[k] & !engine[p].cls[k].active;
    discard[k] := settled[k] & !snap.eligible[k];
    decided[k] := false;
  endfor;

  -- an express frame that a cut was made for is never dropped
  if engine[p].owed then
    discard[1] := false;
  endif;

  express_due := decide[1] & avail[1] & (snap.eligible[1] | engine[p].owed);
  start_p := decide[0] & snap.eligible[0] & avail[0] & !snap.hold;
  resume_p := engine[p].cls[0].active & engine[p].paused & avail[0] & !snap.hold;

  -- beat choice
  if snap.room then
    if engine[p].cls[1].active then
      if avail[1] then
        push := true;
        c := 1;
      endif;
    elsif engine[p].cls[0].active & !engine[p].paused then
      if avail[0] then
        push := true;
        c := 0;
      endif;
    elsif express_due then
      push := true;
      c := 1;
    elsif resume_p then
      push := true;
      c := 0;
    elsif start_p then
      push := true;
      c := 0;
    endif;
  endif;

  if push then
    alias k : engine[p].cls[c] do
      idx := k.consumed % SLOTS;
      assert !isundefined(snap.word[c].frame) "beat read from a word that has not landed";
      w := snap.word[c];
      x.valid := true;
      x.frame := w.frame;
      x.beat := w.word * BEATS + k.beat;
      x.express := c = 1;
      x.start := false;
      x.cont := false;
      x.frag := 0;
      x.owed := false;

      if !k.active then
        assert w.frame = snap.slot_frame[c] & w.word = 0 & k.beat = 0 "start on a word of another frame";
        assert !isundefined(snap.elig_epoch[c]) "start on an eligible bit of no staged frame";
        assert snap.elig_epoch[c] = snap.slot_epoch[c] "start on the eligible bit of an earlier frame";
        k.active := true;
        k.left := length_of(p, c, snap.slot_frame[c]);
        k.epoch := snap.slot_epoch[c];
        k.seen := false;
        k.start_t := !k.start_t;
        decided[c] := true;
        x.start := true;
        if c = 1 then
          cover "express frame started for its cut after losing eligibility" engine[p].owed & !snap.eligible[1];
          engine[p].owed := false;
        endif;
        if c = 0 then
          engine[p].frag_beats := 1;
          engine[p].frag_count := 0;
        endif;
      elsif c = 0 & engine[p].paused then
        x.start := true;
        x.cont := true;
        x.frag := engine[p].frag_count;
        engine[p].frag_count := (engine[p].frag_count + 1) % 4;
        engine[p].paused := false;
        engine[p].frag_beats := 1;
      elsif c = 0 then
        if engine[p].frag_beats < MIN_FRAG then
          engine[p].frag_beats := engine[p].frag_beats + 1;
        endif;
      endif;

      last := k.left = 1;
      cut := c = 0 & !last & (express_due | snap.hold);
      if cut then
        cut := engine[p].frag_beats >= MIN_FRAG & k.left - 1 >= MIN_TAIL;
      endif;
      x.last := last | cut;
      x.final := last;
      -- a cut made under hold needs no express frame after it
      x.owed := cut & express_due & !snap.hold;
      if cut & express_due & CUT_OWED then
        engine[p].owed := true;
      endif;

      k.left := k.left - 1;
      if k.beat = BEATS - 1 | last then
        undefine staging[p].words[c][idx];
        k.consumed := (k.consumed + 1) % 8;
        k.beat := 0;
      else
        k.beat := k.beat + 1;
      endif;

      if last then
        k.active := false;
        undefine k.left;
        if c = 0 then
          engine[p].paused := false;
          undefine engine[p].frag_beats;
          undefine engine[p].frag_count;
        endif;
      endif;
      if cut then
        engine[p].paused := true;
        undefine engine[p].frag_beats;
      endif;
    endalias;
  endif;

  -- Discards and dropped words. The words of a dropped frame wait behind
  -- those of a frame in progress. Until the next frame is staged every
  -- landed word may be one of them, so the drop point follows the landed
  -- count, and consumed jumps to it once the class is idle.
  for k : class_t do
    alias e : engine[p].cls[k] do
      was_drop := e.dropping;
      due_drop := discard[k] | e.skip;
      assert !(decided[k] & due_drop) "frame started before the words of a dropped one were gone";
      if discard[k] then
        cover "staged frame dropped while a frame of its class is sent" busy[k];
        assert !isundefined(snap.elig_epoch[k]) "discard on an eligible bit of no staged frame";
        assert snap.elig_epoch[k] = snap.slot_epoch[k] "discard on the eligible bit of an earlier frame";
        e.epoch := snap.slot_epoch[k];
        e.seen := false;
        e.discard_t := !e.discard_t;
        e.dropping := true;
        decided[k] := true;
      elsif was_drop & fresh[k] then
        e.dropping := false;
      endif;
      if discard[k] | was_drop then
        e.drop_to := snap.landed[k];
      endif;
      if due_drop & !e.active then
        drop_words(p, k, e.drop_to);
        e.skip := e.dropping;
      else
        e.skip := due_drop;
      endif;
      if fresh[k] & !decided[k] then
        e.seen := true;
      endif;
    endalias;
  endfor;
end;

-- ---------------------------------------------------------------- read scheduler, clk_buf edge

procedure scheduler_edge(p : port_t; c : class_t; consumed : count_t; start_t : boolean; discard_t : boolean);
begin
  alias s : sched[p][c] do
    if start_t != s.start_seen then
      assert s.valid "start toggle with no staged frame";
      assert s.frame = s.head "start of a frame that is not the head";
      s.start_seen := start_t;
      s.valid := false;
      undefine s.frame;
      s.head := s.head + 1;
    endif;

    if discard_t != s.discard_seen then
      assert s.valid "discard toggle with no staged frame";
      s.discard_seen := discard_t;
      s.valid := false;
      undefine s.frame;
      s.draining := true;
      s.issue_frame := 0;
      undefine s.issue_word;
    endif;

    -- A dropped frame leaves the slot once its last read is granted. A
    -- fetch goes out at a port edge and stages its frame at the next one.
    if s.draining & s.pending = 0 then
      s.draining := false;
    endif;

    if s.fetching & phase = 3 then
      assert s.pending = 0 "frame staged while a read of the slot waits";
      s.fetching := false;
      s.valid := true;
      s.frame := s.head;
      s.epoch := !s.epoch;
      s.issue_frame := s.head;
      s.issue_word := 0;
    elsif !s.valid & !s.draining & !s.fetching & s.issue_frame = 0 & phase = 3 & staging[p].sel[c]
          & s.head <= env[p].arrived[c] then
      s.fetching := true;
    endif;

    if s.issue_frame != 0 & !s.issued_now & !s.draining & diff(s.issued, consumed) < SLOTS then
      s.requests[s.pending].frame := s.issue_frame;
      s.requests[s.pending].word := s.issue_word;
      s.pending := s.pending + 1;
      s.issued := (s.issued + 1) % 8;
      s.issued_now := true;
      if s.issue_word + 1 = words_of(p, c, s.issue_frame) then
        s.issue_frame := 0;
        undefine s.issue_word;
      else
        s.issue_word := s.issue_word + 1;
      endif;
    endif;
  endalias;
end;

procedure grant(g : grant_t; var l : landing_t);
begin
  alias s : sched[g / 2][g % 2] do
    l.valid := true;
    l.port := g / 2;
    l.cls := g % 2;
    l.word := s.requests[0];
    for i : 0..SLOTS-2 do
      if i + 1 < s.pending then
        s.requests[i] := s.requests[i + 1];
      endif;
    endfor;
    undefine s.requests[s.pending - 1];
    s.pending := s.pending - 1;
  endalias;
end;

function pending_reads() : boolean;
begin
  return exists p : port_t do exists c : class_t do sched[p][c].pending > 0 end end;
end;

-- a read held back by the arbiter costs one disturbance
function grantable(g : grant_t) : boolean;
begin
  if g = NO_GRANT then
    return budget > 0 | phase = 0 | phase = 2 | !pending_reads();
  endif;
  if phase != 1 & phase != 3 then
    return false;
  endif;
  return sched[g / 2][g % 2].pending > 0;
end;

-- ---------------------------------------------------------------- staging, clk_port edge

procedure land(p : port_t; l : landing_t; consumed : array [class_t] of count_t);
begin
  if l.valid & l.port = p then
    alias st : staging[p] do
      assert diff(st.landed[l.cls], consumed[l.cls]) < SLOTS "word landed in a full slot";
      assert isundefined(st.words[l.cls][st.landed[l.cls] % SLOTS].frame) "staged word overwritten before it was consumed";
      st.words[l.cls][st.landed[l.cls] % SLOTS] := l.word;
      st.landed[l.cls] := (st.landed[l.cls] + 1) % 8;
    endalias;
  endif;
end;

function express_eligible(p : port_t) : boolean;
begin
  if !staging[p].eligible[1] | !sched[p][1].valid then
    return false;
  endif;
  for i : index_t do
    if !isundefined(staging[p].words[1][i].frame) then
      if staging[p].words[1][i].frame = sched[p][1].frame & staging[p].words[1][i].word = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- beats taken by the MAC, cut rule and preemption latency
procedure take_beat(p : port_t; b : beat_t; due : array [boolean] of boolean);
var
  c       : class_t;
  len     : len_t;
  is_last : boolean;
  beats   : 0..MIN_FRAG;
  allowed : boolean;
begin
  alias m : mac[p] do
    if b.express then
      c := 1;
    else
      c := 0;
    endif;
    assert b.frame = m.frame[c] "frame out of order";
    assert b.beat = m.beat[c] "beat out of order or repeated";
    len := length_of(p, c, b.frame);
    is_last := b.beat = len - 1;
    assert b.final = is_last "final flag";

    if b.express then
      assert !m.in_frag "express beat inside a preemptable fragment";
      assert b.start = (b.beat = 0) & !b.cont & b.last = is_last "express flags";
      m.in_express := !is_last;
      if b.start then
        m.owed := false;
      endif;
    else
      assert !m.in_express "preemptable beat inside an express frame";
      if m.in_frag then
        assert !b.start "start inside a fragment";
        beats := m.frag_beats;
        if beats < MIN_FRAG then
          beats := beats + 1;
        endif;
      else
        assert b.start "fragment without start";
        m.spoiled := false;
        if b.beat = 0 then
          assert !b.cont "continuation flag on a first fragment";
          m.frag_count := 0;
        else
          assert b.cont & b.frag = m.frag_count "continuation fragment count";
          assert !m.owed "fragment cut for an express frame resumed before it";
          m.frag_count := (m.frag_count + 1) % 4;
        endif;
        beats := 1;
      endif;

      allowed := beats >= MIN_FRAG & len - 1 - b.beat >= MIN_TAIL;
      if b.last & !b.final then
        assert allowed "cut outside the allowed window";
        m.owed := b.owed;
      endif;

      -- latency: port cycles with a cut due and allowed, up to the cut,
      -- counted apart for an eligible express frame (true) and for hold
      for h : boolean do
        if due[h] & allowed & !m.spoiled then
          assert m.wait[h] < LATENCY "preemption latency over 8 port cycles";
          m.wait[h] := m.wait[h] + 1;
        endif;
        if due[h] & !allowed & beats >= MIN_FRAG & !m.spoiled then
          assert m.wait[h] <= LOOKAHEAD "cut window passed while a cut was due";
        endif;
        if b.last then
          m.wait[h] := 0;
        endif;
      endfor;

      m.in_frag := !b.last;
      if b.last then
        undefine m.frag_beats;
      else
        m.frag_beats := beats;
      endif;
      if is_last then
        undefine m.frag_count;
      endif;
    endif;

    if is_last then
      m.frame[c] := m.frame[c] + 1;
      m.beat[c] := 0;
    else
      m.beat[c] := m.beat[c] + 1;
    endif;
  endalias;
end;

procedure port_edge(p : port_t; due : array [boolean] of boolean; old_b : beat_t; old_valid : array [class_t] of boolean;
                    old_epoch : array [class_t] of boolean; old_head : array [class_t] of fnum_t;
                    old_mid : landing_t; old_edge : landing_t; consumed : array [class_t] of count_t);
begin
  alias st : staging[p] do
    -- MAC
    if st.tx.valid & env[p].ready then
      take_beat(p, st.tx, due);
    elsif mac[p].in_frag then
      mac[p].spoiled := true;
    endif;
    for h : boolean do
      if !due[h] then
        mac[p].wait[h] := 0;
      endif;
    endfor;

    -- transmit registers
    if env[p].ready | !st.tx.valid then
      st.tx := old_b;
      st.loaded := old_b.valid;
    else
      st.loaded := false;
    endif;

    -- landing, the word held since the last edge first
    land(p, old_edge, consumed);
    land(p, old_mid, consumed);

    -- selection
    for c : class_t do
      st.eligible[c] := old_valid[c] & env[p].gate[c];
      if old_valid[c] then
        st.elig_epoch[c] := old_epoch[c];
      else
        undefine st.elig_epoch[c];
      endif;
      st.sel[c] := env[p].gate[c] & !old_valid[c] & old_head[c] <= env[p].arrived[c];
      sched[p][c].issued_now := false;
    endfor;
  endalias;
end;

-- ---------------------------------------------------------------- start

startstate
begin
  phase := 0;
  budget := BUDGET;
  clear_landing(land_mid);
  clear_landing(land_edge);
  undefine snap;
  snap.valid := false;
  undefine snap_in;
  snap_in.valid := false;
  for p : port_t do
    undefine engine[p];
    engine[p].paused := false;
    engine[p].owed := false;
    for c : class_t do
      engine[p].cls[c].active := false;
      engine[p].cls[c].beat := 0;
      engine[p].cls[c].consumed := 0;
      engine[p].cls[c].epoch := false;
      engine[p].cls[c].seen := false;
      engine[p].cls[c].dropping := false;
      engine[p].cls[c].skip := false;
      engine[p].cls[c].drop_to := 0;
      engine[p].cls[c].start_t := false;
      engine[p].cls[c].discard_t := false;
    endfor;
    clear_beat(head_q[p]);
    clear_beat(next_q[p]);

    undefine staging[p];
    clear_beat(staging[p].tx);
    staging[p].loaded := false;
    for c : class_t do
      staging[p].landed[c] := 0;
      staging[p].eligible[c] := false;
      staging[p].sel[c] := false;
    endfor;

    for c : class_t do
      undefine sched[p][c];
      sched[p][c].valid := false;
      sched[p][c].epoch := false;
      sched[p][c].issued := 0;
      sched[p][c].issue_frame := 0;
      sched[p][c].draining := false;
      sched[p][c].fetching := false;
      sched[p][c].start_seen := false;
      sched[p][c].discard_seen := false;
      sched[p][c].issued_now := false;
      sched[p][c].head := 1;
      sched[p][c].pending := 0;
    endfor;

    env[p].ready := true;
    env[p].hold := false;
    env[p].gate[0] := true;
    env[p].gate[1] := true;
    env[p].arrived[0] := frames_of(p, 0);
    env[p].arrived[1] := 0;

    undefine mac[p];
    for c : class_t do
      mac[p].frame[c] := 1;
      mac[p].beat[c] := 0;
    endfor;
    mac[p].in_frag := false;
    mac[p].in_express := false;
    mac[p].wait[false] := 0;
    mac[p].wait[true] := 0;
    mac[p].spoiled := false;
    mac[p].owed := false;
  endfor;
  for p : port_t do
    if slot_of(p) = 0 then
      take_inputs(p);
    endif;
  endfor;
end;

-- ---------------------------------------------------------------- clock

ruleset g : grant_t do
  rule "core clock"
    grantable(g)
  ==>
  var
    push          : boolean;
    x             : beat_t;
    q             : port_t;
    old_consumed  : array [port_t] of array [class_t] of count_t;
    old_start     : array [port_t] of array [class_t] of boolean;
    old_discard   : array [port_t] of array [class_t] of boolean;
    old_b         : array [port_t] of beat_t;
    old_loaded    : array [port_t] of boolean;
    old_valid     : array [port_t] of array [class_t] of boolean;
    old_epoch     : array [port_t] of array [class_t] of boolean;
    old_head      : array [port_t] of array [class_t] of fnum_t;
    old_mid       : landing_t;
    old_edge      : landing_t;
    due           : array [port_t] of array [boolean] of boolean;
  begin
    if g = NO_GRANT & (phase = 1 | phase = 3) & pending_reads() then
      budget := budget - 1;
    endif;
    for p : port_t do
      due[p][true] := express_eligible(p);
      due[p][false] := env[p].hold;
    endfor;
    for p : port_t do
      old_b[p] := head_q[p];
      old_loaded[p] := staging[p].loaded;
      for c : class_t do
        old_consumed[p][c] := engine[p].cls[c].consumed;
        old_start[p][c] := engine[p].cls[c].start_t;
        old_discard[p][c] := engine[p].cls[c].discard_t;
        old_valid[p][c] := sched[p][c].valid;
        old_epoch[p][c] := sched[p][c].epoch;
        old_head[p][c] := sched[p][c].head;
      endfor;
    endfor;
    old_mid := land_mid;
    old_edge := land_edge;

    -- engine: second cycle of the turn that started in the last cycle
    push := false;
    clear_beat(x);
    if snap.valid then
      q := snap.port;
      finish_turn(push, x);
    endif;

    -- transmit queue
    if BEAT_QUEUE then
      if phase = 0 then
        for p : port_t do
          if old_loaded[p] | !head_q[p].valid then
            head_q[p] := next_q[p];
            clear_beat(next_q[p]);
          endif;
        endfor;
      endif;
      if push then
        if !head_q[q].valid then
          head_q[q] := x;
        else
          assert !next_q[q].valid "beat pushed into a full queue";
          assert slot_of(q) >= 2 "second beat register used in turn slot 0 or 1";
          next_q[q] := x;
        endif;
      endif;
    elsif snap.valid then
      if snap.room then
        head_q[q] := x;
      endif;
    endif;

    -- engine: first cycle of this phase's turn, inputs of the next one
    undefine snap;
    snap.valid := false;
    for p : port_t do
      if slot_of(p) = phase then
        take_snapshot(p);
      endif;
    endfor;
    undefine snap_in;
    snap_in.valid := false;
    for p : port_t do
      if slot_of(p) = (phase + 1) % 4 then
        take_inputs(p);
      endif;
    endfor;

    -- clk_buf edge
    if phase = 1 | phase = 3 then
      if g != NO_GRANT then
        if phase = 1 then
          grant(g, land_mid);
        else
          grant(g, land_edge);
        endif;
      elsif phase = 3 then
        clear_landing(land_edge);
      endif;
      for p : port_t do
        for c : class_t do
          scheduler_edge(p, c, old_consumed[p][c], old_start[p][c], old_discard[p][c]);
        endfor;
      endfor;
    endif;

    -- clk_port edge
    if phase = 3 then
      for p : port_t do
        port_edge(p, due[p], old_b[p], old_valid[p], old_epoch[p], old_head[p], old_mid, old_edge, old_consumed[p]);
        env[p].ready := true;
      endfor;
      clear_landing(land_mid);
    endif;

    phase := (phase + 1) % 4;
  end;
end;

-- ---------------------------------------------------------------- environment

ruleset p : port_t do
  rule "MAC not ready"
    phase = 3 & env[p].ready & budget > 0
  ==>
  begin
    env[p].ready := false;
    budget := budget - 1;
  end;

  rule "hold asserted"
    phase = 0 & !env[p].hold & budget > 0
  ==>
  begin
    env[p].hold := true;
    budget := budget - 1;
  end;

  rule "hold released"
    phase = 0 & env[p].hold
  ==>
  begin
    env[p].hold := false;
  end;

  ruleset c : class_t do
    rule "gate closes"
      phase = 0 & env[p].gate[c] & budget > 0
    ==>
    begin
      env[p].gate[c] := false;
      budget := budget - 1;
    end;

    rule "gate opens"
      phase = 0 & !env[p].gate[c]
    ==>
    begin
      env[p].gate[c] := true;
    end;

    rule "frame enqueued"
      phase = 0 & env[p].arrived[c] < frames_of(p, c)
    ==>
    begin
      env[p].arrived[c] := env[p].arrived[c] + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------- properties

invariant "slot never holds more than four words"
  forall p : port_t do forall c : class_t do
    diff(staging[p].landed[c], engine[p].cls[c].consumed) <= SLOTS
  end end;

invariant "words issued stay within the credit"
  forall p : port_t do forall c : class_t do
    diff(sched[p][c].issued, engine[p].cls[c].consumed) <= SLOTS
  end end;

liveness "every frame is sent"
  forall p : port_t do forall c : class_t do
    mac[p].frame[c] = frames_of(p, c) + 1
  end end;
