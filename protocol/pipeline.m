-- a seeded fault when nonzero, set only by make for the fault runs
const
  FAULT: 0;

  LINES: 2;
  WAYS: 4;
  ENTRIES: 2;
  RECORDS: 2;
  HOST_TAGS: 3;
  HIT_QUEUE_DEPTH: 3;
  LINE_BEATS: 4;
  GENERATIONS: 2;
  REQUEST_DEPTH: 2;
  TO_SERVER_DEPTH: 4;
  RX_DEPTH: 1;
  REQUESTS: 3;
  SNOOPS: 1;
  HOST_RESETS: 1;

  -- response port cycles booked ahead: a fill's last answer beat is 6 + 4 * RECORDS - 1 cycles
  -- after its issue, four more in fault 2
  HORIZON: 10 + LINE_BEATS * RECORDS;

  -- empty issue slots after an operation that may write the tags
  TAG_GAP: 2;


type
  line_t: scalarset(LINES);
  host_tag_t: scalarset(HOST_TAGS);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  record_t: 0..RECORDS-1;
  generation_t: 0..GENERATIONS-1;
  data_t: 0..1;
  stamp_t: 0..SNOOPS;
  epoch_t: 0..HOST_RESETS;
  offset_t: 0..HORIZON-1;

  operation_t: enum { FILL, EXPIRY, SWEEP, SNOOP, LOAD, STORE };
  outcome_t: enum { HIT, COALESCE, ALLOCATE };

  request_t: record
    operation: operation_t;
    tag: host_tag_t;
    line: line_t;
    data: data_t;
    stamp: stamp_t;
    epoch: epoch_t;
  end;

  -- one pipeline stage; dropped marks a request or snoop that a host-port reset has cut off
  stage_t: record
    valid: boolean;
    operation: operation_t;
    tag: host_tag_t;
    line: line_t;
    data: data_t;
    stamp: stamp_t;
    epoch: epoch_t;
    dropped: boolean;
    entry: entry_t;
    generation: generation_t;
    outcome: outcome_t;
    way: way_t;
    has_way: boolean;
    current: boolean;
  end;

  hit_t: record
    tag: host_tag_t;
    epoch: epoch_t;
    line: line_t;
    way: way_t;
  end;

  owner_kind_t: enum { NOBODY, HIT_LINE, SNOOP_ANSWER, FILL_ANSWER, EXPIRY_ANSWER };

  booking_t: record
    kind: owner_kind_t;
    entry: entry_t;
  end;

  host_state_t: enum { IDLE, LOADING, STORING };

  host_tag_record_t: record
    state: host_state_t;
    line: line_t;
    epoch: epoch_t;
    expected: data_t;
    either: boolean;
  end;

  hold_t: enum { NOT_HELD, SNOOPED, ANSWERED };

  way_record_t: record
    valid: boolean;
    line: line_t;
  end;

  -- data array rows hold the line and value that the last fill of the way wrote
  row_t: record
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
    has_head: boolean;
    head: record_t;
    count: 0..RECORDS;
    timing: boolean;
    expired: boolean;
    expiry_issued: boolean;
  end;

  waiter_t: record
    tag: host_tag_t;
    epoch: epoch_t;
    has_next: boolean;
    next: record_t;
  end;

  fill_slot_t: record
    valid: boolean;
    issued: boolean;
    generation: generation_t;
    data: data_t;
  end;

  frame_kind_t: enum { READ_REQUEST, WRITE_REQUEST, READ_DATA, WRITE_DONE };

  frame_t: record
    kind: frame_kind_t;
    entry: entry_t;
    generation: generation_t;
    line: line_t;
    data: data_t;
    live: boolean;
  end;

var
  -- host and home agent
  host: array [host_tag_t] of host_tag_record_t;
  host_epoch: epoch_t;
  hold: array [line_t] of hold_t;
  latest: array [line_t] of data_t;
  known: array [line_t] of boolean;
  snoops_accepted: stamp_t;
  snoop_answer: boolean;

  -- host FIFOs
  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  snoop_valid: boolean;
  snoop_line: line_t;

  -- pipeline
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  tag_gap: 0..TAG_GAP;
  sweep_pending: boolean;
  snoops_executed: stamp_t;

  -- tags and data
  ways: array [way_t] of way_record_t;
  rows: array [way_t] of row_t;

  -- hit queue and response port
  hits: array [0..HIT_QUEUE_DEPTH-1] of hit_t;
  hit_count: 0..HIT_QUEUE_DEPTH;
  port: array [offset_t] of booking_t;

  -- miss table
  entries: array [entry_t] of entry_record_t;
  has_candidate: boolean;
  candidate: entry_t;
  waiters: array [record_t] of waiter_t;
  record_free: array [record_t] of boolean;
  fills: array [entry_t] of fill_slot_t;
  lag_has_head: array [entry_t] of boolean;
  lag_head: array [entry_t] of record_t;

  -- network and server
  to_server: array [0..TO_SERVER_DEPTH-1] of frame_t;
  to_server_count: 0..TO_SERVER_DEPTH;
  rx: array [0..RX_DEPTH-1] of frame_t;
  rx_count: 0..RX_DEPTH;
  memory: array [line_t] of data_t;

  -- budgets
  requests_left: 0..REQUESTS;
  snoops_left: 0..SNOOPS;
  resets_left: 0..HOST_RESETS;

