-- SIZES
const
  TRUNKS: 2;
  EXCHANGES: 1;                         -- see Makefile
  FRAMES: 4;                            -- frames of each exchange
  TOTAL: 4;                             -- EXCHANGES * FRAMES
  WORDS: 2;                             -- minimum frame
  MODULUS: 8;
  HALF: 4;
  DEPTH: 2;                             -- window entries
  WRITE_BACK: 4;                        -- write-back queue entries
  RELEASE: 4;

type
  Trunk: 0..TRUNKS-1;
  Stream: 0..RELEASE;
  Exchange: 0..EXCHANGES-1;
  FrameId: 0..TOTAL-1;
  Count: 0..MODULUS-1;
  Entry: 0..DEPTH-1;
  Words: 0..WORDS;
  Phase: enum { IDLE, REQUEST, LOOKUP, WAIT, FEED, HOLD };
  Status: enum { PENDING, ON_TRUNK, DECIDED, STARTED, DONE };

  Gather: record
    phase: Phase;
    frame: FrameId;
    arrived: Words;                     -- held words written
  end;

  CutStream: record
    valid: boolean;
    frame: FrameId;
    arrived: Words;
    sent: Words;
  end;

  Stage: record
    valid: boolean;
    trunk: Trunk;
    expected: Count;                    -- E as read from the way
  end;

  WindowEntry: record
    valid: boolean;
    frame: FrameId;
    exchange: Exchange;
    count: Count;
    matched: boolean;                   -- selected, waiting on the release queue
  end;

  ReleaseQueue: record
    len: 0..DEPTH;
    item: array [0..DEPTH-1] of Entry;
    read: Words;                        -- words of the head read so far
  end;

var
  trunk: array [Trunk] of record
    len: 0..TOTAL;
    item: array [0..TOTAL-1] of FrameId;
  end;
  next_send: array [Exchange] of 0..FRAMES;
  gather: array [Trunk] of Gather;
  cut: array [Trunk] of CutStream;

  -- context table and lookup pipeline
  table_e: array [Exchange] of Count;    -- one way for each exchange
  write_back: record
    len: 0..WRITE_BACK;
    item: array [0..WRITE_BACK-1] of record
      slot: Exchange;
      value: Count;
    end;
  end;
  l1: Stage;
  l2: Stage;

  -- flight tracker
  track_e: array [Exchange] of Count;   -- E after the last decision
  last_valid: array [Exchange] of boolean;
  last_stream: array [Exchange] of Stream;
  last_frame: array [Exchange] of FrameId;

  -- window and release loop
  window: array [Entry] of WindowEntry;
  written: array [FrameId] of Words;
  broadcast_pending: array [Exchange] of boolean;
  match_valid: boolean;
  match_entry: Entry;
  release: ReleaseQueue;

  -- observer
  status: array [FrameId] of Status;
  late: array [FrameId] of boolean;
  skipped: array [FrameId] of boolean;
  out_last: array [Exchange] of -1..FRAMES-1;

-- HELPERS
function exchange_of(f: FrameId): Exchange;
begin
  return f / FRAMES;
end;

function count_of(f: FrameId): Count;
begin
  return f % FRAMES;
end;

function distance(c: Count; e: Count): Count;
begin
  return (c + MODULUS - e) % MODULUS;
end;

function free_entry(): boolean;
begin
  return exists e: Entry do !window[e].valid end;
end;

function cut_flight(x: Exchange): boolean;
begin
  return last_valid[x] & last_stream[x] != RELEASE;
end;

function ordered(f: FrameId): boolean;
begin
  return !skipped[f] & !late[f];
end;

function quiescent(): boolean;
begin
  return (forall x: Exchange do next_send[x] = FRAMES end)
    & (forall t: Trunk do trunk[t].len = 0 & gather[t].phase = IDLE & !cut[t].valid end)
    & (forall e: Entry do !window[e].valid end)
    & !l1.valid & !l2.valid;
end;

procedure push_write(x: Exchange; e: Count);
begin
  assert write_back.len < WRITE_BACK "write-back queue overflow";
  write_back.item[write_back.len].slot := x;
  write_back.item[write_back.len].value := e;
  write_back.len := write_back.len + 1;
end;

procedure set_last(s: Stream; f: FrameId);
begin
  last_valid[exchange_of(f)] := true;
  last_stream[exchange_of(f)] := s;
  last_frame[exchange_of(f)] := f;
end;

procedure clear_last(x: Exchange);
begin
  last_valid[x] := false;
  undefine last_stream[x];
  undefine last_frame[x];
end;

procedure advance(x: Exchange; step: Count);
begin
  track_e[x] := (track_e[x] + step) % MODULUS;
  push_write(x, track_e[x]);
