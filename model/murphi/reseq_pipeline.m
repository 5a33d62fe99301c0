-- Resequencer pipeline, one rule firing per core cycle.
--
-- The lookup register (L), the context stage (C) with its one-cycle context
-- loop, and the walk engine are modelled with the context table, the window
-- with its two-cycle read, and the link and context fields of the head
-- descriptors. A reference copy of the message rules takes each arrival when
-- the context stage decides it, and every release of the pipeline must be
-- the next one the reference released. To stay inside five minutes there are
-- two pages, context 1 keeps count 0, stays enabled and sends only numbers 0
-- to 3, a frame's failed status is a fixed function of its number, new
-- frames, deadlines and disables come only while no walk runs, the
-- descriptor port grants at once and the release output is always ready.

const
  CONTEXTS: 2;
  PAGES: 2;
  SEQ: 8;
  HALF: 4;
  HOLD: 3;
  SLOTS: 4;
  OFFSET: 1;
  BELOW: 1;

type
  context_t: 0 .. CONTEXTS - 1;
  seq_t: 0 .. SEQ - 1;
  slot_t: 0 .. SLOTS - 1;
  scc_t: 0 .. 1;
  page_t: 0 .. PAGES - 1;
  count_t: 0 .. PAGES;
  step_t: 0 .. HOLD;
  phase_t: enum {Normal, Change, Straggle};
  walk_t: enum {Idle, Read, Wait, Capture, Examine, DescRead, DescWait, DescCapture,
                DescExamine, Remove, NextRead, NextWait, NextCapture, NextExamine,
                LinkWrite, Take, Insert, HoldWrite, Duplicate, Finish};
  mode_t: enum {Hold, Drain, Seek, Flush};
  follow_t: enum {Done, LossTail, SwitchOver, DisableOld, DisableNew};

  frame_r: record
    busy: boolean;
    sequenced: boolean;
    context: context_t;
    seq: seq_t;
    scc: scc_t;
    failed: boolean;
    link: page_t;
    owner: context_t;
  end;

  entry_r: record
    valid: boolean;
    chained: boolean;
    failed: boolean;
    context: context_t;
    page: page_t;
  end;

  context_r: record
    in_sync: boolean;
    scc: scc_t;
    expected: seq_t;
    count: count_t;
    phase: phase_t;
    timer: boolean;
    base: seq_t;
    new_count: count_t;
  end;

  stage_r: record
    valid: boolean;
    page: page_t;
    hit: boolean;
  end;

  release_r: record
    page: page_t;
    discard: boolean;
  end;

var
  -- frame fields and the descriptor link and context fields
  frames: array [page_t] of frame_r;

  -- pipeline tables and registers
  window: array [slot_t] of entry_r;
  window_pipe: array [0 .. 2] of entry_r;
  desc_pipe: array [0 .. 2] of frame_r;
  contexts: array [context_t] of context_r;
  enabled: array [context_t] of boolean;
  disable_pending: array [context_t] of boolean;
  expired: array [context_t] of boolean;
  straggle_over: array [context_t] of boolean;
  lookup: stage_r;
  decide: stage_r;

  -- walk engine
  walk: walk_t;
  mode: mode_t;
  follow: follow_t;
  walk_context: context_t;
  walk_scc: scc_t;
  position: seq_t;
  left: count_t;
  steps: step_t;
  arrival: page_t;
  entry: entry_r;
  current: page_t;
  current_head: boolean;
  previous: page_t;
  previous_head: boolean;
  desc: frame_r;
  found_link: page_t;
  found_tail: boolean;
  found_failed: boolean;
  link_target: page_t;

  -- reference
  reference: array [context_t] of context_r;
  reference_held: array [page_t] of boolean;
  expect: array [0 .. PAGES - 1] of release_r;
  expect_length: count_t;

-- Arithmetic

function Distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ) % SEQ;
end;

