-- a seeded fault when nonzero, set only by make for the fault runs
const
  FAULT: 0;

  LINES: 2;
  WAYS: 2;
  ENTRIES: 2;
  HOST_TAGS: 2;
  GENERATIONS: 2;
  REQUEST_DEPTH: 1;
  TO_SERVER_DEPTH: 2;
  TO_SLICE_DEPTH: 1;
  RESETS: 1;
  REQUESTS: 4;
  SNOOPS: 1;

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  host_tag_t: scalarset(HOST_TAGS);
  generation_t: 0..GENERATIONS-1;
  data_t: 0..1;
  session_t: 0..RESETS;

  operation_t: enum { LOAD, STORE };

  request_t: record
    operation: operation_t;
    tag: host_tag_t;
    line: line_t;
    data: data_t;
    ahead_of_snoop: boolean;
    stale: boolean;
  end;

  host_state_t: enum { IDLE, LOADING, STORING };

  -- expected and either are the reference: the value a load must return, or that it may return either
  host_tag_record_t: record
    state: host_state_t;
    line: line_t;
    expected: data_t;
    either: boolean;
  end;

  answer_kind_t: enum { LOAD_DATA, STORE_DONE, FAILED };

  answer_t: record
    valid: boolean;
    kind: answer_kind_t;
    data: data_t;
  end;

  hold_t: enum { NOT_HELD, SNOOPED, ANSWERED };

  way_record_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  entry_state_t: enum { FREE, OPEN, CLOSED };
  entry_kind_t: enum { READ, WRITE };

  entry_record_t: record
    state: entry_state_t;
    kind: entry_kind_t;
    line: line_t;
    generation: generation_t;
    waiting: array [host_tag_t] of boolean;
    timing: boolean;
  end;

  fill_slot_t: record
    valid: boolean;
    generation: generation_t;
    data: data_t;
  end;

  frame_kind_t: enum { READ_REQUEST, WRITE_REQUEST, READ_DATA, WRITE_DONE, CONFIG };

  -- live and epoch are not carried on the wire: they mark a frame of its entry's current use
  -- and the core reset count when it was sent
  frame_t: record
    kind: frame_kind_t;
    session: session_t;
    entry: entry_t;
    generation: generation_t;
    line: line_t;
    data: data_t;
    live: boolean;
    epoch: session_t;
  end;

var
  -- host and home agent
  host: array [host_tag_t] of host_tag_record_t;
  hold: array [line_t] of hold_t;
  latest: array [line_t] of data_t;
  known: array [line_t] of boolean;

  -- host channels
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  snoop_valid: boolean;
  snoop_line: line_t;
  snoop_answer: boolean;
  answers: array [host_tag_t] of answer_t;

  -- slice
  ways: array [way_t] of way_record_t;
  entries: array [entry_t] of entry_record_t;
  fills: array [entry_t] of fill_slot_t;
  has_session: boolean;
  session: session_t;

  -- network and server
  to_server: array [0..TO_SERVER_DEPTH-1] of frame_t;
  to_server_count: 0..TO_SERVER_DEPTH;
  to_slice: array [0..TO_SLICE_DEPTH-1] of frame_t;
  to_slice_count: 0..TO_SLICE_DEPTH;
  memory: array [line_t] of data_t;
  server_session: session_t;

  -- budgets and resets
  requests_left: 0..REQUESTS;
  snoops_left: 0..SNOOPS;
  epoch: session_t;
  resets_left: 0..RESETS;

-- lookups

