-- SIZES
const
  TRUNKS: 3;
  EXCHANGES: 2;
  FRAMES: 3;                            -- frames of each exchange
  TOTAL: 6;                             -- EXCHANGES * FRAMES
  MODULUS: 16;                          -- SEQ_CNT wraps here
  HALF: 8;                              -- stands in for 32768
  MISS_GAP: 3;                          -- stands in for 255
  DEPTH: 2;                             -- window entries
  PAGES: 2;                             -- nine-page reservations
  CUT_DEPTH: 2;                         -- frames queued on a cut-through stream
  QUEUE: 2;
  WAYS: 1;                              -- both exchanges share one set, see Makefile
  MAX_DROPS: 1;
  RELEASE: 4;

type
  Trunk: 0..TRUNKS-1;
  Stream: 0..RELEASE;
  Exchange: 0..EXCHANGES-1;
  FrameId: 0..TOTAL-1;
  Count: 0..MODULUS-1;
  Entry: 0..DEPTH-1;
  Way: 0..WAYS-1;
  Kind: enum { ORDERED, LATE, NOWAY };
  Status: enum { PENDING, ON_TRUNK, DROPPED, HELD, QUEUED, STARTED, DONE };

  TrunkQueue: record
    len: 0..TOTAL;
    item: array [0..TOTAL-1] of FrameId;
  end;

  OutputItem: record
    frame: FrameId;
    slotted: boolean;
    way: Way;
  end;

  OutputQueue: record
    len: 0..QUEUE;
    started: boolean;
    item: array [0..QUEUE-1] of OutputItem;
  end;

  Context: record
    valid: boolean;
    owner: Exchange;
    expected: Count;
    fresh: boolean;                     -- E set by a miss, gap not yet passed
    held: 0..DEPTH;
    flight: 0..TOTAL;
    last_valid: boolean;                -- last in-order frame still at the output
    last_stream: Stream;
    last_frame: FrameId;
  end;

  WindowEntry: record
    valid: boolean;
    frame: FrameId;
    way: Way;
    count: Count;
  end;

var
  trunk: array [Trunk] of TrunkQueue;
  next_send: array [Exchange] of 0..FRAMES;
  drops: 0..MAX_DROPS;
  status: array [FrameId] of Status;
  kind: array [FrameId] of Kind;
  skipped: array [FrameId] of boolean;
  context: array [Way] of Context;
  window: array [Entry] of WindowEntry;
  pages_free: 0..PAGES;
  output: array [Stream] of OutputQueue;
  out_last: array [Exchange] of -1..FRAMES-1;
  forgotten: array [Exchange] of boolean;  -- context rebuilt after frames left

-- FRAME FIELDS
function exchange_of(f: FrameId): Exchange;
begin
  return f / FRAMES;
end;

function index_of(f: FrameId): 0..FRAMES-1;
begin
  return f % FRAMES;
end;

function base_of(x: Exchange): Count;
begin
  if x = 0 then return 0; else return MODULUS - 2; end;
end;

function count_of(f: FrameId): Count;
begin
  return (base_of(exchange_of(f)) + index_of(f)) % MODULUS;
end;

-- Exchange 0 opens with First_Sequence and SEQ_CNT 0, exchange 1 with SOFi3
-- at count 14, so its counts wrap.
function opens(f: FrameId): boolean;
begin
  return index_of(f) = 0;
end;

function distance(c: Count; e: Count): Count;
begin
  return (c + MODULUS - e) % MODULUS;
end;

-- RESOURCES
function free_entry(): boolean;
begin
  return exists e: Entry do !window[e].valid end;
end;

function can_hold(): boolean;
begin
  return free_entry() & pages_free > 0;
end;

function way_busy(w: Way): boolean;
begin
  return context[w].valid & (context[w].held > 0 | context[w].flight > 0);
end;

function cut_flight(w: Way): boolean;
begin
  return context[w].last_valid & context[w].last_stream != RELEASE;
end;