-- helpers

function Bank(w: way_t): 0..1;
begin
  return w / 2;
end;

function IsRequest(s: stage_t): boolean;
begin
  return s.valid & (s.operation = LOAD | s.operation = STORE) & !s.dropped;
end;

function IsOpenRead(e: entry_t; line: line_t): boolean;
begin
  return entries[e].state = OPEN & entries[e].kind = READ & entries[e].line = line;
end;

function WriteInFlight(line: line_t): boolean;
begin
  return (exists i: 0..TO_SERVER_DEPTH-1 do
            i < to_server_count & to_server[i].kind = WRITE_REQUEST & to_server[i].line = line end)
       | (stage3.valid & stage3.operation = STORE & stage3.line = line)
       | (stage2.valid & stage2.operation = STORE & stage2.line = line & !stage2.dropped)
       | (stage1.valid & stage1.operation = STORE & stage1.line = line & !stage1.dropped);
end;

function StoreOutstanding(line: line_t): boolean;
begin
  return exists h: host_tag_t do host[h].state = STORING & host[h].line = line end;
end;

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

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- answers reach the host at once; the port bookings stand for their beats
procedure Answer(h: host_tag_t; epoch: epoch_t; kind: operation_t; ok: boolean; data: data_t);
begin
  assert epoch = host_epoch "a response to a request from before a host-port reset";
  assert host[h].state != IDLE & host[h].epoch = epoch "answer to a request that is not open";
  if kind = LOAD then
    assert host[h].state = LOADING "load answer to a store";
    if ok then
      assert host[h].either | data = host[h].expected "load returned an old value";
    end;
  else
    assert host[h].state = STORING "store answer to a load";
    if !ok then
      Unsettle(host[h].line);
    end;
  end;
  undefine host[h];
  host[h].state := IDLE;
end;

-- response port

function PortFree(first: offset_t; count: 0..HORIZON): boolean;
begin
  return forall k: offset_t do
    (k >= first & k < first + count) -> port[k].kind = NOBODY
  end;
end;

procedure Book(first: offset_t; count: 0..HORIZON; kind: owner_kind_t; e: entry_t);
begin
  for k: offset_t do
    if k >= first & k < first + count then
      assert port[k].kind = NOBODY "two operations write the response port in one cycle";
      port[k].kind := kind;
      if kind = FILL_ANSWER | kind = EXPIRY_ANSWER then
        port[k].entry := e;
      end;
    end;
  end;
end;

procedure CheckBooked(first: offset_t; count: 0..HORIZON; kind: owner_kind_t; e: entry_t);
begin
  for k: offset_t do
    if k >= first & k < first + count then
      assert port[k].kind = kind & port[k].entry = e "a port cycle written without a booking";
    end;
  end;
end;