end;

procedure log_entry(f: FrameId; c: Count; matched: boolean);
var
  slot: Entry;
begin
  for e: Entry do
    if !window[e].valid then slot := e; end;
  end;
  window[slot].valid := true;
  window[slot].frame := f;
  window[slot].exchange := exchange_of(f);
  window[slot].count := c;
  window[slot].matched := matched;
  if matched then
    release.item[release.len] := slot;
    release.len := release.len + 1;
  end;
end;

-- Word w of a frame leaves the port. The sof word is where order is checked.
procedure leave(s: Stream; f: FrameId; first: boolean; last: boolean);
begin
  if first then
    assert status[f] = DECIDED "frame started twice";
    if s = RELEASE | ordered(f) then
      if !skipped[f] then
        assert count_of(f) > out_last[exchange_of(f)] "frames of an exchange leave out of order";
        assert !(exists t: Trunk do
          t != s & cut[t].valid & cut[t].sent > 0 & ordered(cut[t].frame)
          & exchange_of(cut[t].frame) = exchange_of(f)
        end) "frame starts before its predecessor has ended";
        assert s = RELEASE | release.len = 0 | release.read = 0
          | window[release.item[0]].exchange != exchange_of(f)
          | skipped[window[release.item[0]].frame]
          "frame starts beside a stream 4 frame";
        out_last[exchange_of(f)] := count_of(f);
      end;
    end;
    status[f] := STARTED;
  end;
  if last then
    status[f] := DONE;
    if last_valid[exchange_of(f)] & last_frame[exchange_of(f)] = f then
      clear_last(exchange_of(f));
      if s != RELEASE then
        broadcast_pending[exchange_of(f)] := true;
      end;
    end;
  end;
end;

-- RULES
startstate
begin
  for t: Trunk do
    trunk[t].len := 0;
    gather[t].phase := IDLE;
    cut[t].valid := false;
  end;
  for x: Exchange do
    next_send[x] := 0;
    table_e[x] := 0;
    track_e[x] := 0;
    last_valid[x] := false;
    broadcast_pending[x] := false;
    out_last[x] := -1;
  end;
  write_back.len := 0;
  l1.valid := false;
  l2.valid := false;
  for e: Entry do
    window[e].valid := false;
  end;
  for f: FrameId do
    written[f] := 0;
    status[f] := PENDING;
    late[f] := false;
    skipped[f] := false;
  end;
  match_valid := false;
  release.len := 0;
  release.read := 0;
end;

-- fabric, each exchange in count order over either trunk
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

