-- Baltoro-PHS pipeline model: context update, pending store and release engine, one rule per clock edge

const
  WAYS: 2;              -- one set, every message hashes to it
  MSGS: 2;
  MAXPAY: 2;
  ENTRIES: 5;           -- pending entries 1 to 5, entry 0 means none
  RUNNING: 5;
  RESETS: 1;

  -- rules under test, each can be turned off to see its counterexample
  STALL_ON_WRITE: true;     -- the engine holds a read of the entry written at that edge
  NOTICE_HOLDS_FINISH: true;-- an append notice at the finishing edge keeps the release open
  SOFTWARE_WAITS: true;     -- enable is set only when no handler from before rst_n runs
  FORWARD_EDGE_6: true;     -- compare forwards the update that is written at the read edge

  -- hand-over: false, the notice acts at edge 4 and holds the finish; true, the notice is
  -- registered and acts at edge 5, and a walk at its tail waits in a closing state whose
  -- end the update stage sees in the same cycle
  CLOSING_SLOT: false;
  CLOSING_SEES_NOTICE: true;  -- a closing walk does not end with a notice for it registered
  UPDATE_SEES_END: true;      -- the update stage sees a closing walk end in the same cycle

type
  msg_t: 0..MSGS-1;
  way_t: 0..WAYS-1;
  pay_t: 1..MAXPAY;
  count_t: 0..MAXPAY;
  entry_t: 0..ENTRIES;
  slot_t: scalarset(RUNNING);
  step_t: 0..MAXPAY+2;
  epoch_t: 0..RESETS;

  kind_t: enum { HEADER, PAYLOAD, COMPLETION, HEADER_DONE, HANDLER_DONE, FETCH };
  release_t: enum { PAYLOADS, LAST };

  word_t: record
    valid: boolean;
    id: msg_t;
    header_done: boolean;
    count: count_t;
    completion_held: boolean;
    completion_dispatched: boolean;
    head: entry_t;
    tail: entry_t;
    releasing: boolean;
  end;
  words_t: array [way_t] of word_t;

  -- a pending word, kind and payload index stand for length and buffer pointer
  held_t: record
    msg: msg_t;
    kind: kind_t;
    index: pay_t;
    next: entry_t;
  end;

  event_t: record
    valid: boolean;
    kind: kind_t;
    msg: msg_t;
    index: pay_t;
    way: way_t;           -- handle of a done event or fetch
    done_kind: kind_t;    -- model only: what the ending handler ran
    dropped: boolean;     -- accepted while disabled
  end;

  stage_t: record
    event: event_t;
    words: words_t;
  end;

  writeback_t: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

  update_t: record
    context: writeback_t;
    pending_valid: boolean;
    pending_entry: entry_t;
    pending_word: held_t;
    notice_valid: boolean;
    notice_way: way_t;
    notice_tail: entry_t;
  end;

  request_t: record
    valid: boolean;
    kind: release_t;
    way: way_t;
    head: entry_t;
    tail: entry_t;
  end;

  engine_t: record
    active: boolean;
    kind: release_t;
    way: way_t;
    cursor: entry_t;
    tail: entry_t;
    read_valid: boolean;
    read_entry: entry_t;
    read_word: held_t;
    replay_valid: boolean;
    replay_word: held_t;
    closing: boolean;
  end;

  handler_t: record
    msg: msg_t;
    kind: kind_t;
    index: pay_t;
    way: way_t;
    epoch: epoch_t;
  end;

  progress_t: record
    sent: step_t;
    accepted: array [pay_t] of boolean;
    dispatched: array [pay_t] of boolean;
    ended: array [pay_t] of boolean;
    last_payload: count_t;
    header_dispatched: boolean;
    header_ended: boolean;
    completion_dispatched: boolean;
    allocated: boolean;
    lost: boolean;
  end;

var
  enable: boolean;
  epoch: epoch_t;

  -- context macros and pipeline
  context: words_t;
  stage_a: stage_t;
  stage_b: stage_t;
  stage_c: stage_t;
  stage_4: update_t;
  stage_5: writeback_t;
  stage_6: writeback_t;

  -- pending store
  pending: array [entry_t] of held_t;
  free: array [entry_t] of boolean;

  -- release
  fifo: request_t;
  parked: array [way_t] of boolean;
  payload_release: array [way_t] of boolean;
  engine: engine_t;

  -- model only
  golden: words_t;
  running: array [slot_t] of handler_t;
  progress: array [msg_t] of progress_t;

