-- Baltoro-PHS message model: context states, held lists and release, one event at a time

const
  WAYS: 2;          -- ways of the one set that every message hashes to
  MSGS: 4;          -- message instances sent by the parser
  MAXPAY: 2;        -- payloads of the longest message
  RUNNING: 5;       -- handlers that can run at once
  RESETS: 1;        -- rst_n pulses in one run
  LATE_PAYLOAD: true;   -- message 1 sends one payload after its completion
  ENABLE_RULE: true;    -- software enables only when every handler started before rst_n has ended
  ZERO_RELEASE: true;   -- the handler-done that zeroes the count releases a held completion

type
  msg_t: 0..MSGS-1;
  way_t: 0..WAYS-1;
  id_t: 0..2;
  pay_t: 1..MAXPAY;
  count_t: 0..MAXPAY;
  step_t: 0..MAXPAY+3;
  slot_t: scalarset(RUNNING);
  epoch_t: 0..RESETS;
  kind_t: enum { HEADER, PAYLOAD, COMPLETION };
  request_t: enum { NO_REQUEST, PAYLOAD_RELEASE, COMPLETION_RELEASE };

  context_t: record
    valid: boolean;
    id: id_t;
    owner: msg_t;               -- model only: instance that allocated it
    header_done: boolean;
    count: count_t;
    completion_held: boolean;
    completion_dispatched: boolean;
    held: array [pay_t] of pay_t;   -- held payloads, oldest first
    held_count: count_t;
    request: request_t;
  end;

  handler_t: record
    msg: msg_t;
    kind: kind_t;
    index: pay_t;
    way: way_t;
    epoch: epoch_t;
  end;

  progress_t: record
    sent: step_t;               -- header, payloads, completion, late payload
    dispatched: array [pay_t] of boolean;
    ended: array [pay_t] of boolean;
    accepted: array [pay_t] of boolean;
    header_dispatched: boolean;
    header_ended: boolean;
    completion_dispatched: boolean;
    last_payload: count_t;
    allocated: boolean;
    retired: boolean;           -- context freed, or lost by a reset
  end;

var
  enable: boolean;
  epoch: epoch_t;
  contexts: array [way_t] of context_t;
  running: array [slot_t] of handler_t;
  progress: array [msg_t] of progress_t;

-- message shapes
-- 0: two payloads; 1: no payload, then a late one; 2: reuses the ID of 0; 3: a third ID
function payloads(m: msg_t): count_t;
begin
  if m = 0 then return 2; endif;
  if m = 1 then return 0; endif;
  return 1;
end;

function message_id(m: msg_t): id_t;
begin
  if m = 1 then return 1; endif;
  if m = 3 then return 2; endif;
  return 0;
end;

function last_step(m: msg_t): step_t;
begin
  if m = 1 & LATE_PAYLOAD then return payloads(m) + 3; endif;
  return payloads(m) + 2;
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

procedure clear_context(w: way_t);
begin
  undefine contexts[w];
  contexts[w].valid := false;
end;

-- dispatch and its checks
procedure dispatch(m: msg_t; k: kind_t; i: pay_t; w: way_t);
var placed: boolean;
begin
  assert contexts[w].valid & contexts[w].owner = m "dispatch for a context of another message";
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

-- descriptor arrivals
procedure arrive_header(m: msg_t);
var free_way: way_t;
var found: boolean;
begin
  for w: way_t do
    if contexts[w].valid & contexts[w].id = message_id(m) then
      error "header meets a context of its own ID";
    endif;
  endfor;
  found := false;
  for w: way_t do
    if !found & !contexts[w].valid then
      free_way := w;
      found := true;
    endif;
  endfor;
  if !found then
    cover "header finds the set full" true;
    progress[m].retired := true;
    return;
  endif;
  undefine contexts[free_way];
  contexts[free_way].valid := true;
  contexts[free_way].id := message_id(m);
  contexts[free_way].owner := m;
  contexts[free_way].header_done := false;
  contexts[free_way].count := 0;
  contexts[free_way].completion_held := false;
  contexts[free_way].completion_dispatched := false;
  contexts[free_way].held_count := 0;
  contexts[free_way].request := NO_REQUEST;
  progress[m].allocated := true;
  cover "ID reused after its context was freed" m = 2 & progress[0].allocated;
  dispatch(m, HEADER, 1, free_way);
end;

function find_context(m: msg_t): way_t;
begin
  for w: way_t do
    if contexts[w].valid & contexts[w].id = message_id(m) then
      assert contexts[w].owner = m "descriptor reaches a context of another message";
      return w;
    endif;
  endfor;
  return 0;
end;

function has_context(m: msg_t): boolean;
begin
  for w: way_t do
    if contexts[w].valid & contexts[w].id = message_id(m) then return true; endif;
  endfor;
  return false;
end;

procedure arrive_payload(m: msg_t; i: pay_t; late: boolean);
var w: way_t;
begin
  if !has_context(m) then
    -- DROP_MISS
    assert !progress[m].allocated | progress[m].retired "payload misses a live context";
    return;
  endif;
  w := find_context(m);
  alias c: contexts[w] do
    if c.completion_held | c.completion_dispatched then
      cover "late payload counted in DROP_LATE" true;
      assert late "payload of a live message counted late";
      return;
    endif;
    assert !late "late payload accepted";
    progress[m].accepted[i] := true;
    c.count := c.count + 1;
    if !c.header_done | c.held_count > 0 then
      c.held_count := c.held_count + 1;
      c.held[c.held_count] := i;
    else
      dispatch(m, PAYLOAD, i, w);
    endif;
  endalias;
end;