-- loads that may still push onto an entry, counted when a fill or expiry books its answers
function LoadsInFlight(e: entry_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage1.valid & stage1.operation = LOAD & !stage1.dropped then n := n + 1; end;
  if stage2.valid & stage2.operation = LOAD & !stage2.dropped then n := n + 1; end;
  if IsRequest(stage3) & stage3.outcome = COALESCE & stage3.entry = e then n := n + 1; end;
  return n;
end;

-- no entry can have more waiters than there are records
function FillLines(e: entry_t): 0..RECORDS;
var n: 0..RECORDS+3;
begin
  n := entries[e].count;
  if FAULT != 4 then
    n := n + LoadsInFlight(e);
  end;
  if n > RECORDS then
    n := RECORDS;
  end;
  return n;
end;

-- reservations held by requests already in the pipeline

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function FreeRecords(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: record_t do
    if record_free[r] then n := n + 1; end;
  end;
  return n;
end;

function ReservedEntries(): 0..2;
var n: 0..2;
begin
  n := 0;
  if IsRequest(stage1) then n := n + 1; end;
  if IsRequest(stage2) then n := n + 1; end;
  return n;
end;

function ReservedRecords(): 0..3;
var n: 0..3;
begin
  n := ReservedEntries();
  if IsRequest(stage3) & stage3.outcome != HIT then n := n + 1; end;
  return n;
end;

function ReservedSlots(): 0..3;
var n: 0..3;
begin
  n := ReservedEntries();
  if IsRequest(stage3) & stage3.outcome = HIT then n := n + 1; end;
  return n;
end;

function RequestCanIssue(): boolean;
begin
  return request_count > 0 & !sweep_pending
       & FreeEntries() > ReservedEntries()
       & FreeRecords() > ReservedRecords()
       & HIT_QUEUE_DEPTH - hit_count > ReservedSlots();
end;

function PendingFill(): boolean;
begin
  return exists e: entry_t do fills[e].valid & !fills[e].issued end;
end;

function FirstPendingFill(): entry_t;
begin
  for e: entry_t do
    if fills[e].valid & !fills[e].issued then return e; end;
  end;
  error "no pending fill";
end;

function PendingExpiry(): boolean;
begin
  return exists e: entry_t do
    entries[e].state != FREE & entries[e].expired & !entries[e].expiry_issued
  end;
end;

function FirstPendingExpiry(): entry_t;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].expired & !entries[e].expiry_issued then return e; end;
  end;
  error "no pending expiry";
end;

-- cycles from a fill's issue to its first answer beat, as for a hit that bypasses the queue
function FillFirstBeat(): offset_t;
begin
  if FAULT = 2 then
    return 10;
  end;
  return 6;
end;

function FillCanIssue(e: entry_t): boolean;
begin
  if entries[e].state != FREE & entries[e].kind = READ then
    return PortFree(FillFirstBeat(), LINE_BEATS * FillLines(e));
  end;
  return PortFree(4, 1);
end;

-- the highest-priority operation waiting holds every one below it
function CanIssue(): boolean;
begin
  if tag_gap > 0 then
    return false;
  elsif PendingFill() then
    return FillCanIssue(FirstPendingFill());
  elsif PendingExpiry() then
    return PortFree(4, FillLines(FirstPendingExpiry()));
  elsif sweep_pending then
    return true;
  elsif snoop_valid then
    return PortFree(4, 1);
  else
    return RequestCanIssue();
  end;
end;

function HitQueueCanLeave(): boolean;
begin
  return hit_count > 0 & PortFree(3, LINE_BEATS);
end;

function Busy(): boolean;
begin
  return stage1.valid | stage2.valid | stage3.valid | hit_count > 0 | tag_gap > 0
       | rx_count > 0 | (exists k: offset_t do port[k].kind != NOBODY end) | CanIssue();
end;

-- ways that a queued hit, or the hit now in cycle 3, will still read
function HitReads(w: way_t): boolean;
begin
  if FAULT = 5 then
    return false;
  end;
  return (exists i: 0..HIT_QUEUE_DEPTH-1 do i < hit_count & hits[i].way = w end)
       | (IsRequest(stage3) & stage3.operation = LOAD & stage3.outcome = HIT & stage3.way = w);
end;

-- a row that no valid tag and no hit points at is dead, and is left undefined
procedure ForgetRow(w: way_t);
begin
  if !ways[w].valid
     & !(exists i: 0..HIT_QUEUE_DEPTH-1 do i < hit_count & hits[i].way = w end) then
    undefine rows[w];
    rows[w].valid := false;
  end;
end;

function FreeVictim(): boolean;
begin
  return exists w: way_t do !ways[w].valid & !HitReads(w) end;
end;

function FirstFreeVictim(): way_t;
begin
  for w: way_t do
    if !ways[w].valid & !HitReads(w) then return w; end;
  end;
  error "no free victim";
end;

function FillNeedsVictim(): boolean;
begin
  return stage2.valid & stage2.operation = FILL
       & entries[stage2.entry].state = OPEN & entries[stage2.entry].kind = READ
       & entries[stage2.entry].generation = stage2.generation;
end;

-- a response must come back within GENERATIONS-1 reuses of its entry; a frame that would
-- outlive that is taken as lost
procedure DropAncientFrames(e: entry_t; generation: generation_t);
begin
  for i: 0..TO_SERVER_DEPTH-1 do
    if i < to_server_count then
      if to_server[i].entry = e & to_server[i].generation = generation then
        assert !to_server[i].live "a live frame dropped";
        for j: 0..TO_SERVER_DEPTH-1 do
          if j >= i & j < TO_SERVER_DEPTH-1 then
            to_server[j] := to_server[j+1];
          end;
        end;
        undefine to_server[TO_SERVER_DEPTH-1];
        to_server_count := to_server_count - 1;
      end;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count then
      if rx[i].entry = e & rx[i].generation = generation then
        for j: 0..RX_DEPTH-1 do
          if j >= i & j < RX_DEPTH-1 then
            rx[j] := rx[j+1];
          end;
        end;
        undefine rx[RX_DEPTH-1];
        rx_count := rx_count - 1;
      end;
    end;
  end;
end;

procedure RetireFrames(e: entry_t);
begin
  for i: 0..TO_SERVER_DEPTH-1 do
    if i < to_server_count & to_server[i].entry = e then
      to_server[i].live := false;
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count & rx[i].entry = e then
      rx[i].live := false;
    end;
  end;
end;

procedure FreeEntry(e: entry_t);
var generation: generation_t;
begin
  RetireFrames(e);
  generation := (entries[e].generation + 1) % GENERATIONS;
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].generation := generation;
  DropAncientFrames(e, generation);