-- OUTPUT QUEUES
procedure push(s: Stream; f: FrameId; slotted: boolean; w: Way);
begin
  assert output[s].len < QUEUE "output queue overflow";
  output[s].item[output[s].len].frame := f;
  output[s].item[output[s].len].slotted := slotted;
  if slotted then
    output[s].item[output[s].len].way := w;
    context[w].flight := context[w].flight + 1;
  end;
  output[s].len := output[s].len + 1;
  status[f] := QUEUED;
end;

procedure pop_output(s: Stream);
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < output[s].len then
      output[s].item[i] := output[s].item[i + 1];
    end;
  end;
  output[s].len := output[s].len - 1;
  undefine output[s].item[output[s].len];
  output[s].started := false;
end;

procedure pop_trunk(t: Trunk);
begin
  for i := 0 to TOTAL - 2 do
    if i + 1 < trunk[t].len then
      trunk[t].item[i] := trunk[t].item[i + 1];
    end;
  end;
  trunk[t].len := trunk[t].len - 1;
  undefine trunk[t].item[trunk[t].len];
end;

procedure set_last(w: Way; s: Stream; f: FrameId);
begin
  context[w].last_valid := true;
  context[w].last_stream := s;
  context[w].last_frame := f;
end;

procedure advance(w: Way);
begin
  context[w].expected := (context[w].expected + 1) % MODULUS;
  context[w].fresh := false;
end;

-- RELEASE CHAIN
-- A release waits while the exchange's last in-order frame is still on a
-- cut-through stream. Without this a timeout can put a frame on stream 4
-- beside its predecessor.
procedure broadcast(w: Way);
var
  found: boolean;
  hit: Entry;
begin
  for round := 1 to DEPTH do
    found := false;
    if !cut_flight(w) then
      for e: Entry do
        if window[e].valid & window[e].way = w & window[e].count = context[w].expected then
          found := true;
          hit := e;
        end;
      end;
    end;
    if found then
      assert pages_free < PAGES "released frame owns no page";
      push(RELEASE, window[hit].frame, true, w);
      set_last(w, RELEASE, window[hit].frame);
      advance(w);
      context[w].held := context[w].held - 1;
      window[hit].valid := false;
      undefine window[hit].frame;
      undefine window[hit].way;
      undefine window[hit].count;
    end;
  end;
end;

-- DECISIONS
procedure hold(t: Trunk; f: FrameId; w: Way);
var
  slot: Entry;
begin
  for e: Entry do
    if !window[e].valid then slot := e; end;
  end;
  window[slot].valid := true;
  window[slot].frame := f;
  window[slot].way := w;
  window[slot].count := count_of(f);
  context[w].held := context[w].held + 1;
  pages_free := pages_free - 1;
  status[f] := HELD;
  kind[f] := ORDERED;
  pop_trunk(t);
end;

procedure pass(t: Trunk; f: FrameId; k: Kind; slotted: boolean; w: Way);
begin
  kind[f] := k;
  push(t, f, slotted, w);
  pop_trunk(t);
end;

-- A frame that finds no entry or page stays at the head of its trunk and is
-- looked up again, so the procedures below leave the state unchanged then.
procedure in_order(t: Trunk; f: FrameId; w: Way);
begin
  if cut_flight(w) & context[w].last_stream != t then
    if can_hold() then
      hold(t, f, w);
    end;
  elsif context[w].last_valid & context[w].last_stream = RELEASE then
    if can_hold() then
      pages_free := pages_free - 1;
      kind[f] := ORDERED;
      push(RELEASE, f, true, w);
      set_last(w, RELEASE, f);
      advance(w);
      pop_trunk(t);
      broadcast(w);
    end;
  else
    pass(t, f, ORDERED, true, w);
    set_last(w, t, f);
    advance(w);
  end;
end;