function TagHit(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = line end;
end;

function HitData(line: line_t): data_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return ways[w].data;
    end;
  end;
  error "no way holds the line";
end;

function IsOpenRead(e: entry_t; line: line_t): boolean;
begin
  return entries[e].state = OPEN & entries[e].kind = READ & entries[e].line = line;
end;

function OpenRead(line: line_t): boolean;
begin
  return exists e: entry_t do IsOpenRead(e, line) end;
end;

function WriteInFlight(line: line_t): boolean;
begin
  return exists i: 0..TO_SERVER_DEPTH-1 do
    i < to_server_count & to_server[i].kind = WRITE_REQUEST & to_server[i].line = line
  end;
end;

function StoreOutstanding(line: line_t): boolean;
begin
  return exists h: host_tag_t do host[h].state = STORING & host[h].line = line end;
end;

-- a request that leaves without an entry: a hit, a coalescing load, or any request while unconfigured
function NeedsNoEntry(r: request_t): boolean;
begin
  return !has_session
       | (r.operation = LOAD & (TagHit(r.line) | OpenRead(r.line)));
end;

-- reference value of a line

procedure Settle();
begin
  for l: line_t do
    if !known[l] & !StoreOutstanding(l) & !WriteInFlight(l) then
      latest[l] := memory[l];
      known[l] := true;
    end;
  end;
end;

procedure Unsettle(line: line_t);
begin
  known[line] := false;
  undefine latest[line];
  for h: host_tag_t do
    if host[h].state = LOADING & host[h].line = line then
      host[h].either := true;
      undefine host[h].expected;
    end;
  end;
end;

-- queues

procedure PopRequest();
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i < REQUEST_DEPTH-1 then
      requests[i] := requests[i+1];
    end;
  end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

procedure RemoveToServer(position: 0..TO_SERVER_DEPTH-1);
begin
  for i: 0..TO_SERVER_DEPTH-1 do
    if i >= position & i < TO_SERVER_DEPTH-1 then
      to_server[i] := to_server[i+1];
    end;
  end;
  undefine to_server[TO_SERVER_DEPTH-1];
  to_server_count := to_server_count - 1;
end;

procedure RemoveToSlice(position: 0..TO_SLICE_DEPTH-1);
begin
  for i: 0..TO_SLICE_DEPTH-1 do
    if i >= position & i < TO_SLICE_DEPTH-1 then
      to_slice[i] := to_slice[i+1];
    end;
  end;
  undefine to_slice[TO_SLICE_DEPTH-1];
  to_slice_count := to_slice_count - 1;
end;

procedure PushToSlice(frame: frame_t);
begin
  assert to_slice_count < TO_SLICE_DEPTH "to_slice overflow";
  to_slice[to_slice_count] := frame;
  to_slice_count := to_slice_count + 1;
end;

procedure RetireFrames(e: entry_t);
begin
  for i: 0..TO_SERVER_DEPTH-1 do
    if i < to_server_count & to_server[i].kind != CONFIG & to_server[i].entry = e then
      to_server[i].live := false;
    end;
  end;
  for i: 0..TO_SLICE_DEPTH-1 do
    if i < to_slice_count & to_slice[i].kind != CONFIG & to_slice[i].entry = e then
      to_slice[i].live := false;
    end;
  end;
end;

-- answers to the host

procedure Answer(h: host_tag_t; kind: answer_kind_t; data: data_t);
begin
  assert host[h].state != IDLE "answer to an idle host tag";
  assert !answers[h].valid "second answer to one request";
  if kind = LOAD_DATA then
    assert host[h].state = LOADING "load data for a store";
  end;
  if kind = STORE_DONE then
    assert host[h].state = STORING "write done for a load";
  end;
  answers[h].valid := true;
  answers[h].kind := kind;
  if kind = LOAD_DATA then
    answers[h].data := data;
  end;
end;

-- a failed store may or may not reach the server, so its line's reference is open until it settles
procedure Fail(h: host_tag_t);
var none: data_t;
begin
  undefine none;
  Answer(h, FAILED, none);
  if host[h].state = STORING then
    Unsettle(host[h].line);
  end;
end;

-- entries

procedure FreeEntry(e: entry_t);
var generation: generation_t;
begin
  RetireFrames(e);
  generation := entries[e].generation;
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].generation := generation;
end;

-- a response must come back within GENERATIONS-1 reuses of its entry: a frame that would
-- outlive that is taken as lost in the network (generations restart at a core reset, and
-- frames from before it are left to the session check)
procedure DropAncientFrames(e: entry_t; generation: generation_t);
begin
  for i: 0..TO_SERVER_DEPTH-1 do
    if i < to_server_count then
      if to_server[i].kind != CONFIG & to_server[i].entry = e & to_server[i].generation = generation
         & to_server[i].epoch = epoch then
        assert !to_server[i].live "a live frame dropped";
        RemoveToServer(i);
      end;
    end;
  end;
  for i: 0..TO_SLICE_DEPTH-1 do
    if i < to_slice_count then
      if to_slice[i].kind != CONFIG & to_slice[i].entry = e & to_slice[i].generation = generation
         & to_slice[i].epoch = epoch then
        RemoveToSlice(i);
      end;
    end;
  end;
end;

procedure Allocate(e: entry_t; kind: entry_kind_t; state: entry_state_t;
                   h: host_tag_t; line: line_t; data: data_t);