end;

-- the entry's age counts from here, so its expiry cannot issue before its first waiter is pushed
procedure QueueFrame(e: entry_t; kind: frame_kind_t; line: line_t; data: data_t);
var frame: frame_t;
begin
  assert to_server_count < TO_SERVER_DEPTH "request frame queue overflow";
  undefine frame;
  frame.kind := kind;
  frame.entry := e;
  frame.generation := entries[e].generation;
  frame.line := line;
  frame.live := true;
  if kind = WRITE_REQUEST then
    frame.data := data;
  end;
  to_server[to_server_count] := frame;
  to_server_count := to_server_count + 1;
  entries[e].timing := true;
end;

-- a push writes one record, with the old head as its next pointer
procedure Push(e: entry_t; h: host_tag_t; epoch: epoch_t; old_head_valid: boolean; old_head: record_t);
var r: record_t;
    found: boolean;
begin
  found := false;
  for k: record_t do
    if !found & record_free[k] then
      r := k;
      found := true;
    end;
  end;
  assert found "no free waiter record";
  record_free[r] := false;
  waiters[r].tag := h;
  waiters[r].epoch := epoch;
  waiters[r].has_next := old_head_valid;
  if old_head_valid then
    waiters[r].next := old_head;
  else
    undefine waiters[r].next;
  end;
  entries[e].has_head := true;
  entries[e].head := r;
  entries[e].count := entries[e].count + 1;
end;

-- walks an entry's list at its fill or expiry, answers every waiter and frees the records;
-- returns the number of waiters found
function Walk(e: entry_t; ok: boolean; data: data_t): 0..RECORDS;
var r: record_t;
    this: record_t;
    more: boolean;
    n: 0..RECORDS;
    kind: operation_t;
begin
  n := 0;
  more := entries[e].has_head;
  if more then
    r := entries[e].head;
  end;
  if entries[e].kind = READ then
    kind := LOAD;
  else
    kind := STORE;
  end;
  while more do
    assert !record_free[r] "a waiter list runs into a free record";
    Answer(waiters[r].tag, waiters[r].epoch, kind, ok, data);
    record_free[r] := true;
    n := n + 1;
    this := r;
    more := waiters[r].has_next;
    if more then
      r := waiters[r].next;
    end;
    undefine waiters[this];
  end;
  assert n = entries[e].count "a waiter was lost from its list";
  return n;
end;

-- host and environment

ruleset h: host_tag_t do
  ruleset l: line_t do

    ruleset d: data_t do
      rule "host issues store"
        host[h].state = IDLE & hold[l] = NOT_HELD & request_count < REQUEST_DEPTH & requests_left > 0
      ==>
      begin
        requests_left := requests_left - 1;
        host[h].state := STORING;
        host[h].line := l;
        host[h].epoch := host_epoch;
        requests[request_count].operation := STORE;
        requests[request_count].tag := h;
        requests[request_count].line := l;
        requests[request_count].data := d;
        requests[request_count].stamp := snoops_accepted;
        requests[request_count].epoch := host_epoch;
        request_count := request_count + 1;
        latest[l] := d;
        known[l] := true;
      end;
    end;

    rule "host issues load"
      host[h].state = IDLE & hold[l] = NOT_HELD & request_count < REQUEST_DEPTH & requests_left > 0
    ==>
    begin
      requests_left := requests_left - 1;
      host[h].state := LOADING;
      host[h].line := l;
      host[h].epoch := host_epoch;
      host[h].either := !known[l];
      if known[l] then
        host[h].expected := latest[l];
      end;
      requests[request_count].operation := LOAD;
      requests[request_count].tag := h;
      requests[request_count].line := l;
      requests[request_count].stamp := snoops_accepted;
      requests[request_count].epoch := host_epoch;
      request_count := request_count + 1;
    end;

  end;
end;

