-- Resequencer ordering rules with frames as messages.
--
-- Every arrival, timer expiry and enable change is one atomic step. Arrivals
-- carry any context, number and count, so reorder, duplicates, loss and the
-- sequence wrap all appear. The window and the slot chains through the head
-- descriptors' link fields are kept as in the RTL. To stay inside five
-- minutes, context 1 keeps count 0 and stays enabled, a frame's failed status
-- is a fixed function of its number, and pages are freed when handed over.

const
  CONTEXTS: 2;
  PAGES: 3;

  -- scaled from 65536, 32768, 256, 512, 32 and 32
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
  page_state_t: enum {Free, Held};
  phase_t: enum {Normal, Change, Straggle};

  page_r: record
    state: page_state_t;
    sequenced: boolean;
    context: context_t;
    seq: seq_t;
    scc: scc_t;
    failed: boolean;
    link: page_t;
  end;

  slot_r: record
    valid: boolean;
    chained: boolean;
    context: context_t;
    page: page_t;
  end;

  context_r: record
    enabled: boolean;
    in_sync: boolean;
    scc: scc_t;
    expected: seq_t;
    count: count_t;
    phase: phase_t;
    timer: boolean;
    base: seq_t;
    new_count: count_t;
  end;

  track_r: record
    valid: boolean;
    scc: scc_t;
    last: seq_t;
  end;

var
  pages: array [page_t] of page_r;
  window: array [slot_t] of slot_r;
  contexts: array [context_t] of context_r;
  track: array [context_t] of track_r;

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

-- Leaving frames

-- The release engine frees a page as soon as it is handed over, so the pool
-- runs out only through held frames.
procedure Push(p: page_t; discard: boolean);
begin
  assert pages[p].state != Free "free page released";
  assert discard | !pages[p].failed "failed frame on the stream";
  pages[p].state := Free;
  undefine pages[p].sequenced;
  undefine pages[p].context;
  undefine pages[p].seq;
  undefine pages[p].scc;
  undefine pages[p].failed;
  undefine pages[p].link;
end;

-- An ordered release must be ahead of the last one of its context and count.
procedure Release(p: page_t);
var
  c: context_t;
begin
  c := pages[p].context;
  if track[c].valid & track[c].scc = pages[p].scc then
    assert Distance(pages[p].seq, track[c].last) >= 1
         & Distance(pages[p].seq, track[c].last) <= HALF "release out of order";
  end;
  track[c].valid := true;
  track[c].scc := pages[p].scc;
  track[c].last := pages[p].seq;
  Push(p, pages[p].failed);
end;

procedure ResetTrack(c: context_t);
begin
  track[c].valid := false;
  undefine track[c].scc;
  undefine track[c].last;
end;

-- Window and slot chains

function Find(c: context_t; k: scc_t; s: seq_t; var found: page_t): boolean;
var
  p: page_t;
  steps: count_t;
  more: boolean;
begin
  if !window[Slot(c, s)].valid then
    return false;
  end;
  p := window[Slot(c, s)].page;
  more := true;
  steps := 0;
  while more do
    assert pages[p].state = Held "chain reaches a page that is not held";
    if pages[p].context = c & pages[p].scc = k then
      assert pages[p].seq = s "slot match with another number";
      found := p;
      return true;
    end;
    more := pages[p].link != p;
    p := pages[p].link;
    assert steps < PAGES "chain loops";
    steps := steps + 1;
  end;
  return false;
end;

-- New frames go to the head of the chain.
procedure Insert(p: page_t);
var
  s: slot_t;
begin
  s := Slot(pages[p].context, pages[p].seq);
  if window[s].valid then
    pages[p].link := window[s].page;
  else
    pages[p].link := p;
  end;
  window[s].chained := window[s].valid;
  window[s].valid := true;
  window[s].context := pages[p].context;
  window[s].page := p;
  pages[p].state := Held;
end;

procedure Remove(p: page_t);
var
  s: slot_t;
  next: page_t;
  previous: page_t;
  steps: count_t;
begin
  s := Slot(pages[p].context, pages[p].seq);
  assert window[s].valid "removal from an empty slot";
  if window[s].page = p then
    if window[s].chained then
      next := pages[p].link;
      window[s].page := next;
      window[s].context := pages[next].context;
      window[s].chained := pages[next].link != next;
    else
      window[s].valid := false;
      window[s].chained := false;
      undefine window[s].context;
      undefine window[s].page;
    end;
  else
    previous := window[s].page;
    steps := 0;
    while pages[previous].link != p do
      assert pages[previous].link != previous "removed page not in its chain";
      assert steps < PAGES "chain loops";
      previous := pages[previous].link;
      steps := steps + 1;
    end;
    if pages[p].link = p then
      pages[previous].link := previous;
      if previous = window[s].page then
        window[s].chained := false;
      end;
    else
      pages[previous].link := pages[p].link;
    end;
  end;