var frame: frame_t;
begin
  assert entries[e].state = FREE "allocated entry not free";
  entries[e].state := state;
  entries[e].kind := kind;
  entries[e].line := line;
  entries[e].generation := (entries[e].generation + 1) % GENERATIONS;
  DropAncientFrames(e, entries[e].generation);
  for k: host_tag_t do
    entries[e].waiting[k] := (k = h);
  end;
  entries[e].timing := true;
  undefine frame;
  frame.session := session;
  frame.entry := e;
  frame.generation := entries[e].generation;
  frame.line := line;
  frame.live := true;
  frame.epoch := epoch;
  if kind = WRITE then
    frame.kind := WRITE_REQUEST;
    frame.data := data;
  else
    frame.kind := READ_REQUEST;
  end;
  assert to_server_count < TO_SERVER_DEPTH "to_server overflow";
  to_server[to_server_count] := frame;
  to_server_count := to_server_count + 1;
end;

procedure Invalidate(line: line_t; close: boolean);
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      undefine ways[w];
      ways[w].valid := false;
    end;
  end;
  if close then
    for e: entry_t do
      if IsOpenRead(e, line) then
        entries[e].state := CLOSED;
      end;
    end;
  end;
end;

-- host

ruleset h: host_tag_t do
  ruleset l: line_t do

    ruleset d: data_t do
      rule "host issues store"
        host[h].state = IDLE & hold[l] = NOT_HELD & request_count < REQUEST_DEPTH
        & requests_left > 0
      ==>
      begin
        requests_left := requests_left - 1;
        host[h].state := STORING;
        host[h].line := l;
        requests[request_count].operation := STORE;
        requests[request_count].tag := h;
        requests[request_count].line := l;
        requests[request_count].data := d;
        requests[request_count].ahead_of_snoop := false;
        requests[request_count].stale := false;
        request_count := request_count + 1;
        latest[l] := d;
        known[l] := true;
      end;
    end;

    rule "host issues load"
      host[h].state = IDLE & hold[l] = NOT_HELD & request_count < REQUEST_DEPTH
      & requests_left > 0
    ==>
    begin
      requests_left := requests_left - 1;
      host[h].state := LOADING;
      host[h].line := l;
      host[h].either := !known[l];
      if known[l] then
        host[h].expected := latest[l];
      end;
      requests[request_count].operation := LOAD;
      requests[request_count].tag := h;
      requests[request_count].line := l;
      requests[request_count].ahead_of_snoop := false;
      requests[request_count].stale := false;
      request_count := request_count + 1;
    end;

  end;

  rule "host takes answer"
    answers[h].valid
  ==>
  begin
    if answers[h].kind = LOAD_DATA then
      assert host[h].either | answers[h].data = host[h].expected "load returned an old value";
    end;
    undefine host[h];
    host[h].state := IDLE;
    undefine answers[h];
    answers[h].valid := false;
    Settle();
  end;
end;

ruleset l: line_t do
  rule "host issues snoop"
    !snoop_valid & !snoop_answer & (forall k: line_t do hold[k] = NOT_HELD end)
    & snoops_left > 0
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_valid := true;
    snoop_line := l;
    hold[l] := SNOOPED;
    for i: 0..REQUEST_DEPTH-1 do
      if i < request_count then
        requests[i].ahead_of_snoop := true;
      end;
    end;
  end;

  -- the home agent lets another agent write a line once the slice has answered the snoop
  -- and no write of the slice to that line can still reach the server
  ruleset d: data_t do
    rule "other agent writes"
      hold[l] = ANSWERED & !StoreOutstanding(l) & !WriteInFlight(l)
    ==>
    begin
      memory[l] := d;
      latest[l] := d;
      known[l] := true;
      for h: host_tag_t do
        if host[h].state = LOADING & host[h].line = l then
          host[h].either := true;
          undefine host[h].expected;
        end;
      end;
      hold[l] := NOT_HELD;
    end;
  end;

  rule "other agent gives up"
    hold[l] = ANSWERED
  ==>
  begin
    hold[l] := NOT_HELD;
  end;
end;

rule "host takes snoop answer"
  snoop_answer
==>
begin
  for l: line_t do
    if hold[l] = SNOOPED then
      hold[l] := ANSWERED;
    end;
  end;
  snoop_answer := false;
end;

-- slice: each operation in one step

rule "slice takes request without an entry"
  request_count > 0 & NeedsNoEntry(requests[0])
==>
var r: request_t;
begin
  r := requests[0];
  PopRequest();
  if r.operation = LOAD & TagHit(r.line) then
    Answer(r.tag, LOAD_DATA, HitData(r.line));
  elsif !has_session then
    Fail(r.tag);
  else
    for e: entry_t do
      if IsOpenRead(e, r.line) then
        entries[e].waiting[r.tag] := true;
      end;
    end;
  end;