ruleset l: line_t do
  rule "host issues snoop"
    !snoop_valid & !snoop_answer & snoops_left > 0 & (forall k: line_t do hold[k] = NOT_HELD end)
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_valid := true;
    snoop_line := l;
    snoops_accepted := snoops_accepted + 1;
    hold[l] := SNOOPED;
  end;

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

rule "server takes frame"
  to_server_count > 0 & rx_count < RX_DEPTH
==>
var frame: frame_t;
begin
  frame := to_server[0];
  for i: 0..TO_SERVER_DEPTH-1 do
    if i < TO_SERVER_DEPTH-1 then
      to_server[i] := to_server[i+1];
    end;
  end;
  undefine to_server[TO_SERVER_DEPTH-1];
  to_server_count := to_server_count - 1;
  if frame.kind = READ_REQUEST then
    frame.kind := READ_DATA;
    frame.data := memory[frame.line];
  else
    memory[frame.line] := frame.data;
    frame.kind := WRITE_DONE;
    undefine frame.data;
  end;
  rx[rx_count] := frame;
  rx_count := rx_count + 1;
  Settle();
end;

ruleset e: entry_t do
  rule "entry times out"
    entries[e].state != FREE & entries[e].timing & !entries[e].expired
  ==>
  begin
    entries[e].expired := true;
  end;
end;

-- rst_host_n alone
rule "host-port reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for h: host_tag_t do
    if host[h].state = STORING then
      Unsettle(host[h].line);
    end;
    undefine host[h];
    host[h].state := IDLE;
  end;
  host_epoch := host_epoch + 1;
  for l: line_t do
    if hold[l] = SNOOPED then
      hold[l] := ANSWERED;
    end;
  end;
  snoops_accepted := 0;
  snoop_answer := false;
  undefine requests;
  request_count := 0;
  snoop_valid := false;
  undefine snoop_line;

  -- requests not yet allocated vanish, later ones finish without host effects
  if stage1.valid & stage1.operation != FILL & stage1.operation != EXPIRY & stage1.operation != SWEEP then
    ClearStage(stage1);
  end;
  if stage2.valid & stage2.operation != FILL & stage2.operation != EXPIRY & stage2.operation != SWEEP then
    ClearStage(stage2);
  end;
  if stage3.valid & stage3.operation != FILL & stage3.operation != EXPIRY & stage3.operation != SWEEP then
    stage3.dropped := true;
  end;
  undefine hits;
  hit_count := 0;
  for w: way_t do
    ForgetRow(w);
  end;

  if FAULT != 8 then
    for r: record_t do
      undefine waiters[r];
      record_free[r] := true;
    end;
  end;
  for e: entry_t do
    if entries[e].state != FREE then
      if FAULT != 8 then
        undefine entries[e].head;
        entries[e].has_head := false;
        entries[e].count := 0;
      end;
      if entries[e].state = OPEN & entries[e].kind = READ & FAULT != 9 then
        entries[e].state := CLOSED;
      end;
    end;
  end;
  snoops_executed := 0;
  sweep_pending := FAULT != 9;
  Settle();
end;

-- one core cycle: the issue decision and all bookings use the state at the start of the cycle

procedure StartRequestStage(var s: stage_t);
begin
  s.has_way := false;
  for w: way_t do
    if ways[w].valid & ways[w].line = s.line then
      s.has_way := true;
      s.way := w;
    end;
  end;
end;

procedure Allocate(e: entry_t; kind: entry_kind_t; state: entry_state_t; line: line_t);
begin
  assert entries[e].state = FREE "the free entry was given twice";
  entries[e].state := state;
  entries[e].kind := kind;
  entries[e].line := line;
  entries[e].has_head := false;
  undefine entries[e].head;
  entries[e].count := 0;
  entries[e].timing := false;
  entries[e].expired := false;
  entries[e].expiry_issued := false;
end;

procedure CloseOpenRead(line: line_t);
begin
  for k: entry_t do
    if IsOpenRead(k, line) then
      entries[k].state := CLOSED;
    end;
  end;
end;

procedure PushWaiter(e: entry_t; h: host_tag_t; epoch: epoch_t);
var head_valid: boolean;
    head: record_t;
begin
  if FAULT = 7 & !isundefined(lag_has_head[e]) then
    head_valid := lag_has_head[e];
    if head_valid then
      head := lag_head[e];
    end;
  else
    head_valid := entries[e].has_head;
    if head_valid then
      head := entries[e].head;
    end;
  end;
  Push(e, h, epoch, head_valid, head);
end;