procedure allocate(w: Way; x: Exchange; e: Count; fresh: boolean);
begin
  assert forall e: Entry do !window[e].valid | window[e].way != w end "way replaced with a frame held";
  assert forall s: Stream do forall i: 0..QUEUE-1 do
    i >= output[s].len | !output[s].item[i].slotted | output[s].item[i].way != w
  end end "way replaced with a frame in flight";
  if exists g: FrameId do
    exchange_of(g) = x & status[g] != PENDING & status[g] != ON_TRUNK & status[g] != DROPPED
  end then
    forgotten[x] := true;
  end;
  context[w].valid := true;
  context[w].owner := x;
  context[w].expected := e;
  context[w].fresh := fresh;
  context[w].held := 0;
  context[w].flight := 0;
  context[w].last_valid := false;
  undefine context[w].last_stream;
  undefine context[w].last_frame;
end;

procedure lookup(t: Trunk);
var
  f: FrameId;
  x: Exchange;
  c: Count;
  w: Way;
  hit: boolean;
  idle: boolean;
  d: Count;
begin
  f := trunk[t].item[0];
  x := exchange_of(f);
  c := count_of(f);
  hit := false;
  for v: Way do
    if context[v].valid & context[v].owner = x then
      hit := true;
      w := v;
    end;
  end;

  -- miss
  if !hit then
    idle := false;
    for v: Way do
      if !way_busy(v) then
        idle := true;
        w := v;
      end;
    end;
    if !idle then
      pass(t, f, NOWAY, false, 0);
    elsif opens(f) then
      allocate(w, x, c, false);
      in_order(t, f, w);
    elsif can_hold() then
      allocate(w, x, (c + MODULUS - MISS_GAP) % MODULUS, true);
      hold(t, f, w);
    end;
    return;
  end;

  -- hit
  d := distance(c, context[w].expected);
  if opens(f) & d >= HALF then
    context[w].expected := c;
    context[w].fresh := false;
    forgotten[x] := true;
    d := 0;
  end;
  if d = 0 then
    in_order(t, f, w);
  elsif d < HALF then
    if can_hold() then
      hold(t, f, w);
    end;
  else
    assert skipped[f] "frame passed as late before its count was skipped";
    pass(t, f, LATE, true, w);
  end;
end;

-- TIMEOUT
procedure timeout(e: Entry);
var
  w: Way;
  step: Count;
  gap: Count;
  f: FrameId;
  x: Exchange;
begin
  w := window[e].way;
  x := context[w].owner;
  step := MODULUS - 1;
  for h: Entry do
    if window[h].valid & window[h].way = w then
      gap := distance(window[h].count, context[w].expected);
      if gap < step then step := gap; end;
    end;
  end;
  for k := 0 to MODULUS - 1 do
    if k < step then
      for g: FrameId do
        if exchange_of(g) = x & count_of(g) = (context[w].expected + k) % MODULUS then
          skipped[g] := true;
          assert context[w].fresh | forgotten[x] | status[g] = PENDING | status[g] = ON_TRUNK | status[g] = DROPPED
            | kind[g] = NOWAY "count of a delivered frame counted as lost";
        end;
      end;
    end;
  end;
  context[w].expected := (context[w].expected + step) % MODULUS;
  if step > 0 then context[w].fresh := false; end;
  broadcast(w);
end;

-- OBSERVER
function open_ordered(x: Exchange): boolean;
begin
  return exists s: Stream do
    output[s].len > 0 & output[s].started
    & exchange_of(output[s].item[0].frame) = x
    & kind[output[s].item[0].frame] = ORDERED
    & !skipped[output[s].item[0].frame]
  end;
end;

-- way -1 counts every entry
function held_count(w: -1..WAYS-1): 0..DEPTH;
var
  n: 0..DEPTH;
begin
  n := 0;
  for e: Entry do
    if window[e].valid & (w = -1 | window[e].way = w) then n := n + 1; end;
  end;
  return n;
end;

function flight_count(w: Way): 0..TOTAL;
var
  n: 0..TOTAL;
begin
  n := 0;
  for s: Stream do
    for i := 0 to QUEUE - 1 do
      if i < output[s].len then
        if output[s].item[i].slotted then
          if output[s].item[i].way = w then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return (forall x: Exchange do next_send[x] = FRAMES end)
    & (forall t: Trunk do trunk[t].len = 0 end)
    & (forall e: Entry do !window[e].valid end)
    & (forall s: Stream do output[s].len = 0 end);