function Next(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ;
end;

function Slot(c: context_t; s: seq_t): slot_t;
begin
  return (s + OFFSET * c) % SLOTS;
end;

-- Reference message rules

procedure Expect(p: page_t; discard: boolean);
begin
  assert expect_length < PAGES "reference queue overflow";
  expect[expect_length].page := p;
  expect[expect_length].discard := discard;
  expect_length := expect_length + 1;
  reference_held[p] := false;
end;

function ReferenceFind(c: context_t; k: scc_t; s: seq_t; var found: page_t): boolean;
begin
  for p: page_t do
    if reference_held[p] then
      if frames[p].context = c & frames[p].scc = k & frames[p].seq = s then
        found := p;
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ReferenceDrain(c: context_t);
var
  p: page_t;
begin
  while reference[c].count > 0
      & ReferenceFind(c, reference[c].scc, reference[c].expected, p) do
    Expect(p, frames[p].failed);
    reference[c].count := reference[c].count - 1;
    reference[c].expected := Next(reference[c].expected);
  end;
end;

procedure ReferenceSeek(c: context_t);
var
  p: page_t;
  n: step_t;
begin
  n := 0;
  while !ReferenceFind(c, reference[c].scc, reference[c].expected, p) do
    assert n < HOLD - 1 "reference finds no held frame";
    reference[c].expected := Next(reference[c].expected);
    n := n + 1;
  end;
end;

procedure ReferenceFlush(c: context_t; k: scc_t; start: seq_t; n: count_t);
var
  p: page_t;
  s: seq_t;
  more: count_t;
  i: step_t;
begin
  more := n;
  s := start;
  i := 0;
  while more > 0 do
    assert i < HOLD - 1 "reference flush ran past the hold range";
    if ReferenceFind(c, k, s, p) then
      Expect(p, frames[p].failed);
      more := more - 1;
    end;
    s := Next(s);
    i := i + 1;
  end;
end;

procedure ReferenceClear(c: context_t);
begin
  reference[c].in_sync := false;
  undefine reference[c].scc;
  undefine reference[c].expected;
  reference[c].count := 0;
  reference[c].phase := Normal;
  reference[c].timer := false;
  undefine reference[c].base;
  reference[c].new_count := 0;
end;

procedure ReferenceArrival(p: page_t; hit: boolean);
var
  c: context_t;
  k: scc_t;
  s: seq_t;
  d: seq_t;
  q: page_t;
begin
  if !frames[p].sequenced then
    Expect(p, frames[p].failed);
    return;
  end;
  if !hit then
    Expect(p, true);
    return;
  end;
  c := frames[p].context;
  k := frames[p].scc;
  s := frames[p].seq;
  if !reference[c].in_sync then
    Expect(p, frames[p].failed);
    reference[c].in_sync := true;
    reference[c].scc := k;
    reference[c].expected := Next(s);
  elsif k != reference[c].scc then
    switch reference[c].phase
    case Normal:
      reference[c].phase := Change;
      reference[c].base := (s - BELOW + SEQ) % SEQ;
      reference[c].timer := true;
      reference_held[p] := true;
      reference[c].new_count := 1;
    case Change:
      d := Distance(s, reference[c].base);
      if d >= 1 & d < HOLD & !ReferenceFind(c, k, s, q) then
        reference_held[p] := true;
        reference[c].new_count := reference[c].new_count + 1;
      else
        Expect(p, true);
      end;
    case Straggle:
      Expect(p, true);
    end;
  else
    d := Distance(s, reference[c].expected);
    if d = 0 then
      Expect(p, frames[p].failed);
      reference[c].expected := Next(s);
      ReferenceDrain(c);
      if reference[c].phase != Change then
        reference[c].timer := reference[c].count > 0;
      end;
    elsif d < HOLD then
      if ReferenceFind(c, k, s, q) then
        Expect(p, true);
      else
        reference_held[p] := true;
        reference[c].count := reference[c].count + 1;
        if reference[c].phase != Change then
          reference[c].timer := true;
        end;
      end;
    elsif d < HALF then
      ReferenceFlush(c, k, Next(reference[c].expected), reference[c].count);
      reference[c].count := 0;
      Expect(p, frames[p].failed);
      reference[c].expected := Next(s);
      if reference[c].phase != Change then
        reference[c].timer := false;
      end;
    else
      Expect(p, true);
    end;
  end;
end;

procedure ReferenceExpiry(c: context_t);
begin
  assert reference[c].timer "expiry without a running reference timer";
  if reference[c].phase = Change then
    ReferenceFlush(c, reference[c].scc, Next(reference[c].expected), reference[c].count);
    reference[c].scc := 1 - reference[c].scc;
    reference[c].count := reference[c].new_count;
    reference[c].new_count := 0;
    reference[c].expected := Next(reference[c].base);
    undefine reference[c].base;
    reference[c].phase := Straggle;
  end;
  ReferenceSeek(c);
  ReferenceDrain(c);
  reference[c].timer := reference[c].count > 0;
end;

procedure ReferenceDisable(c: context_t);
begin
  if reference[c].in_sync then
    ReferenceFlush(c, reference[c].scc, Next(reference[c].expected), reference[c].count);
    if reference[c].phase = Change then
      ReferenceFlush(c, 1 - reference[c].scc, Next(reference[c].base), reference[c].new_count);
    end;
  end;
  ReferenceClear(c);
end;

-- Pipeline outputs

procedure ReleaseOut(p: page_t; discard: boolean);
var
  i: 0 .. PAGES - 1;
begin
  assert expect_length > 0 "release the reference did not make";
  assert expect[0].page = p & expect[0].discard = discard "release differs from the reference";
  assert discard | !frames[p].failed "failed frame on the stream";
  for j: 0 .. PAGES - 2 do
    if j + 1 < expect_length then
      expect[j] := expect[j + 1];
    end;
  end;
  expect_length := expect_length - 1;
  undefine expect[expect_length];
  undefine frames[p];
  frames[p].busy := false;
end;

procedure TimerStart(c: context_t);
begin
  contexts[c].timer := true;
  expired[c] := false;
end;

procedure TimerStop(c: context_t);
begin
  contexts[c].timer := false;
  expired[c] := false;
end;

procedure ClearContext(c: context_t);
begin
  contexts[c].in_sync := false;
  undefine contexts[c].scc;
  undefine contexts[c].expected;
  contexts[c].count := 0;
  contexts[c].phase := Normal;
  undefine contexts[c].base;
  contexts[c].new_count := 0;
  straggle_over[c] := false;
  TimerStop(c);
end;

procedure WindowRead(s: slot_t);
begin
  window_pipe[0] := window[s];
end;

procedure DescriptorRead(p: page_t);
begin
  desc_pipe[0] := frames[p];
end;

procedure StartWalk(m: mode_t; t: follow_t; c: context_t; k: scc_t; start: seq_t; n: count_t);
begin
  walk := Read;
  mode := m;
  follow := t;
  walk_context := c;
  walk_scc := k;
  position := start;
  left := n;
  steps := 0;
end;

procedure EndWalk();
begin
  walk := Idle;
  undefine mode;
  undefine follow;
  undefine walk_context;
  undefine walk_scc;
  undefine position;
  undefine left;
  undefine steps;
  undefine arrival;
  undefine entry;
  undefine desc;
  undefine current;
  undefine current_head;
  undefine previous;
  undefine previous_head;
  undefine found_link;
  undefine found_tail;
  undefine found_failed;
  undefine link_target;
end;

function WalkCount(): count_t;
begin
  if walk_scc = contexts[walk_context].scc then
    return contexts[walk_context].count;
  else
    return contexts[walk_context].new_count;
  end;
end;

procedure Miss();
begin
  switch mode
  case Hold:
    walk := Insert;
  case Drain:
    walk := Finish;
  case Seek, Flush:
    assert steps < HOLD - 1 "walk ran past the hold range";
    steps := steps + 1;
    position := Next(position);
    walk := Read;
  end;
end;

procedure Hit(link: page_t; tail: boolean; failed: boolean);
begin
  found_link := link;
  found_tail := tail;
  found_failed := failed;
  if mode = Hold then
    walk := Duplicate;
  else
    walk := Remove;
  end;
end;

-- End of a walk, or the next walk of a flush continuation
procedure FinishStep();
var
  c: context_t;
begin
  c := walk_context;
  switch mode
  case Hold:
    EndWalk();
  case Drain, Seek:
    contexts[c].expected := position;
    if contexts[c].phase != Change then
      if contexts[c].count > 0 then
        TimerStart(c);
      else
        TimerStop(c);
      end;
    end;
    EndWalk();
  case Flush:
    switch follow
    case LossTail:
      contexts[c].expected := Next(frames[arrival].seq);
      if contexts[c].phase != Change then
        TimerStop(c);
      end;
      ReleaseOut(arrival, frames[arrival].failed);
      EndWalk();
    case SwitchOver:
      contexts[c].scc := 1 - contexts[c].scc;
      contexts[c].count := contexts[c].new_count;
      contexts[c].new_count := 0;
      contexts[c].expected := Next(contexts[c].base);
      contexts[c].phase := Straggle;
      straggle_over[c] := false;
      walk_scc := contexts[c].scc;
      position := Next(contexts[c].base);
      undefine contexts[c].base;
      mode := Seek;
      follow := Done;
      steps := 0;
      walk := Read;
    case DisableOld:
      if contexts[c].phase = Change & contexts[c].new_count > 0 then
        follow := DisableNew;
        walk_scc := 1 - contexts[c].scc;
        position := Next(contexts[c].base);
        left := contexts[c].new_count;
        steps := 0;
        walk := Read;
      else
        ClearContext(c);
        disable_pending[c] := false;
        EndWalk();
      end;
    case DisableNew:
      ClearContext(c);
      disable_pending[c] := false;
      EndWalk();
    else
      error "flush without a continuation";
    end;
  end;
end;

-- One core cycle of the walk engine, state for state as in the RTL
procedure WalkStep();
var
  c: context_t;
  s: slot_t;
  more: boolean;
begin
  c := walk_context;
  s := Slot(c, position);
  switch walk
  case Read:
    WindowRead(s);
    walk := Wait;
  case Wait:
    walk := Capture;
  case Capture:
    entry := window_pipe[2];
    walk := Examine;
  case Examine:
    if entry.valid & entry.context = c & contexts[c].phase != Change & !entry.chained then
      current := entry.page;
      current_head := true;
      Hit(entry.page, true, entry.failed);
    elsif entry.valid & (entry.context = c | entry.chained) then
      current := entry.page;
      current_head := true;
      walk := DescRead;
    else
      Miss();
    end;
  case DescRead:
    DescriptorRead(current);
    walk := DescWait;
  case DescWait:
    walk := DescCapture;
  case DescCapture:
    desc := desc_pipe[2];
    walk := DescExamine;
  case DescExamine:
    if current_head then
      more := entry.chained;
    else
      more := desc.link != current;
    end;
    if desc.owner = c & desc.scc = walk_scc then
      Hit(desc.link, !more, desc.failed);
    elsif more then
      previous := current;
      previous_head := current_head;
      current := desc.link;
      current_head := false;
      walk := DescRead;
    else
      Miss();
    end;
  case Remove:
    if current_head & found_tail then
      window[s].valid := false;
      window[s].chained := false;
      undefine window[s].failed;
      undefine window[s].context;
      undefine window[s].page;
      walk := Take;
    elsif current_head then
      walk := NextRead;
    else
      if previous_head & found_tail then
        window[s].chained := false;
      end;
      if found_tail then
        link_target := previous;
      else
        link_target := found_link;
      end;
      walk := LinkWrite;
    end;
  case NextRead:
    DescriptorRead(found_link);
    walk := NextWait;
  case NextWait:
    walk := NextCapture;
  case NextCapture:
    desc := desc_pipe[2];
    walk := NextExamine;
  case NextExamine:
    window[s].valid := true;
    window[s].chained := desc.link != found_link;
    window[s].failed := desc.failed;
    window[s].context := desc.owner;
    window[s].page := found_link;
    walk := Take;
  case LinkWrite:
    frames[previous].link := link_target;
    walk := Take;
  case Take:
    ReleaseOut(current, found_failed);
    more := (mode = Flush & left > 1) | (mode != Flush & WalkCount() > 1);
    if walk_scc = contexts[c].scc then
      contexts[c].count := contexts[c].count - 1;
    else
      contexts[c].new_count := contexts[c].new_count - 1;
    end;
    position := Next(position);
    steps := 0;
    if mode = Seek then
      mode := Drain;
    end;
    if mode = Flush then
      left := left - 1;
    end;
    if more then
      walk := Read;
    else
      walk := Finish;
    end;
  case Insert:
    s := Slot(c, frames[arrival].seq);
    window[s].valid := true;
    window[s].chained := entry.valid;
    window[s].failed := frames[arrival].failed;
    window[s].context := c;
    window[s].page := arrival;
    walk := HoldWrite;
  case HoldWrite:
    if entry.valid then
      frames[arrival].link := entry.page;
    else
      frames[arrival].link := arrival;
    end;
    frames[arrival].owner := c;
    if walk_scc = contexts[c].scc then
      contexts[c].count := contexts[c].count + 1;
    else
      contexts[c].new_count := contexts[c].new_count + 1;
    end;
    walk := Finish;
  case Duplicate:
    ReleaseOut(arrival, true);
    walk := Finish;
  case Finish:
    FinishStep();
  else
    error "walk step in an unknown state";
  end;
end;

-- Context stage decision for the frame in C
procedure Decide(p: page_t; hit: boolean);
var
  c: context_t;
  k: scc_t;
  s: seq_t;
  d: seq_t;
begin
  ReferenceArrival(p, hit);
  if !frames[p].sequenced then
    ReleaseOut(p, frames[p].failed);
    return;
  end;
  if !hit then
    ReleaseOut(p, true);
    return;
  end;
  c := frames[p].context;
  k := frames[p].scc;
  s := frames[p].seq;
  if !contexts[c].in_sync then
    ReleaseOut(p, frames[p].failed);
    contexts[c].in_sync := true;
    contexts[c].scc := k;
    contexts[c].expected := Next(s);
  elsif k != contexts[c].scc then
    switch contexts[c].phase
    case Normal:
      contexts[c].phase := Change;
      contexts[c].base := (s - BELOW + SEQ) % SEQ;
      TimerStart(c);
      StartWalk(Hold, Done, c, k, s, 0);
      arrival := p;
    case Change:
      d := Distance(s, contexts[c].base);
      if d >= 1 & d < HOLD then
        StartWalk(Hold, Done, c, k, s, 0);
        arrival := p;
      else
        ReleaseOut(p, true);
      end;
    case Straggle:
      ReleaseOut(p, true);
    end;
  else
    d := Distance(s, contexts[c].expected);
    if d = 0 then
      ReleaseOut(p, frames[p].failed);
      contexts[c].expected := Next(s);
      if contexts[c].count > 0 then
        StartWalk(Drain, Done, c, k, Next(s), 0);
      end;
    elsif d < HOLD then
      if contexts[c].count = 0 & contexts[c].phase != Change then
        TimerStart(c);
      end;
      StartWalk(Hold, Done, c, k, s, 0);
      arrival := p;
    elsif d < HALF then
      if contexts[c].count > 0 then
        StartWalk(Flush, LossTail, c, k, Next(contexts[c].expected), contexts[c].count);
        arrival := p;
      else
        ReleaseOut(p, frames[p].failed);
        contexts[c].expected := Next(s);
      end;
    else
      ReleaseOut(p, true);
    end;
  end;
end;

-- Idle engine: the frame in C first, then a disable, then the swept context.
procedure IdleStep(x: context_t);
begin
  if decide.valid then
    Decide(decide.page, decide.hit);
    decide.valid := false;
    undefine decide.page;
    undefine decide.hit;
  elsif lookup.valid then
    -- the engine starts other work only when both stages are empty
  elsif disable_pending[x] then
    ReferenceDisable(x);
    StartWalk(Flush, DisableOld, x, 0, 0, contexts[x].count);
    if contexts[x].in_sync then
      walk_scc := contexts[x].scc;
      position := Next(contexts[x].expected);
    end;
    if !contexts[x].in_sync | contexts[x].count = 0 then
      walk := Finish;
    end;
  elsif expired[x] & contexts[x].timer then
    ReferenceExpiry(x);
    expired[x] := false;
    if contexts[x].phase = Change then
      StartWalk(Flush, SwitchOver, x, contexts[x].scc, Next(contexts[x].expected),
                contexts[x].count);
      if contexts[x].count = 0 then
        walk := Finish;
      end;
    else
      StartWalk(Seek, Done, x, contexts[x].scc, Next(contexts[x].expected),
                contexts[x].count);
    end;
  elsif straggle_over[x] & contexts[x].phase = Straggle then
    contexts[x].phase := Normal;
    reference[x].phase := Normal;
    straggle_over[x] := false;
  end;
end;

-- Core cycle. Input choice a: 0 no frame, 2 a numbered frame (context,
-- number, count).
procedure Cycle(x: context_t; a: 0 .. 2; c: context_t; s: seq_t; k: scc_t; p: page_t);
var
  c_free: boolean;
  idle: boolean;
begin
  idle := walk = Idle;

  -- memory read pipes, data two cycles after the request
  window_pipe[2] := window_pipe[1];
  window_pipe[1] := window_pipe[0];
  undefine window_pipe[0];
  desc_pipe[2] := desc_pipe[1];
  desc_pipe[1] := desc_pipe[0];
  undefine desc_pipe[0];

  -- walk engine or context stage
  if walk = Idle then
    IdleStep(x);
  else
    WalkStep();
  end;

  -- lookup register into the context stage
  c_free := !decide.valid;
  if c_free & lookup.valid then
    decide.valid := true;
    decide.page := lookup.page;
    decide.hit := !frames[lookup.page].sequenced
                | (enabled[frames[lookup.page].context]
                   & !disable_pending[frames[lookup.page].context]);
    lookup.valid := false;
    undefine lookup.page;
    undefine lookup.hit;
  end;

  -- new frame into the lookup register, only while no walk runs
  if a > 0 & !lookup.valid & idle then
    assert !frames[p].busy "frame on a busy page";
    frames[p].busy := true;
    frames[p].sequenced := a = 2;
    if a = 2 then
      frames[p].context := c;
      frames[p].seq := s;
      frames[p].scc := k;
      frames[p].failed := (s + c) % 4 = 3;
    else
      frames[p].failed := false;
    end;
    lookup.valid := true;
    lookup.page := p;
  end;
end;

-- The swept context is the lowest one with work, which is one of the orders
-- the RTL's sweep can take.
function Sweep(): context_t;
begin
  for c: context_t do
    if disable_pending[c] | (expired[c] & contexts[c].timer)
       | (straggle_over[c] & contexts[c].phase = Straggle) then
      return c;
    end;
  end;
  return 0;
end;

function LowestFree(p: page_t): boolean;
begin
  return !frames[p].busy
       & forall q: page_t do q < p -> frames[q].busy end;
end;

ruleset x: context_t do
  rule "cycle without a frame"
    x = Sweep()
  ==>
  begin
    Cycle(x, 0, 0, 0, 0, 0);
  end;
end;

ruleset x: context_t; c: context_t; s: seq_t; k: scc_t; p: page_t do
  rule "cycle with a numbered frame"
    LowestFree(p) & (c = 0 | (k = 0 & s < 4)) & x = Sweep()
  ==>
  begin
    Cycle(x, 2, c, s, k, p);
  end;
end;

-- Deadline passes and enable changes between cycles

ruleset c: context_t do
  rule "skew deadline passes"
    walk = Idle & contexts[c].timer & !expired[c]
  ==>
  begin
    expired[c] := true;
  end;

  rule "straggler deadline passes"
    walk = Idle & contexts[c].phase = Straggle & !straggle_over[c]
  ==>
  begin
    straggle_over[c] := true;
  end;

  rule "context disabled"
    walk = Idle & c = 0 & enabled[c]
  ==>
  begin
    enabled[c] := false;
    disable_pending[c] := true;
  end;

  rule "context enabled"
    !enabled[c] & !disable_pending[c]
  ==>
  begin
    enabled[c] := true;
  end;
end;

startstate
begin
  for p: page_t do
    undefine frames[p];
    frames[p].busy := false;
    reference_held[p] := false;
  end;
  for s: slot_t do
    undefine window[s];
    window[s].valid := false;
    window[s].chained := false;
  end;
  undefine window_pipe;
  undefine desc_pipe;
  for c: context_t do
    ClearContext(c);
    ReferenceClear(c);
    enabled[c] := true;
    disable_pending[c] := false;
    expired[c] := false;
    straggle_over[c] := false;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine decide;
  decide.valid := false;
  EndWalk();
  undefine expect;
  expect_length := 0;
end;

-- Properties

function Held(p: page_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if window[s].valid & window[s].page = p then
      n := n + 1;
    end;
  end;
  for q: page_t do
    if reference_held[q] & q != p then
      if frames[q].link = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "idle pipeline matches the reference"
  walk = Idle ->
    (expect_length = 0
     & forall c: context_t do
         contexts[c].in_sync = reference[c].in_sync
         & contexts[c].count = reference[c].count
         & contexts[c].new_count = reference[c].new_count
         & contexts[c].phase = reference[c].phase
         & contexts[c].timer = reference[c].timer
         & (contexts[c].in_sync ->
              contexts[c].scc = reference[c].scc
              & contexts[c].expected = reference[c].expected)
         & (contexts[c].phase = Change -> contexts[c].base = reference[c].base)
       end)

invariant "idle pipeline owns exactly the held frames"
  walk = Idle ->
    forall p: page_t do
      (reference_held[p] -> (frames[p].busy & Held(p) = 1))
      & (!reference_held[p] -> Held(p) = 0)
    end;

liveness "held frames leave"
  forall p: page_t do
    !reference_held[p]
  end;