ruleset v: way_t do
  rule "core cycle"
    Busy()
    & (FillNeedsVictim() & !FreeVictim() -> (ways[v].valid & !HitReads(v)))
    & (!(FillNeedsVictim() & !FreeVictim()) -> v = 0)
  ==>
  var start_free: array [entry_t] of boolean;
      start_has_head: array [entry_t] of boolean;
      start_head: array [entry_t] of record_t;
      needs_victim: boolean;
      victim: way_t;
      tag_reads: 0..1;
      tag_writes: 0..1;
      read_bank: 0..1;
      data_read: boolean;
      hit: hit_t;
      allocated: boolean;
      issue: stage_t;
      e: entry_t;
      n: 0..RECORDS;
      found: boolean;
      next: entry_t;
  begin
    for k: entry_t do
      start_free[k] := entries[k].state = FREE;
      if FAULT = 7 & entries[k].state != FREE then
        start_has_head[k] := entries[k].has_head;
        if entries[k].has_head then
          start_head[k] := entries[k].head;
        end;
      end;
    end;
    allocated := false;
    data_read := false;

    -- victim, from the tags read in cycle 1, never a way that a hit will still read
    needs_victim := FillNeedsVictim();
    if needs_victim then
      assert FreeVictim() | (exists w: way_t do ways[w].valid & !HitReads(w) end) "no victim";
      if FreeVictim() then
        victim := FirstFreeVictim();
      else
        victim := v;
      end;
    end;

    -- single-port tags: cycle 1 reads, cycle 3 writes
    tag_reads := 0;
    if stage1.valid & stage1.operation != EXPIRY & stage1.operation != SWEEP then
      tag_reads := 1;
    end;
    tag_writes := 0;
    if stage3.valid
       & (stage3.operation = SWEEP
          | ((stage3.operation = STORE | stage3.operation = SNOOP
              | (stage3.operation = FILL & stage3.current)) & stage3.has_way)) then
      tag_writes := 1;
    end;
    assert tag_reads + tag_writes <= 1 "a tag write meets a tag read";

    -- issue: fills, expiries, the sweep, snoops, then requests
    undefine issue;
    issue.valid := false;
    if CanIssue() then
      issue.valid := true;
      issue.dropped := false;
      if PendingFill() then
        e := FirstPendingFill();
        issue.operation := FILL;
        issue.entry := e;
        issue.generation := fills[e].generation;
        fills[e].issued := true;
        if entries[e].state != FREE & entries[e].kind = READ then
          Book(FillFirstBeat(), LINE_BEATS * FillLines(e), FILL_ANSWER, e);
        else
          Book(4, 1, FILL_ANSWER, e);
        end;
      elsif PendingExpiry() then
        e := FirstPendingExpiry();
        issue.operation := EXPIRY;
        issue.entry := e;
        issue.generation := entries[e].generation;
        entries[e].expiry_issued := true;
        Book(4, FillLines(e), EXPIRY_ANSWER, e);
      elsif sweep_pending then
        issue.operation := SWEEP;
        sweep_pending := false;
      elsif snoop_valid then
        issue.operation := SNOOP;
        issue.line := snoop_line;
        Book(4, 1, SNOOP_ANSWER, 0);
        snoop_valid := false;
        undefine snoop_line;
      else
        issue.operation := requests[0].operation;
        issue.tag := requests[0].tag;
        issue.line := requests[0].line;
        issue.stamp := requests[0].stamp;
        issue.epoch := requests[0].epoch;
        if requests[0].operation = STORE then
          issue.data := requests[0].data;
        end;
        for i: 0..REQUEST_DEPTH-1 do
          if i < REQUEST_DEPTH-1 then
            requests[i] := requests[i+1];
          end;
        end;
        undefine requests[REQUEST_DEPTH-1];
        request_count := request_count - 1;
      end;
      if issue.operation != LOAD then
        if FAULT = 1 then
          tag_gap := 1;
        else
          tag_gap := TAG_GAP;
        end;
      end;
    elsif tag_gap > 0 then
      tag_gap := tag_gap - 1;
    end;

    -- hit queue: the head leaves for its data read once its four port cycles are free
    if HitQueueCanLeave() then
      hit := hits[0];
      for i: 0..HIT_QUEUE_DEPTH-1 do
        if i < HIT_QUEUE_DEPTH-1 then
          hits[i] := hits[i+1];
        end;
      end;
      undefine hits[HIT_QUEUE_DEPTH-1];
      hit_count := hit_count - 1;
      Book(3, LINE_BEATS, HIT_LINE, 0);
      data_read := true;
      read_bank := Bank(hit.way);
      assert rows[hit.way].valid & rows[hit.way].line = hit.line "a hit read another line's data";
      Answer(hit.tag, hit.epoch, LOAD, true, rows[hit.way].data);
      ForgetRow(hit.way);
    end;

    -- cycle 2: compare, CAM match and allocate
    if stage2.valid then
      if stage2.operation = LOAD then
        StartRequestStage(stage2);
        if stage2.has_way then
          stage2.outcome := HIT;
        elsif exists k: entry_t do IsOpenRead(k, stage2.line) end then
          stage2.outcome := COALESCE;
          for k: entry_t do
            if IsOpenRead(k, stage2.line) then
              stage2.entry := k;
            end;
          end;
        else
          -- a load ordered ahead of a snoop that has run takes a closed entry
          stage2.outcome := ALLOCATE;
          assert has_candidate "the free entry was given twice";
          stage2.entry := candidate;
          allocated := true;
          if snoops_executed > stage2.stamp & FAULT != 6 then
            Allocate(candidate, READ, CLOSED, stage2.line);
          else
            Allocate(candidate, READ, OPEN, stage2.line);
          end;
        end;
      elsif stage2.operation = STORE then
        StartRequestStage(stage2);
        CloseOpenRead(stage2.line);
        stage2.outcome := ALLOCATE;
        assert has_candidate "the free entry was given twice";
        stage2.entry := candidate;
        allocated := true;
        Allocate(candidate, WRITE, OPEN, stage2.line);
      elsif stage2.operation = SNOOP then
        StartRequestStage(stage2);
        CloseOpenRead(stage2.line);
        if !stage2.dropped then
          snoops_executed := snoops_executed + 1;
        end;
      elsif stage2.operation = FILL then
        e := stage2.entry;
        stage2.current := entries[e].state != FREE & entries[e].generation = stage2.generation;
        stage2.has_way := needs_victim;
        if needs_victim then
          stage2.way := victim;
        end;
      elsif stage2.operation = EXPIRY then
        e := stage2.entry;
        stage2.current := entries[e].state != FREE & entries[e].generation = stage2.generation
                        & entries[e].timing;
      end;
    end;

    -- parser: one response a cycle, held while its entry's fill slot is busy
    if rx_count > 0 then
      e := rx[0].entry;
      if !fills[e].valid then
        if entries[e].state != FREE & entries[e].generation = rx[0].generation & entries[e].timing
           & entries[e].line = rx[0].line
           & ((rx[0].kind = READ_DATA & entries[e].kind = READ)
              | (rx[0].kind = WRITE_DONE & entries[e].kind = WRITE)) then
          assert rx[0].live "a response from an earlier use matched";
          entries[e].timing := false;
          fills[e].valid := true;
          fills[e].issued := false;
          fills[e].generation := rx[0].generation;
          if rx[0].kind = READ_DATA then
            fills[e].data := rx[0].data;
          end;
        else
          assert !rx[0].live "the parser dropped a current response";
        end;
        for i: 0..RX_DEPTH-1 do
          if i < RX_DEPTH-1 then
            rx[i] := rx[i+1];
          end;
        end;
        undefine rx[RX_DEPTH-1];
        rx_count := rx_count - 1;
      end;
    end;

    -- cycle 3: hit queue or bypass, waiter push, frame, tag and data writes
    if stage3.valid then
      if stage3.operation = LOAD then
        if !stage3.dropped then
          if stage3.outcome = HIT then
            if hit_count = 0 & !data_read & PortFree(3, LINE_BEATS) then
              Book(3, LINE_BEATS, HIT_LINE, 0);
              data_read := true;
              read_bank := Bank(stage3.way);
              assert rows[stage3.way].valid & rows[stage3.way].line = stage3.line
                     "a hit read another line's data";
              Answer(stage3.tag, stage3.epoch, LOAD, true, rows[stage3.way].data);
            else
              assert hit_count < HIT_QUEUE_DEPTH "hit queue overflow";
              hits[hit_count].tag := stage3.tag;
              hits[hit_count].epoch := stage3.epoch;
              hits[hit_count].line := stage3.line;
              hits[hit_count].way := stage3.way;
              hit_count := hit_count + 1;
            end;
          else
            PushWaiter(stage3.entry, stage3.tag, stage3.epoch);
          end;
        end;
        if stage3.outcome = ALLOCATE then
          QueueFrame(stage3.entry, READ_REQUEST, stage3.line, 0);
        end;
      elsif stage3.operation = STORE then
        if stage3.has_way then
          undefine ways[stage3.way];
          ways[stage3.way].valid := false;
          ForgetRow(stage3.way);
        end;
        if !stage3.dropped then
          PushWaiter(stage3.entry, stage3.tag, stage3.epoch);
        end;
        QueueFrame(stage3.entry, WRITE_REQUEST, stage3.line, stage3.data);
      elsif stage3.operation = SNOOP then
        if stage3.has_way then
          undefine ways[stage3.way];
          ways[stage3.way].valid := false;
          ForgetRow(stage3.way);
        end;
        if !stage3.dropped then
          snoop_answer := true;
        end;
      elsif stage3.operation = FILL then
        e := stage3.entry;
        if stage3.current then
          if stage3.has_way then
            assert !(exists w: way_t do ways[w].valid & ways[w].line = entries[e].line end)
                   "a line in two ways";
            ways[stage3.way].valid := true;
            ways[stage3.way].line := entries[e].line;
            rows[stage3.way].valid := true;
            rows[stage3.way].line := entries[e].line;
            rows[stage3.way].data := fills[e].data;
            assert !(data_read & read_bank = Bank(stage3.way))
                   "a data read meets a fill's data write in one bank";
          end;
          if entries[e].kind = READ then
            n := Walk(e, true, fills[e].data);
            CheckBooked(FillFirstBeat() - 3, LINE_BEATS * n, FILL_ANSWER, e);
          else
            n := Walk(e, true, 0);
            CheckBooked(1, n, FILL_ANSWER, e);
          end;
          FreeEntry(e);
        end;
        undefine fills[e];
        fills[e].valid := false;
      elsif stage3.operation = EXPIRY then
        e := stage3.entry;
        if stage3.current then
          n := Walk(e, false, 0);
          CheckBooked(1, n, EXPIRY_ANSWER, e);
          FreeEntry(e);
        end;
      elsif stage3.operation = SWEEP then
        for w: way_t do
          undefine ways[w];
          ways[w].valid := false;
          ForgetRow(w);
        end;
      end;
    end;

    -- next candidate, chosen a cycle ahead from the free entries other than the current one
    if allocated | !has_candidate then
      found := false;
      for k: entry_t do
        if !found & start_free[k] & (FAULT = 3 | !allocated | k != candidate) then
          next := k;
          found := true;
        end;
      end;
      has_candidate := found;
      if found then
        candidate := next;
      else
        undefine candidate;
      end;
    end;

    -- a head read from the macro would show the list as it stood a cycle earlier
    if FAULT = 7 then
      for k: entry_t do
        if start_free[k] then
          undefine lag_has_head[k];
          undefine lag_head[k];
        else
          lag_has_head[k] := start_has_head[k];
          if start_has_head[k] then
            lag_head[k] := start_head[k];
          else
            undefine lag_head[k];
          end;
        end;
      end;
    end;

    -- advance
    stage3 := stage2;
    stage2 := stage1;
    stage1 := issue;
    for k: offset_t do
      if k < HORIZON-1 then
        port[k] := port[k+1];
      end;
    end;
    undefine port[HORIZON-1];
    port[HORIZON-1].kind := NOBODY;
    Settle();
  end;