-- message shapes: 0 has two payloads, 1 has one
function payloads(m: msg_t): count_t;
begin
  if m = 0 then return 2; endif;
  return 1;
end;

function running_of(m: msg_t): boolean;
begin
  for s: slot_t do
    if !isundefined(running[s].msg) & running[s].msg = m then return true; endif;
  endfor;
  return false;
end;

function old_running(): boolean;
begin
  for s: slot_t do
    if !isundefined(running[s].msg) & running[s].epoch != epoch then return true; endif;
  endfor;
  return false;
end;

function free_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if e != 0 & free[e] then n := n + 1; endif;
  endfor;
  return n;
end;

function descriptor(x: stage_t): boolean;
begin
  return x.event.valid & (x.event.kind = HEADER | x.event.kind = PAYLOAD | x.event.kind = COMPLETION);
end;

function reserved(): 0..6;
var n: 0..6;
begin
  n := 0;
  if descriptor(stage_a) then n := n + 2; endif;
  if descriptor(stage_b) then n := n + 2; endif;
  if descriptor(stage_c) then n := n + 2; endif;
  return n;
end;

function fetch_in_flight(w: way_t): boolean;
begin
  return (stage_a.event.valid & stage_a.event.kind = FETCH & stage_a.event.way = w)
       | (stage_b.event.valid & stage_b.event.kind = FETCH & stage_b.event.way = w)
       | (stage_c.event.valid & stage_c.event.kind = FETCH & stage_c.event.way = w);
end;

-- a closing walk ends at this edge, seen by the update stage in the same cycle
function ending_now(): boolean;
begin
  return CLOSING_SLOT & engine.active & engine.closing
       & !engine.replay_valid & !engine.read_valid
       & !(CLOSING_SEES_NOTICE & stage_4.notice_valid & stage_4.notice_way = engine.way);
end;