procedure arrive_completion(m: msg_t);
var w: way_t;
begin
  if !has_context(m) then
    -- DROP_MISS
    assert !progress[m].allocated | progress[m].retired "completion misses a live context";
    return;
  endif;
  w := find_context(m);
  alias c: contexts[w] do
    if c.completion_held | c.completion_dispatched then
      error "second completion";
    endif;
    if !c.header_done | c.count > 0 then
      cover "completion without payloads held while the header handler runs" !c.header_done & payloads(m) = 0;
      cover "completion held behind a running payload" c.header_done;
      c.completion_held := true;
    else
      c.completion_dispatched := true;
      dispatch(m, COMPLETION, 1, w);
    endif;
  endalias;
end;

-- parser
ruleset m: msg_t do
  rule "descriptor"
    enable
    & progress[m].sent < last_step(m)
    & (m != 2 | (progress[0].sent = last_step(0) & progress[0].retired))
  ==>
  var step: step_t;
  begin
    step := progress[m].sent + 1;
    progress[m].sent := step;
    if step = 1 then
      arrive_header(m);
    elsif step <= payloads(m) + 1 then
      arrive_payload(m, step - 1, false);
    elsif step = payloads(m) + 2 then
      arrive_completion(m);
    else
      arrive_payload(m, 1, true);
    endif;
  endrule;
endruleset;

-- completion events
ruleset s: slot_t do
  rule "handler ends"
    !isundefined(running[s].msg)
  ==>
  var h: handler_t;
  begin
    h := running[s];
    undefine running[s];

    if !enable then
      cover "done event of a handler from before rst_n dropped" h.epoch != epoch;
      return;
    endif;
    alias c: contexts[h.way] do
      if !c.valid | c.id != message_id(h.msg) then
        error "done event finds no context";
      endif;
      assert c.owner = h.msg "done event touches a context of another message";

      if h.kind = HEADER then
        if c.header_done then error "second header-done"; endif;
        c.header_done := true;
        progress[h.msg].header_ended := true;
        if c.held_count > 0 then
          c.request := PAYLOAD_RELEASE;
        elsif c.completion_held then
          cover "completion released by the header-done" true;
          assert c.count = 0 "completion held behind a count with no payload held";
          c.request := COMPLETION_RELEASE;
        endif;
      elsif c.completion_dispatched then
        assert h.kind = COMPLETION "payload handler ends after the completion was dispatched";
        assert !running_of(h.msg) "context freed while a handler of its message runs";
        assert c.held_count = 0 & !c.completion_held "context freed with entries held";
        progress[h.msg].retired := true;
        clear_context(h.way);
      elsif c.count > 0 then
        assert h.kind = PAYLOAD "completion handler ends before its dispatch";
        progress[h.msg].ended[h.index] := true;
        c.count := c.count - 1;
        cover "count zeroed with the completion held" c.count = 0 & c.completion_held;
        if ZERO_RELEASE & c.count = 0 & c.completion_held then
          assert c.held_count = 0 & c.request = NO_REQUEST "count zero with payloads held";
          c.request := COMPLETION_RELEASE;
        endif;
      else
        error "handler-done with the count at zero";
      endif;
    endalias;
  endrule;
endruleset;

-- release engine
ruleset w: way_t do
  rule "replay"
    contexts[w].valid & contexts[w].request != NO_REQUEST
  ==>
  begin
    alias c: contexts[w] do
      assert c.header_done "release before header-done";
      if c.request = PAYLOAD_RELEASE then
        dispatch(c.owner, PAYLOAD, c.held[1], w);
        for p: pay_t do
          if p < c.held_count then c.held[p] := c.held[p + 1]; endif;
        endfor;
        undefine c.held[c.held_count];
        c.held_count := c.held_count - 1;
        if c.held_count = 0 then
          c.request := NO_REQUEST;
        endif;
      else
        assert c.count = 0 & c.held_count = 0 "completion released early";
        c.completion_held := false;
        c.completion_dispatched := true;
        c.request := NO_REQUEST;
        dispatch(c.owner, COMPLETION, 1, w);
      endif;
    endalias;
  endrule;
endruleset;

-- rst_n and software
rule "rst_n pulse"
  epoch < RESETS
==>
begin
  epoch := epoch + 1;
  enable := false;
  for w: way_t do
    clear_context(w);
  endfor;
  for m: msg_t do
    if progress[m].allocated then progress[m].retired := true; endif;
  endfor;
endrule;

rule "software sets enable"
  !enable & (!ENABLE_RULE | !old_running())
==>
begin
  enable := true;
endrule;

startstate
begin
  enable := true;
  epoch := 0;
  for w: way_t do
    clear_context(w);
  endfor;
  undefine running;
  for m: msg_t do
    progress[m].sent := 0;
    progress[m].last_payload := 0;
    progress[m].header_dispatched := false;
    progress[m].header_ended := false;
    progress[m].completion_dispatched := false;
    progress[m].allocated := false;
    progress[m].retired := false;
    for p: pay_t do
      progress[m].dispatched[p] := false;
      progress[m].ended[p] := false;
      progress[m].accepted[p] := false;
    endfor;
  endfor;
endstartstate;

invariant "held entries are counted"
  forall w: way_t do
    contexts[w].valid -> contexts[w].held_count <= contexts[w].count
  endforall;

invariant "completion held only with a context"
  forall w: way_t do
    contexts[w].valid & contexts[w].completion_held -> !contexts[w].completion_dispatched
  endforall;

-- every held descriptor is dispatched and every context freed once the cores finish
liveness "drained"
  forall m: msg_t do progress[m].sent = last_step(m) endforall
  & forall s: slot_t do isundefined(running[s].msg) endforall
  & forall w: way_t do !contexts[w].valid endforall;