end;

-- a load ordered ahead of a snoop that has already run takes a closed entry: its fill answers it
-- but does not install a line that another agent may since have written
ruleset e: entry_t do
  rule "slice takes request into an entry"
    request_count > 0 & !NeedsNoEntry(requests[0]) & entries[e].state = FREE
    & to_server_count < TO_SERVER_DEPTH
  ==>
  var r: request_t;
  begin
    r := requests[0];
    PopRequest();
    if r.operation = LOAD then
      if r.stale & FAULT != 3 then
        Allocate(e, READ, CLOSED, r.tag, r.line, 0);
      else
        Allocate(e, READ, OPEN, r.tag, r.line, 0);
      end;
    else
      Invalidate(r.line, FAULT != 5);
      Allocate(e, WRITE, OPEN, r.tag, r.line, r.data);
    end;
    Settle();
  end;
end;

rule "slice takes snoop"
  snoop_valid & !snoop_answer
==>
begin
  Invalidate(snoop_line, true);
  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count & requests[i].ahead_of_snoop then
      requests[i].ahead_of_snoop := false;
      requests[i].stale := true;
    end;
  end;
  snoop_valid := false;
  undefine snoop_line;
  snoop_answer := true;
end;

rule "parser takes frame"
  to_slice_count > 0
==>
var frame: frame_t;
    e: entry_t;
    matched: boolean;
begin
  frame := to_slice[0];
  RemoveToSlice(0);
  if frame.kind = CONFIG then
    has_session := true;
    session := frame.session;
  else
    e := frame.entry;
    matched := has_session & frame.session = session
             & entries[e].state != FREE & entries[e].generation = frame.generation
             & entries[e].line = frame.line
             & ((frame.kind = READ_DATA & entries[e].kind = READ)
                | (frame.kind = WRITE_DONE & entries[e].kind = WRITE))
             & !fills[e].valid
             & (FAULT = 2 | entries[e].timing)
             & (FAULT != 4 | entries[e].state = OPEN);
    if matched then
      assert frame.live "a response from an earlier use or session matched";
      if FAULT != 2 then
        entries[e].timing := false;
      end;
      fills[e].valid := true;
      fills[e].generation := frame.generation;
      if frame.kind = READ_DATA then
        fills[e].data := frame.data;
      end;
    else
      assert !frame.live "the parser dropped a current response";
    end;
  end;
end;

function FillCurrent(e: entry_t): boolean;
begin
  return entries[e].state != FREE & (FAULT = 2 | entries[e].generation = fills[e].generation);
end;

function FillInstalls(e: entry_t): boolean;
begin
  return FillCurrent(e) & entries[e].kind = READ & entries[e].state = OPEN;
end;

procedure AnswerFill(e: entry_t; w: way_t);
begin
  if entries[e].kind = READ then
    if entries[e].state = OPEN then
      assert !TagHit(entries[e].line) "a line in two ways";
      ways[w].valid := true;
      ways[w].line := entries[e].line;
      ways[w].data := fills[e].data;
    end;
    for h: host_tag_t do
      if entries[e].waiting[h] then
        Answer(h, LOAD_DATA, fills[e].data);
      end;
    end;
  else
    for h: host_tag_t do
      if entries[e].waiting[h] then
        Answer(h, STORE_DONE, 0);
      end;
    end;
  end;
  FreeEntry(e);
end;

ruleset e: entry_t do
  -- the victim is any free way, else any way
  ruleset w: way_t do
    rule "fill installs"
      fills[e].valid & FillInstalls(e)
      & (!ways[w].valid | forall v: way_t do ways[v].valid end)
    ==>
    begin
      AnswerFill(e, w);
      undefine fills[e];
      fills[e].valid := false;
    end;
  end;

  rule "fill answers only"
    fills[e].valid & !FillInstalls(e)
  ==>
  var w: way_t;
  begin
    assert FillCurrent(e) "a fill outlived its entry";
    undefine w;
    AnswerFill(e, w);
    undefine fills[e];
    fills[e].valid := false;
  end;

  rule "expiry"
    entries[e].state != FREE & entries[e].timing
  ==>
  begin
    for h: host_tag_t do
      if entries[e].waiting[h] then
        Fail(h);
      end;
    end;
    FreeEntry(e);
  end;
end;

-- network: any frame but a configuration can be lost