end;

startstate "start"
begin
  for h: host_tag_t do
    undefine host[h];
    host[h].state := IDLE;
  end;
  host_epoch := 0;
  for l: line_t do
    hold[l] := NOT_HELD;
    memory[l] := 0;
    latest[l] := 0;
    known[l] := true;
  end;
  snoops_accepted := 0;
  snoop_answer := false;
  undefine requests;
  request_count := 0;
  snoop_valid := false;
  undefine snoop_line;
  ClearStage(stage1);
  ClearStage(stage2);
  ClearStage(stage3);
  tag_gap := 0;
  sweep_pending := false;
  snoops_executed := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    undefine rows[w];
    rows[w].valid := false;
  end;
  undefine hits;
  hit_count := 0;
  for k: offset_t do
    undefine port[k];
    port[k].kind := NOBODY;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].generation := 0;
    undefine fills[e];
    fills[e].valid := false;
  end;
  has_candidate := true;
  candidate := 0;
  undefine lag_has_head;
  undefine lag_head;
  for r: record_t do
    undefine waiters[r];
    record_free[r] := true;
  end;
  undefine to_server;
  to_server_count := 0;
  undefine rx;
  rx_count := 0;
  requests_left := REQUESTS;
  snoops_left := SNOOPS;
  resets_left := HOST_RESETS;
end;

function Quiet(): boolean;
begin
  return (forall h: host_tag_t do host[h].state = IDLE end)
       & (forall l: line_t do hold[l] = NOT_HELD end)
       & !snoop_answer & request_count = 0 & !snoop_valid & !Busy()
       & (forall e: entry_t do entries[e].state = FREE end)
       & to_server_count = 0;
end;

-- every rule spends budget or moves work on, and the clock stops when nothing can move,
-- so a state with nothing enabled that is not quiet is a deadlock
rule "quiet"
  Quiet()
==>
begin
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