end;

-- Walks

procedure Drain(c: context_t);
var
  p: page_t;
begin
  while contexts[c].count > 0 & Find(c, contexts[c].scc, contexts[c].expected, p) do
    Remove(p);
    Release(p);
    contexts[c].count := contexts[c].count - 1;
    contexts[c].expected := Next(contexts[c].expected);
  end;
end;

procedure Seek(c: context_t);
var
  p: page_t;
  steps: step_t;
begin
  steps := 0;
  while !Find(c, contexts[c].scc, contexts[c].expected, p) do
    assert steps < HOLD - 1 "no held frame in the hold range";
    contexts[c].expected := Next(contexts[c].expected);
    steps := steps + 1;
  end;
end;

procedure Flush(c: context_t; k: scc_t; start: seq_t; n: count_t);
var
  p: page_t;
  s: seq_t;
  left: count_t;
  steps: step_t;
begin
  left := n;
  s := start;
  steps := 0;
  while left > 0 do
    assert steps < HOLD - 1 "flush ran past the hold range";
    if Find(c, k, s, p) then
      Remove(p);
      Release(p);
      left := left - 1;
    end;
    s := Next(s);
    steps := steps + 1;
  end;
end;

procedure Hold(p: page_t);
begin
  Insert(p);
end;

procedure ClearContext(c: context_t);
begin
  contexts[c].in_sync := false;
  undefine contexts[c].scc;
  undefine contexts[c].expected;
  contexts[c].count := 0;
  contexts[c].phase := Normal;
  contexts[c].timer := false;
  undefine contexts[c].base;
  contexts[c].new_count := 0;
end;

-- Arrivals through a context

-- A new frame takes the lowest free page, which loses nothing because pages
-- are interchangeable.
function Lowest(p: page_t): boolean;
begin
  return pages[p].state = Free
       & forall q: page_t do q < p -> pages[q].state != Free end;
end;

ruleset c: context_t; s: seq_t; k: scc_t; p: page_t do
  rule "sequenced arrival"
    Lowest(p) & (c = 0 | k = 0)
  ==>
  var
    d: seq_t;
    q: page_t;
  begin
    pages[p].state := Held;
    pages[p].sequenced := true;
    pages[p].context := c;
    pages[p].seq := s;
    pages[p].scc := k;
    pages[p].failed := (s + c) % 4 = 3;

    if !contexts[c].enabled then
      Push(p, true);

    elsif !contexts[c].in_sync then
      assert contexts[c].count = 0 & contexts[c].new_count = 0 "held frames while out of sync";
      ResetTrack(c);
      Release(p);
      contexts[c].in_sync := true;
      contexts[c].scc := k;
      contexts[c].expected := Next(s);

    elsif k != contexts[c].scc then
      switch contexts[c].phase
      case Normal:
        assert contexts[c].new_count = 0 "new-count frames outside a change";
        contexts[c].phase := Change;
        contexts[c].base := (s - BELOW + SEQ) % SEQ;
        contexts[c].timer := true;
        Hold(p);
        contexts[c].new_count := 1;
      case Change:
        d := Distance(s, contexts[c].base);
        if d >= 1 & d < HOLD then
          if Find(c, k, s, q) then
            Push(p, true);
          else
            Hold(p);
            contexts[c].new_count := contexts[c].new_count + 1;
          end;
        else
          Push(p, true);
        end;
      case Straggle:
        Push(p, true);
      end;

    else
      d := Distance(s, contexts[c].expected);
      if d = 0 then
        Release(p);
        contexts[c].expected := Next(s);
        Drain(c);
        if contexts[c].phase != Change then
          contexts[c].timer := contexts[c].count > 0;
        end;
      elsif d < HOLD then
        if Find(c, k, s, q) then
          Push(p, true);
        else
          Hold(p);
          contexts[c].count := contexts[c].count + 1;
          if contexts[c].phase != Change then
            contexts[c].timer := true;
          end;
        end;
      elsif d < HALF then
        Flush(c, k, Next(contexts[c].expected), contexts[c].count);
        contexts[c].count := 0;
        Release(p);
        contexts[c].expected := Next(s);
        if contexts[c].phase != Change then
          contexts[c].timer := false;
        end;
      else
        Push(p, true);
      end;
    end;
  end;
end;