end;

-- RULES
startstate
begin
  for t: Trunk do
    trunk[t].len := 0;
  end;
  for x: Exchange do
    next_send[x] := 0;
    out_last[x] := -1;
    forgotten[x] := false;
  end;
  drops := 0;
  for f: FrameId do
    status[f] := PENDING;
    skipped[f] := false;
  end;
  for w: Way do
    context[w].valid := false;
    context[w].held := 0;
    context[w].flight := 0;
    context[w].fresh := false;
    context[w].last_valid := false;
  end;
  for e: Entry do
    window[e].valid := false;
  end;
  pages_free := PAGES;
  for s: Stream do
    output[s].len := 0;
    output[s].started := false;
  end;
end;

-- fabric
ruleset x: Exchange; t: Trunk do
  rule "send"
    next_send[x] < FRAMES
  ==>
  var
    f: FrameId;
  begin
    f := x * FRAMES + next_send[x];
    trunk[t].item[trunk[t].len] := f;
    trunk[t].len := trunk[t].len + 1;
    status[f] := ON_TRUNK;
    next_send[x] := next_send[x] + 1;
  end;
end;

ruleset x: Exchange do
  rule "lose in fabric"
    next_send[x] < FRAMES & drops < MAX_DROPS
  ==>
  begin
    status[x * FRAMES + next_send[x]] := DROPPED;
    next_send[x] := next_send[x] + 1;
    drops := drops + 1;
  end;
end;

-- lookup and decision
ruleset t: Trunk do
  rule "lookup"
    trunk[t].len > 0 & output[t].len < CUT_DEPTH
  ==>
  begin
    lookup(t);
  end;
end;

-- timeout at any age
ruleset e: Entry do
  rule "timeout"
    window[e].valid
  ==>
  begin
    timeout(e);
  end;
end;

-- port output
ruleset s: Stream do
  rule "start frame"
    output[s].len > 0 & !output[s].started
  ==>
  var
    f: FrameId;
    x: Exchange;
  begin
    f := output[s].item[0].frame;
    x := exchange_of(f);
    if kind[f] = ORDERED & !skipped[f] then
      assert index_of(f) > out_last[x] "frames of an exchange leave out of order";
      assert !open_ordered(x) "frame starts before its predecessor has ended";
      out_last[x] := index_of(f);
    end;
    output[s].started := true;
    status[f] := STARTED;
  end;

  rule "end frame"
    output[s].len > 0 & output[s].started
  ==>
  var
    f: FrameId;
    w: Way;
    slotted: boolean;
  begin
    f := output[s].item[0].frame;
    slotted := output[s].item[0].slotted;
    if slotted then
      w := output[s].item[0].way;
      assert context[w].valid & context[w].owner = exchange_of(f) "way replaced under a frame in flight";
    end;
    pop_output(s);
    status[f] := DONE;
    if s = RELEASE then
      pages_free := pages_free + 1;
    end;
    if slotted then
      context[w].flight := context[w].flight - 1;
      if context[w].last_valid & context[w].last_frame = f then
        context[w].last_valid := false;
        undefine context[w].last_stream;
        undefine context[w].last_frame;
      end;
      if s != RELEASE then
        broadcast(w);
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "held and flight counts match the frames"
  forall w: Way do
    context[w].held = held_count(w) & context[w].flight = flight_count(w)
  end;

invariant "held frames belong to the way's exchange"
  forall e: Entry do
    !window[e].valid
    | (context[window[e].way].valid & context[window[e].way].owner = exchange_of(window[e].frame))
  end;

invariant "pages match held and stream 4 frames"
  pages_free + output[RELEASE].len + held_count(-1) = PAGES;

invariant "no held frame waits at E without a broadcast"
  forall e: Entry do
    !window[e].valid | window[e].count != context[window[e].way].expected | cut_flight(window[e].way)
  end;

invariant "no frame lost at rest"
  quiescent() -> forall f: FrameId do status[f] = DONE | status[f] = DROPPED end;

liveness "traffic drains"
  quiescent();