ruleset i: 0..TO_SERVER_DEPTH-1 do
  rule "frame to server lost"
    i < to_server_count
  ==>
  begin
    if to_server[i].kind = WRITE_REQUEST then
      Unsettle(to_server[i].line);
    end;
    RemoveToServer(i);
    Settle();
  end;
end;

ruleset i: 0..TO_SLICE_DEPTH-1 do
  rule "frame to slice lost"
    i < to_slice_count & to_slice[i].kind != CONFIG
  ==>
  begin
    RemoveToSlice(i);
  end;
end;

-- in-order server that drops frames of other sessions
rule "server takes frame"
  to_server_count > 0 & to_slice_count < TO_SLICE_DEPTH
==>
var frame: frame_t;
begin
  frame := to_server[0];
  RemoveToServer(0);
  if frame.session = server_session then
    if frame.kind = READ_REQUEST then
      frame.kind := READ_DATA;
      frame.data := memory[frame.line];
    else
      memory[frame.line] := frame.data;
      frame.kind := WRITE_DONE;
      undefine frame.data;
    end;
    PushToSlice(frame);
  end;
  Settle();
end;

rule "server sets new session"
  server_session != epoch & to_slice_count < TO_SLICE_DEPTH
==>
var frame: frame_t;
begin
  if FAULT != 1 then
    server_session := epoch;
  end;
  undefine frame;
  frame.kind := CONFIG;
  frame.session := server_session;
  PushToSlice(frame);
end;

-- core reset: the host learns of it and counts its open requests as discarded
rule "core reset"
  resets_left > 0
==>
begin
  for h: host_tag_t do
    undefine host[h];
    host[h].state := IDLE;
    undefine answers[h];
    answers[h].valid := false;
  end;
  for l: line_t do
    if hold[l] = SNOOPED then
      hold[l] := ANSWERED;
    end;
    known[l] := false;
    undefine latest[l];
  end;
  undefine requests;
  request_count := 0;
  snoop_valid := false;
  undefine snoop_line;
  snoop_answer := false;

  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].generation := 0;
    undefine fills[e];
    fills[e].valid := false;
  end;
  has_session := false;
  undefine session;

  for i: 0..TO_SERVER_DEPTH-1 do
    if i < to_server_count then
      to_server[i].live := false;
    end;
  end;
  for i: 0..TO_SLICE_DEPTH-1 do
    if i < to_slice_count & to_slice[i].kind != CONFIG then
      to_slice[i].live := false;
    end;
  end;
  epoch := epoch + 1;
  resets_left := resets_left - 1;
  Settle();
end;

startstate "start"
  begin
    for h: host_tag_t do
      undefine host[h];
      host[h].state := IDLE;
      undefine answers[h];
      answers[h].valid := false;
    end;
    for l: line_t do
      hold[l] := NOT_HELD;
      memory[l] := 0;
      latest[l] := 0;
      known[l] := true;
    end;
    undefine requests;
    request_count := 0;
    snoop_valid := false;
    undefine snoop_line;
    snoop_answer := false;
    for w: way_t do
      undefine ways[w];
      ways[w].valid := false;
    end;
    for e: entry_t do
      undefine entries[e];
      entries[e].state := FREE;
      entries[e].generation := 0;
      undefine fills[e];
      fills[e].valid := false;
    end;
    has_session := true;
    session := 0;
    undefine to_server;
    to_server_count := 0;
    undefine to_slice;
    to_slice_count := 0;
    server_session := 0;
    epoch := 0;
    resets_left := RESETS;
    requests_left := REQUESTS;
    snoops_left := SNOOPS;
  end;

invariant "one open read entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state = OPEN & entries[e].kind = READ
     & entries[f].state = OPEN & entries[f].kind = READ) -> entries[e].line != entries[f].line
  end end;

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "a request waits on one entry"
  forall h: host_tag_t do forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != FREE & entries[f].state != FREE)
    -> !(entries[e].waiting[h] & entries[f].waiting[h])
  end end end;

function Quiet(): boolean;
begin
  return (forall h: host_tag_t do host[h].state = IDLE end)
       & (forall l: line_t do hold[l] = NOT_HELD end)
       & request_count = 0 & !snoop_valid & !snoop_answer
       & (forall e: entry_t do entries[e].state = FREE end)
       & to_server_count = 0 & to_slice_count = 0;
end;

-- every rule spends budget or moves a message on, so the state graph has no cycle; a state
-- with nothing enabled that is not quiet is a deadlock
rule "quiet"
  Quiet()
==>
begin
end;