-- One core cycle. The environment picks which trunks deliver a word, whether
-- the merge takes a lookup, which stream gets the port word and which
-- exchange, if any, has a timeout due.
ruleset arrive0: boolean; arrive1: boolean; grant: boolean; port: 0..3; expire: 0..EXCHANGES do
  rule "cycle"
    !quiescent()
  ==>
  var
    out: Stream;
    f: FrameId;
    x: Exchange;
    c: Count;
    d: Count;
    e_used: Count;
    step: Count;
    reading: boolean;
    requester: Trunk;
    found: boolean;
    hit: Entry;
    l2_now: Stage;
    l1_now: Stage;
    e_start: array [Exchange] of Count;
    bc_now: array [Exchange] of boolean;
    bc_slot: Exchange;
    bc_any: boolean;
    sel_now: boolean;
    sel_entry: Entry;
    sel_slot: Exchange;
    flight_now: array [Exchange] of boolean;
    last_now: array [Exchange] of boolean;
    last_stream_now: array [Exchange] of Stream;
    queue_start: 0..WRITE_BACK;
    moved: array [Exchange] of boolean;
  begin
    -- start-of-cycle registers
    l1_now := l1;
    l2_now := l2;
    for y: Exchange do
      e_start[y] := track_e[y];
      bc_now[y] := broadcast_pending[y];
      broadcast_pending[y] := false;
      flight_now[y] := cut_flight(y);
      last_now[y] := last_valid[y];
      if last_valid[y] then last_stream_now[y] := last_stream[y]; end;
      moved[y] := false;
    end;
    sel_now := match_valid;
    if sel_now then
      sel_entry := match_entry;
      sel_slot := window[sel_entry].exchange;
    end;
    match_valid := false;
    undefine match_entry;
    queue_start := write_back.len;

    -- PORT OUTPUT
    if port = 0 | port = 1 then
      out := port;
      if cut[out].valid & cut[out].sent < cut[out].arrived then
        f := cut[out].frame;
        leave(out, f, cut[out].sent = 0, cut[out].sent + 1 = WORDS);
        cut[out].sent := cut[out].sent + 1;
        if cut[out].sent = WORDS then
          cut[out].valid := false;
          undefine cut[out].frame;
          undefine cut[out].arrived;
          undefine cut[out].sent;
        end;
      end;
    elsif port = 2 & release.len > 0 then
      -- the reader starts a frame only once its eof word is written
      f := window[release.item[0]].frame;
      if written[f] = WORDS | release.read > 0 then
        assert release.read < written[f] "read overtakes the write of a held frame";
        leave(RELEASE, f, release.read = 0, release.read + 1 = WORDS);
        release.read := release.read + 1;
        if release.read = WORDS then
          window[release.item[0]].valid := false;
          undefine window[release.item[0]].frame;
          undefine window[release.item[0]].exchange;
          undefine window[release.item[0]].count;
          undefine window[release.item[0]].matched;
          for i := 0 to DEPTH - 2 do
            if i + 1 < release.len then release.item[i] := release.item[i + 1]; end;
          end;
          release.len := release.len - 1;
          undefine release.item[release.len];
          release.read := 0;
        end;
      end;
    end;

    -- RELEASE SELECT
    -- An L2 decision in the compare cycle may have put the predecessor on a
    -- cut-through stream, so the select checks the tracker again and drops the
    -- match. The end of that frame broadcasts again.
    if sel_now then
      if flight_now[sel_slot] then
        sel_now := false;
      end;
    end;
    if sel_now then
      assert window[sel_entry].valid & !window[sel_entry].matched "window entry released twice";
      window[sel_entry].matched := true;
      release.item[release.len] := sel_entry;
      release.len := release.len + 1;
      status[window[sel_entry].frame] := DECIDED;
      set_last(RELEASE, window[sel_entry].frame);
      advance(sel_slot, 1);
      moved[sel_slot] := true;
      broadcast_pending[sel_slot] := true;
    end;

    -- L2 COMPARE AND DECIDE
    if l2_now.valid then
      f := gather[l2_now.trunk].frame;
      x := exchange_of(f);
      c := count_of(f);
      e_used := l2_now.expected;
      for i := 0 to WRITE_BACK - 1 do
        if i < queue_start then
          if write_back.item[i].slot = x then e_used := write_back.item[i].value; end;
        end;
      end;
      assert e_used = e_start[x] "lookup decided on a stale E";
      d := distance(c, e_used);
      moved[x] := true;
      if d = 0 & !(flight_now[x] & last_stream_now[x] != l2_now.trunk) then
        if last_now[x] & last_stream_now[x] = RELEASE then
          -- queued behind its predecessor on stream 4
          if free_entry() then
            log_entry(f, c, true);
            gather[l2_now.trunk].phase := HOLD;
            status[f] := DECIDED;
            set_last(RELEASE, f);
            advance(x, 1);
            broadcast_pending[x] := true;
          else
            gather[l2_now.trunk].phase := REQUEST;
          end;
        else
          gather[l2_now.trunk].phase := WAIT;
          status[f] := DECIDED;
          set_last(l2_now.trunk, f);
          advance(x, 1);
        end;
      elsif d < HALF then
        if free_entry() then
          log_entry(f, c, false);
          gather[l2_now.trunk].phase := HOLD;
        else
          gather[l2_now.trunk].phase := REQUEST;
        end;
      else
        assert skipped[f] "frame passed as late before its count was skipped";
        gather[l2_now.trunk].phase := WAIT;
        late[f] := true;
        status[f] := DECIDED;
      end;
    end;

    -- BROADCAST AND COMPARE
    -- One exchange a cycle, the lowest that asks. The compare sees the entry
    -- logged by L2 in this cycle, so a frame held just as its predecessor
    -- ends is not missed.
    bc_any := false;
    for y: Exchange do
      if bc_now[y] & !bc_any then
        bc_any := true;
        bc_slot := y;
      end;
    end;
    for y: Exchange do
      if bc_now[y] & (!bc_any | y != bc_slot) then
        broadcast_pending[y] := true;
      end;
    end;
    if bc_any then
      if flight_now[bc_slot] | (sel_now & sel_slot = bc_slot) then
        broadcast_pending[bc_slot] := true;
      else
        found := false;
        for e: Entry do
          if window[e].valid & !window[e].matched & window[e].exchange = bc_slot
             & window[e].count = track_e[bc_slot] then
            found := true;
            hit := e;
          end;
        end;
        if found & !(sel_now & window[hit].exchange = sel_slot) then
          match_valid := true;
          match_entry := hit;
        elsif found then
          broadcast_pending[bc_slot] := true;
        end;
      end;
    end;

    -- L0 READ AND L1
    l2 := l1_now;
    reading := false;
    l1.valid := false;
    undefine l1.trunk;
    undefine l1.expected;
    if grant then
      found := false;
      for t: Trunk do
        if gather[t].phase = REQUEST & !found then
          found := true;
          requester := t;
        end;
      end;
      if found & write_back.len < WRITE_BACK then
        reading := true;
        gather[requester].phase := LOOKUP;
        l1.valid := true;
        l1.trunk := requester;
        l1.expected := table_e[exchange_of(gather[requester].frame)];
      end;
    end;
    if !l2.valid then
      undefine l2.trunk;
      undefine l2.expected;
    end;

    -- WRITE-BACK DRAIN
    -- Writes take cycles without a read. A lookup already past L0 keeps the
    -- drained value, since the entry leaves the queue it compares against.
    if !reading & queue_start > 0 then
      x := write_back.item[0].slot;
      table_e[x] := write_back.item[0].value;
      for i := 0 to WRITE_BACK - 2 do
        if i + 1 < write_back.len then write_back.item[i] := write_back.item[i + 1]; end;
      end;
      write_back.len := write_back.len - 1;
      undefine write_back.item[write_back.len];
      if l1.valid then
        if exchange_of(gather[l1.trunk].frame) = x then l1.expected := table_e[x]; end;
      end;
      if l2.valid then
        if exchange_of(gather[l2.trunk].frame) = x then l2.expected := table_e[x]; end;
      end;
    end;

    -- TRUNK WORDS
    for t: Trunk do
      if gather[t].phase = WAIT & !cut[t].valid then
        gather[t].phase := FEED;
        cut[t].valid := true;
        cut[t].frame := gather[t].frame;
        cut[t].arrived := 0;
        cut[t].sent := 0;
      end;
      if (t = 0 & arrive0) | (t = 1 & arrive1) then
        if gather[t].phase = FEED then
          cut[t].arrived := cut[t].arrived + 1;
          if cut[t].arrived = WORDS then
            gather[t].phase := IDLE;
          end;
        elsif gather[t].phase = HOLD then
          gather[t].arrived := gather[t].arrived + 1;
          written[gather[t].frame] := gather[t].arrived;
          if gather[t].arrived = WORDS then
            gather[t].phase := IDLE;
          end;
        end;
      end;
      if gather[t].phase = IDLE & !isundefined(gather[t].frame) then
        undefine gather[t].frame;
        undefine gather[t].arrived;
      end;
      if gather[t].phase = IDLE & trunk[t].len > 0 then
        gather[t].phase := REQUEST;
        gather[t].frame := trunk[t].item[0];
        gather[t].arrived := 0;
        for i := 0 to TOTAL - 2 do
          if i + 1 < trunk[t].len then trunk[t].item[i] := trunk[t].item[i + 1]; end;
        end;
        trunk[t].len := trunk[t].len - 1;
        undefine trunk[t].item[trunk[t].len];
      end;
    end;

    -- TIMEOUT
    -- The scan's jump waits for a cycle in which its exchange has no decision,
    -- select or match, so its write cannot cross theirs.
    if expire < EXCHANGES then
      x := expire;
      if !moved[x] & !(match_valid & window[match_entry].exchange = x) then
        step := MODULUS - 1;
        found := false;
        for e: Entry do
          if window[e].valid & !window[e].matched & window[e].exchange = x then
            found := true;
            if distance(window[e].count, track_e[x]) < step then
              step := distance(window[e].count, track_e[x]);
            end;
          end;
        end;
        if found then
          for k := 0 to MODULUS - 1 do
            if k < step then
              for g: FrameId do
                if exchange_of(g) = x & count_of(g) = (track_e[x] + k) % MODULUS then
                  skipped[g] := true;
                end;
              end;
            end;
          end;
          if step > 0 then
            advance(x, step);
          end;
          broadcast_pending[x] := true;
        end;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "tracker E matches the table behind its writes"
  forall x: Exchange do
    track_e[x] = table_e[x]
    | exists i: 0..WRITE_BACK-1 do
        i < write_back.len & write_back.item[i].slot = x
        & write_back.item[i].value = track_e[x]
        & !(exists j: 0..WRITE_BACK-1 do j > i & j < write_back.len & write_back.item[j].slot = x end)
      end
  end;

invariant "matched entries are on the release queue"
  forall e: Entry do
    (window[e].valid & window[e].matched)
      = (exists i: 0..DEPTH-1 do i < release.len & release.item[i] = e end)
  end;

invariant "no held frame waits at E without a broadcast"
  forall e: Entry do
    !window[e].valid | window[e].matched | window[e].count != track_e[window[e].exchange]
    | cut_flight(window[e].exchange) | broadcast_pending[window[e].exchange] | match_valid
  end;

invariant "no frame lost at rest"
  quiescent() -> forall f: FrameId do status[f] = DONE end;

liveness "traffic drains"
  quiescent();