procedure clear_word(var x: word_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_stage(var x: stage_t);
begin
  undefine x;
  x.event.valid := false;
end;

procedure clear_writeback(var x: writeback_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_engine();
begin
  undefine engine;
  engine.active := false;
  engine.read_valid := false;
  engine.replay_valid := false;
  engine.closing := false;
end;

function same_word(x: word_t; y: word_t): boolean;
begin
  if x.valid != y.valid then return false; endif;
  if !x.valid then return true; endif;
  return x.id = y.id & x.header_done = y.header_done & x.count = y.count
       & x.completion_held = y.completion_held
       & x.completion_dispatched = y.completion_dispatched
       & x.head = y.head & x.tail = y.tail & x.releasing = y.releasing;
end;

-- dispatch checks, at the edge where the dispatch leaves the update stage
procedure dispatch(m: msg_t; k: kind_t; i: pay_t; w: way_t);
var placed: boolean;
begin
  assert golden[w].valid & golden[w].id = m "dispatch for a context of another message";
  switch k
  case HEADER:
    assert !progress[m].header_dispatched "header dispatched twice";
    progress[m].header_dispatched := true;
  case PAYLOAD:
    assert progress[m].header_ended "payload dispatched before its header handler ended";
    assert !progress[m].dispatched[i] "payload dispatched twice";
    assert i = progress[m].last_payload + 1 "payload dispatched out of arrival order";
    assert !progress[m].completion_dispatched "payload dispatched after the completion";
    progress[m].dispatched[i] := true;
    progress[m].last_payload := i;
  case COMPLETION:
    assert progress[m].header_ended "completion dispatched before the header handler ended";
    assert !progress[m].completion_dispatched "completion dispatched twice";
    for p: pay_t do
      if progress[m].accepted[p] then
        assert progress[m].ended[p] "completion dispatched while a payload handler runs";
      endif;
    endfor;
    assert !running_of(m) "completion dispatched while a handler of its message runs";
    progress[m].completion_dispatched := true;
  else
    error "dispatch of an event";
  endswitch;

  placed := false;
  for s: slot_t do
    if !placed & isundefined(running[s].msg) then
      running[s].msg := m;
      running[s].kind := k;
      running[s].way := w;
      running[s].epoch := epoch;
      if k = PAYLOAD then running[s].index := i; endif;
      placed := true;
    endif;
  endfor;
  assert placed "model limit: too many handlers";
end;

-- one rising edge of clk with one input event
procedure clock(input: event_t; credit: boolean);
var words: words_t;
var w: way_t;
var hit: boolean;
var found: boolean;
var x: word_t;
var next_4: update_t;
var next_c: stage_t;
var dispatching: boolean;
var request: request_t;
var notice: boolean;
var notice_way: way_t;
var notice_tail: entry_t;
var take_a: entry_t;
var take_b: entry_t;
var taken_1: entry_t;
var taken_2: entry_t;
var freed_by_update: entry_t;
var freed_by_engine: entry_t;
var next_free: array [entry_t] of boolean;
var next_engine: engine_t;
var next_fifo: request_t;
var next_parked: array [way_t] of boolean;
var next_release: array [way_t] of boolean;
var popped: boolean;
var finishing: boolean;
var issue_replay: boolean;
var read_entry: entry_t;
var e: event_t;
var out_kind: kind_t;
var engine_way: way_t;
var replay_word: held_t;
var macro_read: words_t;
var apply_notice: boolean;
var apply_way: way_t;
var apply_tail: entry_t;
begin
  -- a read and a write of one address at one edge return the old word
  macro_read := context;

  -- update stage: forwarding from the previous update
  e := stage_c.event;
  for v: way_t do
    words[v] := stage_c.words[v];
    if stage_4.context.valid & stage_4.context.way = v then
      words[v] := stage_4.context.word;
    endif;
  endfor;
  if e.valid then
    for v: way_t do
      assert same_word(words[v], golden[v]) "update stage sees a stale context";
    endfor;
  endif;

  undefine next_4;
  next_4.context.valid := false;
  next_4.pending_valid := false;
  next_4.notice_valid := false;
  undefine request;
  request.valid := false;
  notice := false;
  undefine notice_way;
  undefine notice_tail;
  dispatching := false;
  take_a := 0;
  take_b := 0;
  taken_1 := 0;
  taken_2 := 0;
  freed_by_update := 0;
  next_parked := parked;
  next_release := payload_release;

  -- entries for this event: the lowest free ones
  for v: entry_t do
    if v != 0 & free[v] & take_a = 0 then take_a := v; endif;
  endfor;
  for v: entry_t do
    if v != 0 & free[v] & v != take_a & take_b = 0 then take_b := v; endif;
  endfor;

  if e.valid & !e.dropped then
    -- hit by message ID, or by handle for done events and fetches
    hit := false;
    if e.kind = HEADER_DONE | e.kind = HANDLER_DONE | e.kind = FETCH then
      w := e.way;
      hit := words[w].valid & words[w].id = e.msg;
    else
      for v: way_t do
        if words[v].valid & words[v].id = e.msg then
          w := v;
          hit := true;
        endif;
      endfor;
    endif;
    if hit then
      x := words[w];
      -- hand-over: the list ended when no payload release is waiting or active
      if x.releasing & (!payload_release[w] | (UPDATE_SEES_END & ending_now() & engine.way = w)) then
        cover "list ended by a descriptor" e.kind = PAYLOAD | e.kind = COMPLETION;
        cover "list ended by a done event" e.kind = HANDLER_DONE;
        cover "list ended in the closing cycle" !CLOSING_SLOT | payload_release[w];
        x.releasing := false;
        x.head := x.tail;
      endif;
    endif;

    switch e.kind
    case HEADER:
      if hit then error "header meets a context of its own ID"; endif;
      found := false;
      for v: way_t do
        if !found & !words[v].valid then
          w := v;
          found := true;
        endif;
      endfor;
      if found then
        undefine x;
        x.valid := true;
        x.id := e.msg;
        x.header_done := false;
        x.count := 0;
        x.completion_held := false;
        x.completion_dispatched := false;
        x.head := 0;
        x.tail := 0;
        x.releasing := false;
        progress[e.msg].allocated := true;
        dispatching := true;
        out_kind := HEADER;
      else
        error "set full with two messages";
      endif;

    case PAYLOAD:
      if !hit then
        -- DROP_MISS
        assert !progress[e.msg].allocated | progress[e.msg].lost "payload misses a live context";
      elsif x.completion_held | x.completion_dispatched then
        error "payload after the completion";
      else
        assert x.count < MAXPAY "outstanding count wraps";
        x.count := x.count + 1;
        progress[e.msg].accepted[e.index] := true;
        if !x.header_done | x.head != x.tail | x.releasing then
          next_4.pending_valid := true;
          next_4.pending_word.msg := e.msg;
          next_4.pending_word.kind := PAYLOAD;
          next_4.pending_word.index := e.index;
          if x.tail = 0 then
            assert take_a != 0 & take_b != 0 "pending store overrun";
            next_4.pending_entry := take_a;
            next_4.pending_word.next := take_b;
            x.head := take_a;
            x.tail := take_b;
            taken_1 := take_a;
            taken_2 := take_b;
          else
            assert take_a != 0 "pending store overrun";
            next_4.pending_entry := x.tail;
            next_4.pending_word.next := take_a;
            x.tail := take_a;
            taken_1 := take_a;
          endif;
          if x.releasing then
            cover "payload appended to a list in release" true;
            notice := true;
            notice_way := w;
            notice_tail := x.tail;
          endif;
        else
          dispatching := true;
          out_kind := PAYLOAD;
        endif;
      endif;

    case COMPLETION:
      if !hit then
        assert !progress[e.msg].allocated | progress[e.msg].lost "completion misses a live context";
      elsif x.completion_held | x.completion_dispatched then
        error "second completion";
      elsif !x.header_done | x.count > 0 then
        x.completion_held := true;
        next_4.pending_valid := true;
        next_4.pending_word.msg := e.msg;
        next_4.pending_word.kind := COMPLETION;
        next_4.pending_word.index := 1;
        next_4.pending_word.next := 0;
        if x.tail = 0 then
          assert take_a != 0 "pending store overrun";
          next_4.pending_entry := take_a;
          x.head := take_a;
          x.tail := take_a;
          taken_1 := take_a;
        else
          next_4.pending_entry := x.tail;
        endif;
      else
        assert x.head = x.tail & !x.releasing "direct completion with entries held";
        cover "direct completion frees the sentinel" x.tail != 0;
        if x.tail != 0 then freed_by_update := x.tail; endif;
        x.head := 0;
        x.tail := 0;
        x.completion_dispatched := true;
        dispatching := true;
        out_kind := COMPLETION;
      endif;

    case HEADER_DONE:
      if !hit then error "header-done finds no context"; endif;
      if x.header_done then error "second header-done"; endif;
      x.header_done := true;
      progress[e.msg].header_ended := true;
      if x.head != x.tail then
        x.releasing := true;
        next_release[w] := true;
        request.valid := true;
        request.kind := PAYLOADS;
        request.way := w;
        request.head := x.head;
        request.tail := x.tail;
      elsif x.completion_held then
        assert x.count = 0 "completion held behind running payloads";
        x.completion_held := false;
        x.completion_dispatched := true;
        request.valid := true;
        request.kind := LAST;
        request.way := w;
        request.tail := x.tail;
      endif;

    case HANDLER_DONE:
      if !hit then error "handler-done finds no context"; endif;
      if x.completion_dispatched & x.count = 0 then
        assert e.done_kind = COMPLETION "payload handler ends after the completion";
        assert !running_of(e.msg) "context freed while a handler of its message runs";
        assert !x.releasing & !payload_release[w] & !parked[w] "context freed during a release";
        assert !(engine.active & engine.way = w) & !(fifo.valid & fifo.way = w) "context freed with a request queued";
        progress[e.msg].lost := true;
        clear_word(x);
      elsif x.count > 0 then
        assert e.done_kind = PAYLOAD "completion handler ends before its dispatch";
        progress[e.msg].ended[e.index] := true;
        x.count := x.count - 1;
        if x.count = 0 & x.completion_held then
          assert x.head = x.tail & !x.releasing "count zero during a payload release";
          cover "completion released by a handler-done" true;
          x.completion_held := false;
          x.completion_dispatched := true;
          request.valid := true;
          request.kind := LAST;
          request.way := w;
          request.tail := x.tail;
        endif;
      else
        error "handler-done with the count at zero";
      endif;

    case FETCH:
      assert hit "fetch finds no context";
      cover "fetch finds the FIFO full" parked[w] & fifo.valid;
      if parked[w] & !fifo.valid then
        cover "fetch of a parked completion release" !payload_release[w];
        cover "fetch of a parked payload release" payload_release[w];
        next_parked[w] := false;
        request.valid := true;
        request.way := w;
        if payload_release[w] then
          request.kind := PAYLOADS;
          request.head := x.head;
          request.tail := x.tail;
        else
          request.kind := LAST;
          request.tail := x.tail;
        endif;
      endif;
    endswitch;

    if notice & CLOSING_SLOT then
      next_4.notice_valid := true;
      next_4.notice_way := notice_way;
      next_4.notice_tail := notice_tail;
    endif;

    if hit | e.kind = HEADER then
      next_4.context.valid := true;
      next_4.context.way := w;
      next_4.context.word := x;
    endif;
  endif;

  -- requests go to the FIFO, or to the vector when it is full
  next_fifo := fifo;
  if request.valid then
    if !fifo.valid then
      next_fifo := request;
    else
      cover "request parked" true;
      next_parked[request.way] := true;
    endif;
  endif;

  -- replay in a slot that does not dispatch
  issue_replay := !dispatching & engine.replay_valid & credit;
  cover "replay waits for a credit" !dispatching & engine.replay_valid & !credit;
  cover "replay waits for a slot" dispatching & engine.replay_valid;

  -- release engine
  if issue_replay then
    engine_way := engine.way;
    replay_word := engine.replay_word;
  endif;
  next_engine := engine;
  freed_by_engine := 0;
  finishing := false;
  popped := false;
  if CLOSING_SLOT then
    apply_notice := stage_4.notice_valid;
    if apply_notice then
      apply_way := stage_4.notice_way;
      apply_tail := stage_4.notice_tail;
    endif;
  else
    apply_notice := notice;
    if apply_notice then
      apply_way := notice_way;
      apply_tail := notice_tail;
    endif;
  endif;

  if engine.active then
    -- read data registered, entry freed
    if engine.read_valid then
      assert !engine.replay_valid | issue_replay "replay register overrun";
      next_engine.replay_valid := true;
      next_engine.replay_word := engine.read_word;
      next_engine.cursor := engine.read_word.next;
      next_engine.read_valid := false;
      undefine next_engine.read_entry;
      undefine next_engine.read_word;
      freed_by_engine := engine.read_entry;
    elsif issue_replay then
      next_engine.replay_valid := false;
      undefine next_engine.replay_word;
    endif;

    -- next read: never the known tail of a payload release
    read_entry := 0;
    if !engine.read_valid & (!engine.replay_valid | issue_replay) then
      if engine.kind = PAYLOADS & engine.cursor != engine.tail then
        read_entry := engine.cursor;
      elsif engine.kind = LAST & engine.cursor != 0 then
        read_entry := engine.cursor;
      endif;
    endif;
    -- with the registered notice the write always comes first, so the stall is never needed
    cover "engine read held by the pending write"
      CLOSING_SLOT | (read_entry != 0 & stage_4.pending_valid & stage_4.pending_entry = read_entry);
    if read_entry != 0 & STALL_ON_WRITE & stage_4.pending_valid & stage_4.pending_entry = read_entry then
      read_entry := 0;
    endif;
    if read_entry != 0 then
      assert !(stage_4.pending_valid & stage_4.pending_entry = read_entry) "engine reads an entry at the edge it is written";
      assert !free[read_entry] "engine reads a free entry";
      assert !isundefined(pending[read_entry].msg) "engine reads an unwritten entry";
      next_engine.read_valid := true;
      next_engine.read_entry := read_entry;
      next_engine.read_word := pending[read_entry];
      if engine.kind = LAST then
        next_engine.cursor := 0;
      endif;
    endif;

    -- finish once the last replay leaves
    if CLOSING_SLOT & engine.kind = PAYLOADS then
      if engine.closing then
        finishing := ending_now();
      elsif !engine.read_valid & read_entry = 0 & engine.cursor = engine.tail
          & !(apply_notice & apply_way = engine.way) then
        next_engine.closing := true;
      endif;
    elsif !engine.read_valid & read_entry = 0 & (!engine.replay_valid | issue_replay) then
      if (engine.kind = PAYLOADS & engine.cursor = engine.tail) | (engine.kind = LAST & engine.cursor = 0) then
        if NOTICE_HOLDS_FINISH & apply_notice & apply_way = engine.way then
        else
          finishing := true;
        endif;
      endif;
    endif;
    if finishing then
      if engine.kind = PAYLOADS then next_release[engine.way] := false; endif;
      clear_engine();
      next_engine := engine;
    endif;
  elsif fifo.valid then
    popped := true;
    next_engine.active := true;
    next_engine.kind := fifo.kind;
    next_engine.way := fifo.way;
    if fifo.kind = PAYLOADS then
      next_engine.cursor := fifo.head;
    else
      next_engine.cursor := fifo.tail;
    endif;
    next_engine.tail := fifo.tail;
    next_engine.read_valid := false;
    next_engine.replay_valid := false;
    next_engine.closing := false;
    undefine next_fifo;
    next_fifo.valid := false;
  endif;

  -- append notice follows the request
  if apply_notice then
    cover "notice at the edge the walk reaches its tail" engine.active & engine.way = apply_way & engine.cursor = engine.tail;
    cover "notice reopens a closing walk" !CLOSING_SLOT | (engine.active & engine.way = apply_way & engine.closing);
    cover "notice to a request popped at that edge" popped & fifo.way = apply_way;
    cover "notice to a queued request" fifo.valid & fifo.way = apply_way & !popped;
    cover "notice for a parked request" parked[apply_way];
    if engine.active & engine.way = apply_way & !finishing then
      assert engine.kind = PAYLOADS "append during a completion release";
      next_engine.tail := apply_tail;
      next_engine.closing := false;
    elsif popped & fifo.way = apply_way then
      next_engine.tail := apply_tail;
    elsif fifo.valid & fifo.way = apply_way then
      next_fifo.tail := apply_tail;
    elsif parked[apply_way] then
    else
      error "append notice finds no release";
    endif;
  endif;

  -- free map
  next_free := free;
  for v: entry_t do
    if v != 0 & (v = taken_1 | v = taken_2) then
      assert free[v] "pending entry allocated twice";
      next_free[v] := false;
    endif;
  endfor;
  if freed_by_update != 0 then
    assert !free[freed_by_update] "pending entry freed twice";
    next_free[freed_by_update] := true;
  endif;
  if freed_by_engine != 0 then
    assert !free[freed_by_engine] "pending entry freed twice";
    next_free[freed_by_engine] := true;
  endif;

  -- edge 5 writes: context and pending store
  if stage_4.context.valid then
    context[stage_4.context.way] := stage_4.context.word;
  endif;
  if stage_4.pending_valid then
    assert !free[stage_4.pending_entry] "write to a free entry";
    assert stage_4.pending_entry != freed_by_engine & stage_4.pending_entry != freed_by_update "write to an entry freed at the same edge";
    pending[stage_4.pending_entry] := stage_4.pending_word;
  endif;

  -- freed words are undefined in the model, so a stale read is seen
  if freed_by_update != 0 then undefine pending[freed_by_update]; endif;
  if freed_by_engine != 0 then undefine pending[freed_by_engine]; endif;

  -- compare stage: forwarding from every update not yet visible to the macro read
  next_c := stage_b;
  if stage_b.event.valid then
    for v: way_t do
      if FORWARD_EDGE_6 & stage_6.valid & stage_6.way = v then next_c.words[v] := stage_6.word; endif;
      if stage_5.valid & stage_5.way = v then next_c.words[v] := stage_5.word; endif;
      if stage_4.context.valid & stage_4.context.way = v then next_c.words[v] := stage_4.context.word; endif;
    endfor;
  endif;

  -- registers
  stage_6 := stage_5;
  stage_5 := stage_4.context;
  stage_4 := next_4;
  if next_4.context.valid then
    golden[next_4.context.way] := next_4.context.word;
  endif;
  stage_c := next_c;
  stage_b := stage_a;

  -- dispatch checks against the context as updated at this edge
  if dispatching then
    if out_kind = PAYLOAD then
      dispatch(e.msg, PAYLOAD, e.index, w);
    else
      dispatch(e.msg, out_kind, 1, w);
    endif;
  endif;
  if issue_replay then
    assert golden[engine_way].valid "replay for a freed context";
    assert replay_word.msg = golden[engine_way].id "replay of another message's entry";
    dispatch(replay_word.msg, replay_word.kind, replay_word.index, engine_way);
  endif;
  clear_stage(stage_a);
  if input.valid then
    stage_a.event := input;
    stage_a.words := macro_read;
  endif;
  for v: way_t do
    if !stage_6.valid then undefine stage_6; stage_6.valid := false; endif;
    if !stage_5.valid then undefine stage_5; stage_5.valid := false; endif;
  endfor;
  free := next_free;
  engine := next_engine;
  fifo := next_fifo;
  parked := next_parked;
  payload_release := next_release;
end;

-- input slot choices
rule "idle slot"
  true
==>
var input: event_t;
begin
  undefine input;
  input.valid := false;
  clock(input, true);
endrule;

-- the dispatch queue has no credit for a replay
rule "idle slot without credit"
  engine.replay_valid
==>
var input: event_t;
begin
  undefine input;
  input.valid := false;
  clock(input, false);
endrule;

ruleset m: msg_t do
  rule "descriptor"
    enable
    & progress[m].sent < payloads(m) + 2
    & free_count() >= reserved() + 2
  ==>
  var input: event_t;
  var step: step_t;
  begin
    undefine input;
    step := progress[m].sent + 1;
    progress[m].sent := step;
    input.valid := true;
    input.msg := m;
    input.dropped := false;
    if step = 1 then
      input.kind := HEADER;
    elsif step <= payloads(m) + 1 then
      input.kind := PAYLOAD;
      input.index := step - 1;
    else
      input.kind := COMPLETION;
    endif;
    clock(input, true);
  endrule;
endruleset;

ruleset s: slot_t do
  rule "done event"
    !isundefined(running[s].msg)
  ==>
  var input: event_t;
  begin
    undefine input;
    input.valid := true;
    input.msg := running[s].msg;
    input.way := running[s].way;
    input.done_kind := running[s].kind;
    if running[s].kind = HEADER then
      input.kind := HEADER_DONE;
    else
      input.kind := HANDLER_DONE;
      if running[s].kind = PAYLOAD then input.index := running[s].index; endif;
    endif;
    input.dropped := !enable;
    cover "done event dropped while disabled" !enable;
    undefine running[s];
    clock(input, true);
  endrule;
endruleset;

ruleset w: way_t do
  rule "fetch slot"
    enable & parked[w] & !fetch_in_flight(w)
  ==>
  var input: event_t;
  begin
    undefine input;
    input.valid := true;
    input.kind := FETCH;
    input.way := w;
    input.msg := golden[w].id;
    input.dropped := false;
    clock(input, true);
  endrule;
endruleset;

-- rst_n and software
procedure reset_block();
begin
  enable := false;
  for v: way_t do
    clear_word(context[v]);
    clear_word(golden[v]);
    parked[v] := false;
    payload_release[v] := false;
  endfor;
  clear_stage(stage_a);
  clear_stage(stage_b);
  clear_stage(stage_c);
  undefine stage_4;
  stage_4.context.valid := false;
  stage_4.pending_valid := false;
  stage_4.notice_valid := false;
  clear_writeback(stage_5);
  clear_writeback(stage_6);
  undefine pending;
  for v: entry_t do
    free[v] := v != 0;
  endfor;
  undefine fifo;
  fifo.valid := false;
  clear_engine();
end;

rule "rst_n pulse"
  epoch < RESETS
==>
begin
  epoch := epoch + 1;
  reset_block();
  for m: msg_t do
    if progress[m].allocated then progress[m].lost := true; endif;
  endfor;
endrule;

rule "software sets enable"
  !enable & (!SOFTWARE_WAITS | !old_running())
==>
begin
  enable := true;
endrule;

startstate
begin
  epoch := 0;
  reset_block();
  enable := true;
  undefine running;
  for m: msg_t do
    undefine progress[m];
    progress[m].sent := 0;
    progress[m].last_payload := 0;
    progress[m].header_dispatched := false;
    progress[m].header_ended := false;
    progress[m].completion_dispatched := false;
    progress[m].allocated := false;
    progress[m].lost := false;
    for p: pay_t do
      progress[m].accepted[p] := false;
      progress[m].dispatched[p] := false;
      progress[m].ended[p] := false;
    endfor;
  endfor;
endstartstate;

-- every held descriptor is dispatched and every context freed once the cores finish
liveness "drained"
  forall m: msg_t do progress[m].sent = payloads(m) + 2 endforall
  & forall s: slot_t do isundefined(running[s].msg) endforall
  & forall v: way_t do !golden[v].valid & !parked[v] & !payload_release[v] endforall
  & forall v: entry_t do v = 0 | free[v] endforall
  & !stage_a.event.valid & !stage_b.event.valid & !stage_c.event.valid
  & !engine.active & !fifo.valid;

cover "pending store too full for a descriptor"
  enable & free_count() < reserved() + 2
  & exists m: msg_t do progress[m].sent < payloads(m) + 2 endexists;