-- Frames without a number or a DSID
ruleset p: page_t; f: boolean do
  rule "bypass arrival"
    Lowest(p)
  ==>
  begin
    pages[p].state := Held;
    pages[p].sequenced := false;
    pages[p].failed := f;
    Push(p, f);
  end;
end;

-- Skew timer and change waits

ruleset c: context_t do
  rule "timer expiry"
    contexts[c].timer
  ==>
  begin
    if contexts[c].phase = Change then
      assert contexts[c].new_count > 0 "change without new-count frames";
      Flush(c, contexts[c].scc, Next(contexts[c].expected), contexts[c].count);
      contexts[c].scc := 1 - contexts[c].scc;
      contexts[c].count := contexts[c].new_count;
      contexts[c].new_count := 0;
      contexts[c].expected := Next(contexts[c].base);
      undefine contexts[c].base;
      contexts[c].phase := Straggle;
    else
      assert contexts[c].count > 0 "timer runs with nothing held";
    end;
    Seek(c);
    Drain(c);
    contexts[c].timer := contexts[c].count > 0;
  end;

  rule "straggler wait ends"
    contexts[c].phase = Straggle
  ==>
  begin
    contexts[c].phase := Normal;
  end;

  rule "context disabled"
    contexts[c].enabled & c = 0
  ==>
  begin
    if contexts[c].in_sync then
      Flush(c, contexts[c].scc, Next(contexts[c].expected), contexts[c].count);
      if contexts[c].phase = Change then
        Flush(c, 1 - contexts[c].scc, Next(contexts[c].base), contexts[c].new_count);
      end;
    end;
    ClearContext(c);
    ResetTrack(c);
    contexts[c].enabled := false;
  end;

  rule "context enabled"
    !contexts[c].enabled
  ==>
  begin
    contexts[c].enabled := true;
  end;
end;

startstate
begin
  for p: page_t do
    undefine pages[p];
    pages[p].state := Free;
  end;
  for s: slot_t do
    undefine window[s];
    window[s].valid := false;
    window[s].chained := false;
  end;
  for c: context_t do
    contexts[c].enabled := true;
    ClearContext(c);
    ResetTrack(c);
  end;
end;

-- Ownership: a held page has exactly one chain reference
function References(p: page_t): count_t;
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
    if q != p & pages[q].state = Held then
      if pages[q].link = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "ownership"
  forall p: page_t do
    (pages[p].state = Free -> References(p) = 0)
    & (pages[p].state = Held -> References(p) = 1)
  end;

invariant "held frame in its own slot"
  forall p: page_t do
    pages[p].state = Held ->
      (window[Slot(pages[p].context, pages[p].seq)].valid
       & (window[Slot(pages[p].context, pages[p].seq)].page = p
          | exists q: page_t do
              pages[q].state = Held & q != p & pages[q].link = p
              & Slot(pages[q].context, pages[q].seq) = Slot(pages[p].context, pages[p].seq)
            end))
  end;

invariant "window head fields"
  forall s: slot_t do
    window[s].valid ->
      (pages[window[s].page].state = Held
       & window[s].context = pages[window[s].page].context
       & Slot(pages[window[s].page].context, pages[window[s].page].seq) = s
       & (window[s].chained = (pages[window[s].page].link != window[s].page)))
  end;

invariant "held frames in range"
  forall p: page_t do
    pages[p].state = Held ->
      (contexts[pages[p].context].enabled
       & contexts[pages[p].context].in_sync
       & (pages[p].scc = contexts[pages[p].context].scc ->
            Distance(pages[p].seq, contexts[pages[p].context].expected) >= 1
            & Distance(pages[p].seq, contexts[pages[p].context].expected) < HOLD)
       & (pages[p].scc != contexts[pages[p].context].scc ->
            contexts[pages[p].context].phase = Change
            & Distance(pages[p].seq, contexts[pages[p].context].base) >= 1
            & Distance(pages[p].seq, contexts[pages[p].context].base) < HOLD))
  end;

function HeldCount(c: context_t; k: scc_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for p: page_t do
    if pages[p].state = Held then
      if pages[p].context = c & pages[p].scc = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "held counts"
  forall c: context_t do
    contexts[c].in_sync ->
      (contexts[c].count = HeldCount(c, contexts[c].scc)
       & contexts[c].new_count = HeldCount(c, 1 - contexts[c].scc))
  end;

invariant "timer runs while frames wait"
  forall c: context_t do
    (contexts[c].phase = Change -> contexts[c].timer)
    & (contexts[c].phase != Change -> (contexts[c].timer = (contexts[c].count > 0)))
  end;

liveness "held frames leave"
  forall p: page_t do
    pages[p].state != Held
  end;
