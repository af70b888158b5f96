-- LSU request pipeline, cycle by cycle

const
  THREADS: 2;
  REQUEST_LINES: 2;
  LINES: 3;
  WAYS: 2;
  PIPES: 2;
  ENTRIES: 2;
  LOAD_SLOTS: 1;
  STORE_SLOTS: 3;
  QUEUE_SLOTS: 4;
  OPERATIONS: 2;
  AGES: 4;
  CHOICES: 9;
  TICK_STALL: 3;
  STALL_LIMIT: 8;

  -- With PRELOAD_VICTIM, way 0 starts with a dirty line that no request asks
  -- for, so a miss can evict it. READ_ERRORS R beats may carry an error, and
  -- with UNMAPPED_LINE every R beat of line 1 does.
  PRELOAD_VICTIM: false;
  READ_ERRORS: 1;
  UNMAPPED_LINE: false;

  -- Corrections at T of the ordering records
  FIX_PREVIOUS: true;
  FIX_SAME_CYCLE: true;
  FIX_CLEARS: true;
  FIX_STORE_LIST: true;

  -- A finished fill leaves the line match at the end of its bubble's I cycle
  FIX_LINE_MATCH: true;

  -- A failed fill discards its stores instead of sending them to look up
  -- again
  FIX_ERROR_DISCARD: true;

type
  thread_t: 0..THREADS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  pipe_t: 0..PIPES-1;
  entry_t: 0..ENTRIES-1;
  entry_index_t: 0..ENTRIES;
  load_slot_t: 0..LOAD_SLOTS-1;
  load_index_t: 0..LOAD_SLOTS;
  store_slot_t: 0..STORE_SLOTS-1;
  queue_slot_t: 0..QUEUE_SLOTS-1;
  queue_count_t: 0..QUEUE_SLOTS;
  age_t: 0..AGES;
  real_age_t: 1..AGES;
  operation_t: 0..OPERATIONS;
  choice_t: 0..CHOICES-1;

  -- A word holds the age of the last store written to it, 0 for the L2's
  -- first copy. A load that returns undefined data records FAILED_VALUE.
  value_t: 0..AGES+1;
  ages_r: array [real_age_t] of boolean;

  reason_t: enum { WAIT_OLDER_LOAD, WAIT_WRITEBACK, WAIT_QUOTA, WAIT_ENTRY, WAIT_WAY };
  kind_t: enum { SLOT_EMPTY, SLOT_FILL, SLOT_READOUT, SLOT_LOAD, SLOT_STORE };
  source_t: enum { FROM_PORT, FROM_BUFFER, FROM_QUEUE };
  operation_kind_t: enum { OPERATION_LOAD, OPERATION_STORE, OPERATION_DISCARDED };

  request_r: record
    kind: kind_t;
    thread: thread_t;
    line: line_t;
    age: age_t;
    source: source_t;
    slot: load_slot_t;
    entry: entry_t;
    -- What I read for the request
    matched: boolean;
    match: entry_t;
    older_loads: ages_r;
    queue_flag: boolean;
  end;

  way_r: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: value_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_VICTIM, ENTRY_READOUT, ENTRY_REQUEST, ENTRY_READING,
                        ENTRY_BEAT, ENTRY_COMPLETE, ENTRY_SCHEDULED, ENTRY_CLOSED, ENTRY_REPLAY };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    owner: thread_t;
    failed: boolean;
    data: value_t;
    victim_line: line_t;
    matchable: boolean;
  end;

  writeback_state_t: enum { WRITEBACK_FREE, WRITEBACK_RESERVED, WRITEBACK_WAIT };
  writeback_r: record
    state: writeback_state_t;
    line: line_t;
    data: value_t;
  end;

  load_state_t: enum { LOAD_FREE, LOAD_MERGED, LOAD_WAITING, LOAD_READY, LOAD_INFLIGHT };
  load_r: record
    state: load_state_t;
    line: line_t;
    age: age_t;
    entry: entry_t;
    reason: reason_t;
    older_loads: ages_r;
    failed: boolean;
  end;

  queued_r: record
    thread: thread_t;
    line: line_t;
    age: age_t;
  end;

  store_state_t: enum { STORE_PIPE, STORE_MERGED, STORE_WAITING, STORE_RELOOKUP, STORE_READY, STORE_DRAINING,
                        STORE_DISCARDED };
  store_r: record
    valid: boolean;
    state: store_state_t;
    thread: thread_t;
    line: line_t;
    age: age_t;
    way: way_t;
    entry: entry_t;
    reason: reason_t;
    list: ages_r;
    sent_back: boolean;
  end;

  drain_r: record
    valid: boolean;
    age: age_t;
    line: line_t;
    way: way_t;
    data: value_t;
  end;

  allocation_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    way: way_t;
  end;

  outcome_t: enum { OUT_NONE, OUT_READ, OUT_BANK_LOST, OUT_ORDER, OUT_QUEUE, OUT_HIT_STORE,
                    OUT_JOIN, OUT_ALLOCATE, OUT_ALLOCATION_LOST, OUT_WAIT, OUT_RELOOKUP };

var
  stage_i: array [pipe_t] of request_r;
  stage_t: array [pipe_t] of request_r;
  staged: request_r;
  staged_pipe: pipe_t;
  turn: pipe_t;
  store_turn: boolean;
  round_robin: thread_t;
  slot_pointer: array [thread_t] of load_slot_t;
  ready: array [pipe_t] of boolean;
  loads: array [thread_t] of array [load_slot_t] of load_r;
  queue: array [queue_slot_t] of queued_r;
  queue_count: queue_count_t;
  queue_replaying: boolean;
  stores: array [store_slot_t] of store_r;
  drains: array [0..1] of drain_r;
  entries: array [entry_t] of entry_r;
  writeback: writeback_r;
  cache: array [way_t] of way_r;
  memory: array [line_t] of value_t;
  golden: array [line_t] of value_t;
  beat_pin: entry_index_t;
  beat_middle: entry_index_t;
  beat_write: entry_index_t;
  bubble_next: kind_t;
  bubble_entry: entry_t;
  last_allocation: allocation_r;
  last_victim: 0..WAYS;
  priority: thread_t;
  quota: array [thread_t] of 1..ENTRIES;
  operation_kind: array [real_age_t] of operation_kind_t;
  operation_thread: array [real_age_t] of thread_t;
  operation_line: array [real_age_t] of line_t;
  returned: array [real_age_t] of value_t;
  issued: array [thread_t] of operation_t;
  next_age: 1..AGES+1;
  errors_left: 0..1;
  stall: 0..STALL_LIMIT;

  -- Inputs of the next cycle, chosen before it
  inputs_set: boolean;
  beat: entry_index_t;
  beat_error: boolean;
  response: boolean;
  pick: way_t;
  ticking: boolean;

-- Empty records

procedure ClearRequest(var r: request_r);
begin
  undefine r;
  r.kind := SLOT_EMPTY;
end;

procedure ClearLoad(t: thread_t; s: load_slot_t);
begin
  undefine loads[t][s];
  loads[t][s].state := LOAD_FREE;
end;

procedure ClearStore(i: store_slot_t);
begin
  undefine stores[i];
  stores[i].valid := false;
end;

procedure RemoveStore(index: store_slot_t);
begin
  for i: store_slot_t do
    if i >= index & i < STORE_SLOTS - 1 then
      stores[i] := stores[i + 1];
    endif;
  endfor;
  ClearStore(STORE_SLOTS - 1);
end;

-- The head leaves the queue once it reads or takes a load-buffer entry
procedure PopQueue(g: real_age_t);
begin
  assert queue_replaying & queue_count > 0 & queue[0].age = g "queue head changed while it was replayed";
  for k: queue_slot_t do
    if k < QUEUE_SLOTS - 1 then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[QUEUE_SLOTS - 1];
  queue_count := queue_count - 1;
  queue_replaying := false;
end;

procedure ClearDrain(var d: drain_r);
begin
  undefine d;
  d.valid := false;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
end;

procedure ClearAges(var a: ages_r);
begin
  for g: real_age_t do
    a[g] := false;
  endfor;
end;

function AnyAge(a: ages_r): boolean;
begin
  return exists g: real_age_t do a[g] endexists;
end;

-- Table queries

function Unmapped(a: line_t): boolean;
begin
  return UNMAPPED_LINE & a = 1;
end;

-- A value written by a store that was later discarded
function Discarded(value: value_t): boolean;
begin
  return value != 0 & value <= AGES & operation_kind[value] = OPERATION_DISCARDED;
end;

function Busy(e: entry_t): boolean;
begin
  return entries[e].state != ENTRY_FREE;
end;

-- An entry wakes its loads at the end of its bubble's I cycle
function Closed(e: entry_t): boolean;
begin
  return entries[e].state = ENTRY_CLOSED | entries[e].state = ENTRY_REPLAY;
end;

function InLineMatch(e: entry_t; a: line_t): boolean;
begin
  return Busy(e) & entries[e].line = a & entries[e].matchable;
end;

function LineMatch(a: line_t): entry_index_t;
begin
  for e: entry_t do
    if InLineMatch(e, a) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function QuotaUsed(t: thread_t): 0..ENTRIES;
var
  used: 0..ENTRIES;
begin
  used := 0;
  for e: entry_t do
    if Busy(e) & entries[e].owner = t then
      used := used + 1;
    endif;
  endfor;
  return used;
end;

function AnyFreeEntry(): boolean;
begin
  return exists e: entry_t do !Busy(e) endexists;
end;

function FirstFreeEntry(): entry_t;
begin
  for e: entry_t do
    if !Busy(e) then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function StoreIndex(g: age_t): store_slot_t;
begin
  for i: store_slot_t do
    if stores[i].valid & stores[i].age = g then
      return i;
    endif;
  endfor;
  error "store is not in the buffer";
end;

function StoresFree(): 0..STORE_SLOTS;
var
  free: 0..STORE_SLOTS;
begin
  free := 0;
  for i: store_slot_t do
    if !stores[i].valid then
      free := free + 1;
    endif;
  endfor;
  return free;
end;

function FreeLoadSlot(t: thread_t): load_index_t;
begin
  for s: load_slot_t do
    if loads[t][s].state = LOAD_FREE then
      return s;
    endif;
  endfor;
  return LOAD_SLOTS;
end;

function InBuffers(t: thread_t; g: real_age_t): boolean;
begin
  for s: load_slot_t do
    if loads[t][s].state != LOAD_FREE & loads[t][s].age = g then
      return true;
    endif;
  endfor;
  for k: queue_slot_t do
    if k < queue_count & queue[k].age = g then
      return true;
    endif;
  endfor;
  return false;
end;

function QueueHolds(t: thread_t; g: age_t): boolean;
begin
  for k: queue_slot_t do
    if k < queue_count & queue[k].thread = t & queue[k].age < g then
      return true;
    endif;
  endfor;
  return false;
end;

-- A dirty victim counts from its allocation until its B response
function LineInWriteback(a: line_t): boolean;
begin
  for e: entry_t do
    if (entries[e].state = ENTRY_VICTIM | entries[e].state = ENTRY_READOUT) & entries[e].victim_line = a then
      return true;
    endif;
  endfor;
  return writeback.state = WRITEBACK_WAIT & writeback.line = a;
end;

function Reserved(w: way_t): boolean;
begin
  return exists e: entry_t do Busy(e) & entries[e].way = w endexists;
end;

function HeldByStore(w: way_t; draining: boolean): boolean;
begin
  for i: store_slot_t do
    if stores[i].valid
       & ((draining & stores[i].state = STORE_DRAINING) | (!draining & stores[i].state = STORE_READY))
       & stores[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

-- The oldest store that has not started to drain
function HeadStore(g: age_t): boolean;
begin
  for i: store_slot_t do
    if stores[i].valid & stores[i].state != STORE_DRAINING then
      return stores[i].age = g;
    endif;
  endfor;
  return false;
end;

function WayEligible(w: way_t; head: boolean): boolean;
begin
  return !Reserved(w) & !HeldByStore(w, true) & (head | !HeldByStore(w, false));
end;

function AnyWayEligible(head: boolean): boolean;
begin
  return exists w: way_t do WayEligible(w, head) endexists;
end;

-- Victim group: 0 invalid, 1 valid and held by no store, 2 held by younger
-- stores (oldest store only), 3 not eligible
function VictimGroup(w: way_t; head: boolean): 0..3;
begin
  if !WayEligible(w, head) then
    return 3;
  elsif !cache[w].valid then
    return 0;
  elsif !HeldByStore(w, false) then
    return 1;
  endif;
  return 2;
end;

-- The pick stands for the LFSR's start way within the best group
function ChooseVictim(head: boolean; pick: way_t): way_t;
var
  best: 0..3;
begin
  best := 3;
  for w: way_t do
    if VictimGroup(w, head) < best then
      best := VictimGroup(w, head);
    endif;
  endfor;
  if VictimGroup(pick, head) = best then
    return pick;
  endif;
  for w: way_t do
    if VictimGroup(w, head) = best then
      return w;
    endif;
  endfor;
  error "no eligible way";
end;

function Hit(a: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = a endexists;
end;

function HitWay(a: line_t): way_t;
begin
  for w: way_t do
    if cache[w].valid & cache[w].line = a then
      return w;
    endif;
  endfor;
  error "line is not cached";
end;

-- A load waits for a free entry until it joins or allocates
function EntryWaiter(): boolean;
begin
  return exists t: thread_t do exists s: load_slot_t do
           loads[t][s].state != LOAD_FREE & loads[t][s].state != LOAD_MERGED
           & !isundefined(loads[t][s].reason) & loads[t][s].reason = WAIT_ENTRY
         endexists endexists;
end;

-- Older loads of a thread to a line in the load buffer, and in the queue
procedure OlderLoads(t: thread_t; a: line_t; g: age_t; with_queue: boolean; var found: ages_r);
begin
  ClearAges(found);
  for s: load_slot_t do
    if loads[t][s].state != LOAD_FREE & loads[t][s].line = a & loads[t][s].age < g then
      found[loads[t][s].age] := true;
    endif;
  endfor;
  if with_queue then
    for k: queue_slot_t do
      if k < queue_count & queue[k].thread = t & queue[k].line = a & queue[k].age < g then
        found[queue[k].age] := true;
      endif;
    endfor;
  endif;
end;

-- Read the tables at I
procedure Snapshot(var r: request_r);
var
  m: entry_index_t;
begin
  m := LineMatch(r.line);
  r.matched := m != ENTRIES;
  if r.matched then
    r.match := m;
  else
    undefine r.match;
  endif;
  OlderLoads(r.thread, r.line, r.age, r.kind = SLOT_STORE, r.older_loads);
  r.queue_flag := r.kind = SLOT_LOAD & r.source = FROM_PORT & QueueHolds(r.thread, r.age);
end;

-- A load that reads clears its bit in every record held in the buffers
procedure ClearRecordBit(g: real_age_t);
begin
  for t: thread_t do
    for s: load_slot_t do
      if loads[t][s].state != LOAD_FREE then
        loads[t][s].older_loads[g] := false;
      endif;
    endfor;
  endfor;
  for i: store_slot_t do
    if stores[i].valid then
      stores[i].list[g] := false;
    endif;
  endfor;
end;

-- Data checks for a load that reads the macro at the end of its T cycle
procedure ReadValue(t: thread_t; a: line_t; g: real_age_t);
var
  value: value_t;
  forwarded: boolean;
  w: way_t;
begin
  -- Forward from the youngest older store of the thread to the word
  forwarded := false;
  for i: store_slot_t do
    if stores[i].valid & stores[i].state != STORE_DISCARDED
       & stores[i].thread = t & stores[i].line = a & stores[i].age < g then
      forwarded := true;
      value := stores[i].age;
    endif;
  endfor;
  if !forwarded then
    assert Hit(a) "load reads a way that does not hold its line";
    w := HitWay(a);
    assert cache[w].data = golden[a] "load returns a stale value";
    value := cache[w].data;
  endif;

  if value != 0 then
    assert !(operation_thread[value] = t & value > g) "load sees a younger store of its thread";
  endif;
  for h: real_age_t do
    if h != g & !isundefined(returned[h]) & returned[h] != AGES + 1
       & !Discarded(value) & !Discarded(returned[h])
       & operation_kind[h] = OPERATION_LOAD & operation_thread[h] = t & operation_line[h] = a then
      if h < g then
        assert value >= returned[h] "a younger load returns an older value than an older load";
      else
        assert value <= returned[h] "an older load returns a newer value than a younger load";
      endif;
    endif;
  endfor;
  returned[g] := value;
end;

procedure ReadCheck(t: thread_t; a: line_t; g: real_age_t; failed: boolean);
begin
  if failed then
    returned[g] := AGES + 1;
  else
    ReadValue(t, a, g);
  endif;
end;

-- Waiting reasons, checked when an entry frees, a B arrives and on the tick
function Cleared(reason: reason_t; t: thread_t; a: line_t; head: boolean): boolean;
begin
  switch reason
  case WAIT_WRITEBACK:
    return !LineInWriteback(a);
  case WAIT_QUOTA:
    return QuotaUsed(t) < quota[t];
  case WAIT_ENTRY:
    return AnyFreeEntry();
  case WAIT_WAY:
    return AnyWayEligible(head);
  else
    return false;
  endswitch;
end;

function Idle(r: request_r): boolean;
begin
  return r.kind = SLOT_EMPTY | r.kind = SLOT_FILL | r.kind = SLOT_READOUT;
end;

function NothingPending(): boolean;
begin
  return (forall t: thread_t do forall s: load_slot_t do loads[t][s].state = LOAD_FREE endforall endforall)
       & (forall i: store_slot_t do !stores[i].valid endforall)
       & queue_count = 0 & Idle(staged)
       & (forall p: pipe_t do Idle(stage_i[p]) & Idle(stage_t[p]) endforall);
end;

-- Older of the two requests at T: port 0, unless pipe 1 holds a replay and
-- pipe 0 a new request
function OlderPipe(): pipe_t;
begin
  if (stage_t[0].kind = SLOT_LOAD | stage_t[0].kind = SLOT_STORE)
     & (stage_t[1].kind = SLOT_LOAD | stage_t[1].kind = SLOT_STORE)
     & stage_t[1].source != FROM_PORT & stage_t[0].source = FROM_PORT then
    return 1;
  endif;
  return 0;
end;

startstate "reset"
begin
  for p: pipe_t do
    ClearRequest(stage_i[p]);
    ClearRequest(stage_t[p]);
    ready[p] := true;
  endfor;
  ClearRequest(staged);
  undefine staged_pipe;
  turn := 0;
  store_turn := false;
  round_robin := 0;
  for t: thread_t do
    slot_pointer[t] := 0;
  endfor;
  for t: thread_t do
    for s: load_slot_t do
      ClearLoad(t, s);
    endfor;
    issued[t] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  queue_replaying := false;
  quota[0] := 1;
  quota[1] := ENTRIES;
  for i: store_slot_t do
    ClearStore(i);
  endfor;
  ClearDrain(drains[0]);
  ClearDrain(drains[1]);
  for e: entry_t do
    ClearEntry(e);
  endfor;
  undefine writeback;
  writeback.state := WRITEBACK_FREE;

  -- Way 1 holds line 0
  for a: line_t do
    memory[a] := 0;
    golden[a] := 0;
  endfor;
  if PRELOAD_VICTIM then
    cache[0].valid := true;
    cache[0].dirty := true;
    cache[0].line := LINES - 1;
    cache[0].data := 0;
  else
    cache[0].valid := false;
    cache[0].dirty := false;
    undefine cache[0].line;
    undefine cache[0].data;
  endif;
  cache[1].valid := true;
  cache[1].dirty := false;
  cache[1].line := 0;
  cache[1].data := 0;

  beat_pin := ENTRIES;
  beat_middle := ENTRIES;
  beat_write := ENTRIES;
  bubble_next := SLOT_EMPTY;
  undefine bubble_entry;
  undefine last_allocation;
  last_allocation.valid := false;
  last_victim := WAYS;
  priority := 0;
  undefine operation_kind;
  undefine operation_thread;
  undefine operation_line;
  undefine returned;
  next_age := 1;
  errors_left := READ_ERRORS;
  stall := 0;
  inputs_set := false;
  undefine beat;
  undefine beat_error;
  undefine response;
  undefine pick;
  undefine ticking;
end;

-- Both ways are free to be chosen
function TwoWaysOpen(): boolean;
begin
  return (stage_t[0].kind = SLOT_LOAD | stage_t[0].kind = SLOT_STORE
          | stage_t[1].kind = SLOT_LOAD | stage_t[1].kind = SLOT_STORE)
       & !Reserved(0) & !Reserved(1);
end;

-- Inputs of a cycle: the R beat that reaches the pin register at its end
-- and its response, a B response, the LFSR's choice among victims and the
-- tick. The tick may come in any cycle while the queue holds a load, and
-- otherwise comes after TICK_STALL cycles without progress.
ruleset beat_choice: entry_index_t; error_choice: boolean; response_choice: boolean;
        pick_choice: way_t; tick_choice: boolean do
  rule "inputs"
    !inputs_set
    & (beat_choice = ENTRIES | entries[beat_choice].state = ENTRY_READING)
    & (beat_choice = ENTRIES
       | Unmapped(entries[beat_choice].line) = error_choice
       | (error_choice & errors_left = 1))
    & (!error_choice | beat_choice != ENTRIES)
    & (!response_choice | writeback.state = WRITEBACK_WAIT)
    & (pick_choice = 0 | TwoWaysOpen())
    & (!tick_choice | (stall < TICK_STALL & queue_count > 0))
  ==>
  begin
    inputs_set := true;
    beat := beat_choice;
    beat_error := error_choice;
    response := response_choice;
    pick := pick_choice;
    ticking := tick_choice;
  end;
end;

-- One clock cycle with the request offered at each port
ruleset port0: choice_t; port1: choice_t do
  rule "cycle"
    inputs_set
    & (port0 = 0 | (ready[0] & issued[(port0 - 1) / (2 * REQUEST_LINES)] < OPERATIONS))
    & (port1 = 0 | (ready[1] & issued[(port1 - 1) / (2 * REQUEST_LINES)] < OPERATIONS))
    & (port0 = 0 | port1 = 0 | (port0 - 1) / (2 * REQUEST_LINES) != (port1 - 1) / (2 * REQUEST_LINES)
       | issued[(port0 - 1) / (2 * REQUEST_LINES)] + 2 <= OPERATIONS)
    & (port0 = 0 | next_age <= AGES)
    & (port1 = 0 | (port0 = 0 & next_age <= AGES) | next_age + 1 <= AGES)
  ==>
  var
    outcome: array [pipe_t] of outcome_t;
    wants: array [pipe_t] of boolean;
    failed_read: array [pipe_t] of boolean;
    older_loads: array [pipe_t] of ages_r;
    queue_flag: array [pipe_t] of boolean;
    match: array [pipe_t] of entry_index_t;
    reason: array [pipe_t] of reason_t;
    needs_allocation: array [pipe_t] of boolean;
    store_way: array [pipe_t] of way_t;
    placing: pipe_t;
    entering_queue: array [queue_slot_t] of queued_r;
    entering_count: queue_count_t;
    allocation: allocation_r;
    victim: 0..WAYS;
    older: pipe_t;
    other: pipe_t;
    winner: pipe_t;
    request: request_r;
    write_busy: boolean;
    readout_t: boolean;
    bank_busy: boolean;
    pending: boolean;
    schedule: kind_t;
    schedule_entry: entry_t;
    progress: boolean;
    recheck: boolean;
    freed: boolean;
    found: boolean;
    head: boolean;
    slot: load_index_t;
    index: store_slot_t;
    e: entry_t;
    w: way_t;
    t: thread_t;
    a: line_t;
    choice: choice_t;
    offered: array [pipe_t] of request_r;
    next_i: array [pipe_t] of request_r;
    ready_at_start: array [store_slot_t] of boolean;
    taken: boolean;
    rotated: load_slot_t;
    moving: queued_r;
    clean_victim: boolean;
  begin
    progress := false;
    recheck := ticking | stall = TICK_STALL;
    pending := bubble_next != SLOT_EMPTY;
    for i: store_slot_t do
      ready_at_start[i] := stores[i].valid & stores[i].state = STORE_READY;
    endfor;

    -- I: read the tables for the requests now in I
    for p: pipe_t do
      if stage_i[p].kind = SLOT_LOAD | stage_i[p].kind = SLOT_STORE then
        Snapshot(stage_i[p]);
      endif;
    endfor;

    -- Writes that win the bank in this cycle
    write_busy := drains[1].valid | beat_write != ENTRIES;
    assert !(drains[1].valid & beat_write != ENTRIES) "a beat write and a drain write meet";
    readout_t := stage_t[0].kind = SLOT_READOUT;

    -- T: order records, corrected for what changed since I
    older := OlderPipe();
    for p: pipe_t do
      outcome[p] := OUT_NONE;
      wants[p] := false;
      failed_read[p] := false;
      needs_allocation[p] := false;
      undefine reason[p];
      undefine store_way[p];
      ClearAges(older_loads[p]);
      queue_flag[p] := false;
      match[p] := ENTRIES;
      if stage_t[p].kind = SLOT_LOAD | stage_t[p].kind = SLOT_STORE then
        request := stage_t[p];
        older_loads[p] := request.older_loads;
        queue_flag[p] := request.queue_flag;
        if FIX_CLEARS then
          for h: real_age_t do
            if older_loads[p][h] & !InBuffers(request.thread, h) then
              older_loads[p][h] := false;
            endif;
          endfor;
        endif;
        if (FIX_PREVIOUS & request.kind = SLOT_LOAD) | (FIX_STORE_LIST & request.kind = SLOT_STORE) then
          OlderLoads(request.thread, request.line, request.age, true, older_loads[p]);
          queue_flag[p] := request.kind = SLOT_LOAD & request.source = FROM_PORT
                           & QueueHolds(request.thread, request.age);
        endif;
        if request.kind = SLOT_LOAD & request.source = FROM_BUFFER then
          failed_read[p] := loads[request.thread][request.slot].failed;
        endif;

        -- The miss-table match, with the last cycle's allocation
        if request.matched then
          match[p] := request.match;
        endif;
        if last_allocation.valid & last_allocation.line = request.line then
          match[p] := last_allocation.entry;
        endif;
      endif;
    endfor;

    -- T: loads that want the bank
    for p: pipe_t do
      if stage_t[p].kind = SLOT_LOAD then
        if failed_read[p] then
          wants[p] := true;
        elsif stage_t[p].source != FROM_BUFFER & (queue_flag[p] | AnyAge(older_loads[p])) then
          outcome[p] := OUT_ORDER;
        elsif Hit(stage_t[p].line) then
          wants[p] := true;
        endif;
      endif;
    endfor;

    -- T: bank arbitration, where beat and drain writes win
    if write_busy then
      for p: pipe_t do
        if wants[p] then
          outcome[p] := OUT_BANK_LOST;
        endif;
      endfor;
    elsif wants[0] & wants[1] then
      if stage_t[0].line = stage_t[1].line & !failed_read[0] & !failed_read[1] then
        outcome[0] := OUT_READ;
        outcome[1] := OUT_READ;
      else
        if stage_t[0].thread = stage_t[1].thread then
          winner := older;
        else
          if stage_t[0].thread = priority then
            winner := 0;
          else
            winner := 1;
          endif;
          priority := 1 - priority;
        endif;
        outcome[winner] := OUT_READ;
        outcome[1 - winner] := OUT_BANK_LOST;
      endif;
    else
      for p: pipe_t do
        if wants[p] then
          outcome[p] := OUT_READ;
        endif;
      endfor;
    endif;

    -- T: a younger load of the thread and line waits for an older one
    -- beside it that does not read in this cycle
    if FIX_SAME_CYCLE then
      other := 1 - older;
      if stage_t[older].kind = SLOT_LOAD & stage_t[other].kind = SLOT_LOAD
         & stage_t[older].thread = stage_t[other].thread & stage_t[older].age < stage_t[other].age
         & outcome[older] != OUT_READ & stage_t[other].source = FROM_PORT then
        if stage_t[older].line = stage_t[other].line then
          older_loads[other][stage_t[older].age] := true;
          outcome[other] := OUT_ORDER;
        endif;
        if stage_t[older].source != FROM_BUFFER
           & (queue_flag[older] | FreeLoadSlot(stage_t[older].thread) = LOAD_SLOTS) then
          queue_flag[other] := true;
          outcome[other] := OUT_ORDER;
        endif;
      endif;
    endif;

    -- T: drop the records of loads that read in this cycle
    if FIX_CLEARS then
      for p: pipe_t do
        if outcome[1 - p] = OUT_READ then
          older_loads[p][stage_t[1 - p].age] := false;
        endif;
      endfor;
    endif;

    -- T: misses of loads and lookups of stores
    for p: pipe_t do
      request := stage_t[p];
      if (request.kind = SLOT_LOAD & outcome[p] = OUT_NONE) | request.kind = SLOT_STORE then
        head := request.kind = SLOT_STORE & HeadStore(request.age);
        if request.kind = SLOT_STORE & stage_t[1 - p].kind = SLOT_LOAD
           & stage_t[1 - p].thread = request.thread & stage_t[1 - p].line = request.line
           & stage_t[1 - p].age < request.age then
          outcome[p] := OUT_RELOOKUP;
        elsif Hit(request.line) then
          assert request.kind = SLOT_STORE "load neither hits nor misses";
          outcome[p] := OUT_HIT_STORE;
          store_way[p] := HitWay(request.line);
        elsif LineInWriteback(request.line) then
          outcome[p] := OUT_WAIT;
          reason[p] := WAIT_WRITEBACK;
        elsif match[p] != ENTRIES then
          outcome[p] := OUT_JOIN;
        elsif QuotaUsed(request.thread) >= quota[request.thread] then
          outcome[p] := OUT_WAIT;
          reason[p] := WAIT_QUOTA;
        elsif !AnyFreeEntry()
              | (EntryWaiter() & !(request.kind = SLOT_LOAD & request.source = FROM_BUFFER
                                   & !isundefined(loads[request.thread][request.slot].reason)
                                   & loads[request.thread][request.slot].reason = WAIT_ENTRY)) then
          outcome[p] := OUT_WAIT;
          reason[p] := WAIT_ENTRY;
        elsif !AnyWayEligible(head) then
          outcome[p] := OUT_WAIT;
          reason[p] := WAIT_WAY;
        else
          needs_allocation[p] := true;
        endif;
      endif;
    endfor;

    -- T: one allocation a cycle, the older request first
    undefine allocation;
    allocation.valid := false;
    clean_victim := false;
    victim := WAYS;
    if needs_allocation[0] & needs_allocation[1] then
      outcome[1 - older] := OUT_ALLOCATION_LOST;
      needs_allocation[1 - older] := false;
    endif;
    for p: pipe_t do
      if needs_allocation[p] then
        request := stage_t[p];
        head := request.kind = SLOT_STORE & HeadStore(request.age);
        w := ChooseVictim(head, pick);
        e := FirstFreeEntry();
        outcome[p] := OUT_ALLOCATE;
        match[p] := e;
        entries[e].line := request.line;
        entries[e].way := w;
        entries[e].owner := request.thread;
        entries[e].failed := false;
        entries[e].matchable := true;
        undefine entries[e].data;
        if cache[w].valid & cache[w].dirty then
          entries[e].state := ENTRY_VICTIM;
          entries[e].victim_line := cache[w].line;
        else
          entries[e].state := ENTRY_REQUEST;
          undefine entries[e].victim_line;
          clean_victim := true;
        endif;
        allocation.valid := true;
        allocation.entry := e;
        allocation.line := request.line;
        allocation.way := w;
        victim := w;
      endif;
    endfor;

    -- T: a load of the other pipe still reads the victim in this cycle
    for p: pipe_t do
      if outcome[p] = OUT_READ then
        ReadCheck(stage_t[p].thread, stage_t[p].line, stage_t[p].age, failed_read[p]);
        progress := true;
      endif;
    endfor;

    -- Clear the victim's valid bit, and send the stores that held it back
    if victim != WAYS then
      cache[victim].valid := false;
      cache[victim].dirty := false;
      if clean_victim then
        undefine cache[victim].line;
        undefine cache[victim].data;
      endif;
      for i: store_slot_t do
        if stores[i].valid & stores[i].state = STORE_READY & stores[i].way = victim then
          stores[i].state := STORE_RELOOKUP;
          undefine stores[i].way;
          ClearAges(stores[i].list);
        endif;
      endfor;
      for p: pipe_t do
        if outcome[p] = OUT_HIT_STORE & store_way[p] = victim then
          outcome[p] := OUT_RELOOKUP;
        endif;
      endfor;
    endif;

    -- T: place each request by its outcome
    entering_count := 0;
    undefine entering_queue;
    for k: pipe_t do
      placing := (older + k) % PIPES;
      request := stage_t[placing];
      if request.kind = SLOT_LOAD then
        t := request.thread;
        if outcome[placing] = OUT_READ then
          if request.source = FROM_BUFFER then
            ClearLoad(t, request.slot);
          elsif request.source = FROM_QUEUE then
            PopQueue(request.age);
          endif;
          ClearRecordBit(request.age);
        else
          -- Find the load's entry, or queue it
          if request.source = FROM_BUFFER then
            slot := request.slot;
          else
            slot := FreeLoadSlot(t);
          endif;
          if request.source = FROM_BUFFER & (outcome[placing] = OUT_BANK_LOST | outcome[placing] = OUT_ALLOCATION_LOST) then
            -- A replay that loses its bank keeps its entry and binding
            loads[t][slot].state := LOAD_READY;
          elsif slot = LOAD_SLOTS | queue_flag[placing] then
            assert request.source != FROM_BUFFER "replay loses its load-buffer entry";
            if request.source = FROM_QUEUE then
              -- Stay at the head, which never left the queue
              assert queue_replaying & queue[0].age = request.age "queue head changed while it was replayed";
              queue_replaying := false;
            else
              assert entering_count < QUEUE_SLOTS "queue overflows";
              entering_queue[entering_count].thread := t;
              entering_queue[entering_count].line := request.line;
              entering_queue[entering_count].age := request.age;
              entering_count := entering_count + 1;
            endif;
          else
            if request.source = FROM_QUEUE then
              PopQueue(request.age);
            endif;
            loads[t][slot].line := request.line;
            loads[t][slot].age := request.age;
            loads[t][slot].failed := false;
            ClearAges(loads[t][slot].older_loads);
            undefine loads[t][slot].entry;
            undefine loads[t][slot].reason;
            switch outcome[placing]
            case OUT_BANK_LOST, OUT_ALLOCATION_LOST:
              loads[t][slot].state := LOAD_READY;
            case OUT_ORDER:
              loads[t][slot].state := LOAD_WAITING;
              loads[t][slot].reason := WAIT_OLDER_LOAD;
              loads[t][slot].older_loads := older_loads[placing];
            case OUT_JOIN, OUT_ALLOCATE:
              e := match[placing];
              assert Busy(e) "access joins a free entry";
              assert !Closed(e) "access joins a fill that has already woken its loads";
              assert entries[e].line = request.line "access joins the entry of another line";
              loads[t][slot].state := LOAD_MERGED;
              loads[t][slot].entry := e;
            case OUT_WAIT:
              loads[t][slot].state := LOAD_WAITING;
              loads[t][slot].reason := reason[placing];
            else
              error "load has no outcome";
            endswitch;
          endif;
        endif;
      elsif request.kind = SLOT_STORE then
        index := StoreIndex(request.age);
        undefine stores[index].way;
        undefine stores[index].entry;
        undefine stores[index].reason;
        stores[index].list := older_loads[placing];
        switch outcome[placing]
        case OUT_HIT_STORE:
          stores[index].state := STORE_READY;
          stores[index].way := HitWay(request.line);
        case OUT_RELOOKUP, OUT_ALLOCATION_LOST:
          stores[index].state := STORE_RELOOKUP;
          ClearAges(stores[index].list);
        case OUT_JOIN, OUT_ALLOCATE:
          e := match[placing];
          assert Busy(e) "access joins a free entry";
          assert !Closed(e) "access joins a fill that has already woken its loads";
          assert entries[e].line = request.line "access joins the entry of another line";
          stores[index].state := STORE_MERGED;
          stores[index].entry := e;
        case OUT_WAIT:
          stores[index].state := STORE_WAITING;
          stores[index].reason := reason[placing];
        else
          error "store has no outcome";
        endswitch;
      endif;
    endfor;

    -- Bubble in I: a fill writes the tag word and valid bit, wakes its
    -- loads and closes its list. A failed fill installs nothing.
    if stage_i[0].kind = SLOT_FILL then
      e := stage_i[0].entry;
      w := entries[e].way;
      if !entries[e].failed then
        assert !cache[w].valid "fill overwrites a valid way";
        cache[w].valid := true;
        cache[w].dirty := false;
        cache[w].line := entries[e].line;
        assert cache[w].data = golden[entries[e].line] "fill brings a stale line";
      else
        undefine cache[w].line;
        undefine cache[w].data;
      endif;
      for t2: thread_t do
        for s: load_slot_t do
          if loads[t2][s].state = LOAD_MERGED & loads[t2][s].entry = e then
            loads[t2][s].state := LOAD_READY;
            loads[t2][s].failed := entries[e].failed;
          endif;
        endfor;
      endfor;
      entries[e].state := ENTRY_CLOSED;
      if FIX_LINE_MATCH then
        entries[e].matchable := false;
      endif;
      progress := true;
    endif;

    -- Bubble in T: the way goes to the stores of a fill, a failed fill
    -- discards them, or the victim is read out unless a beat is written in
    -- this cycle
    if stage_t[0].kind = SLOT_FILL then
      e := stage_t[0].entry;
      for i: store_slot_t do
        if stores[i].valid & stores[i].state = STORE_MERGED & stores[i].entry = e then
          undefine stores[i].entry;
          if entries[e].failed & FIX_ERROR_DISCARD then
            stores[i].state := STORE_DISCARDED;
            ClearAges(stores[i].list);
            operation_kind[stores[i].age] := OPERATION_DISCARDED;
          elsif entries[e].failed then
            -- Every later read of an unmapped line fails too, so a store
            -- sent back a second time is sent back for ever
            assert !stores[i].sent_back "requests make no progress";
            stores[i].state := STORE_RELOOKUP;
            stores[i].sent_back := true;
          else
            stores[i].state := STORE_READY;
            stores[i].way := entries[e].way;
          endif;
        endif;
      endfor;
      entries[e].state := ENTRY_REPLAY;
    endif;
    if readout_t then
      e := stage_t[0].entry;
      assert !drains[1].valid "a drain write meets a victim read-out";
      if beat_write != ENTRIES then
        entries[e].state := ENTRY_VICTIM;
        writeback.state := WRITEBACK_FREE;
        undefine writeback.line;
        undefine writeback.data;
      else
        w := entries[e].way;
        assert !cache[w].valid & cache[w].line = entries[e].victim_line "victim way no longer holds the victim";
        writeback.state := WRITEBACK_WAIT;
        writeback.line := entries[e].victim_line;
        writeback.data := cache[w].data;
        undefine cache[w].line;
        undefine cache[w].data;
        entries[e].state := ENTRY_REQUEST;
        undefine entries[e].victim_line;
        progress := true;
      endif;
    endif;

    -- Beat written into its bank of the entry's way
    if beat_write != ENTRIES then
      e := beat_write;
      assert entries[e].state = ENTRY_BEAT "beat for an entry that is not reading";
      w := entries[e].way;
      assert !cache[w].valid "beat overwrites a valid way";
      if entries[e].failed then
        undefine cache[w].data;
        undefine cache[w].line;
      else
        cache[w].data := entries[e].data;
        cache[w].line := entries[e].line;
      endif;
      entries[e].state := ENTRY_COMPLETE;
    endif;

    -- Drain: write the word read two cycles earlier
    bank_busy := write_busy | readout_t | outcome[0] = OUT_READ | outcome[1] = OUT_READ;
    if drains[1].valid then
      w := drains[1].way;
      a := drains[1].line;
      assert cache[w].valid & cache[w].line = a "store drains into a way that does not hold its line";
      assert drains[1].data = cache[w].data "drain loses an earlier write to its word";
      cache[w].data := drains[1].age;
      cache[w].dirty := true;
      golden[a] := drains[1].age;
      RemoveStore(StoreIndex(drains[1].age));
      progress := true;
    endif;
    drains[1] := drains[0];
    ClearDrain(drains[0]);

    -- Drain: start the oldest store that has not started. A discarded store
    -- leaves without writing once every older store has written.
    found := false;
    for i: store_slot_t do
      if !found & stores[i].valid & stores[i].state != STORE_DRAINING then
        found := true;
        index := i;
      endif;
    endfor;
    if found & stores[index].state = STORE_DISCARDED then
      if index = 0 then
        RemoveStore(0);
        progress := true;
      endif;
    elsif found & ready_at_start[index] & stores[index].state = STORE_READY & !AnyAge(stores[index].list)
       & !bank_busy & !pending & beat_pin = ENTRIES & last_victim != stores[index].way
       & !(drains[1].valid & drains[1].line = stores[index].line) then
      drains[0].valid := true;
      drains[0].age := stores[index].age;
      drains[0].line := stores[index].line;
      drains[0].way := stores[index].way;
      drains[0].data := cache[stores[index].way].data;
      stores[index].state := STORE_DRAINING;
    endif;

    -- Loads whose older loads have all read replay
    for t2: thread_t do
      for s: load_slot_t do
        if loads[t2][s].state = LOAD_WAITING & loads[t2][s].reason = WAIT_OLDER_LOAD
           & !AnyAge(loads[t2][s].older_loads) then
          loads[t2][s].state := LOAD_READY;
          undefine loads[t2][s].reason;
        endif;
      endfor;
    endfor;

    -- Free one entry whose fill has passed T and has no bound load
    freed := false;
    for e2: entry_t do
      if !freed & entries[e2].state = ENTRY_REPLAY
         & !(exists t2: thread_t do exists s: load_slot_t do
               loads[t2][s].state != LOAD_FREE & !isundefined(loads[t2][s].entry) & loads[t2][s].entry = e2
             endexists endexists)
         & !(stage_t[0].kind = SLOT_LOAD & stage_t[0].source = FROM_BUFFER & !isundefined(stage_t[0].entry)
             & stage_t[0].entry = e2)
         & !(stage_t[1].kind = SLOT_LOAD & stage_t[1].source = FROM_BUFFER & !isundefined(stage_t[1].entry)
             & stage_t[1].entry = e2) then
        ClearEntry(e2);
        freed := true;
      endif;
    endfor;

    -- B response
    if response then
      memory[writeback.line] := writeback.data;
      undefine writeback;
      writeback.state := WRITEBACK_FREE;
      progress := true;
    endif;

    -- Recheck the waiting loads and stores
    if freed | response | recheck then
      for t2: thread_t do
        for s: load_slot_t do
          if loads[t2][s].state = LOAD_WAITING & loads[t2][s].reason != WAIT_OLDER_LOAD
             & Cleared(loads[t2][s].reason, t2, loads[t2][s].line, false) then
            loads[t2][s].state := LOAD_READY;
          endif;
        endfor;
      endfor;
      for i: store_slot_t do
        if stores[i].valid & stores[i].state = STORE_WAITING
           & Cleared(stores[i].reason, stores[i].thread, stores[i].line, HeadStore(stores[i].age)) then
          stores[i].state := STORE_RELOOKUP;
          undefine stores[i].reason;
        endif;
      endfor;
    endif;

    -- AR for the lowest ready entry, served from the L2's current copy
    found := false;
    for e2: entry_t do
      if !found & entries[e2].state = ENTRY_REQUEST then
        found := true;
        entries[e2].state := ENTRY_READING;
        entries[e2].data := memory[entries[e2].line];
      endif;
    endfor;

    -- Beat pipeline from the pin register to the bank write
    beat_write := beat_middle;
    beat_middle := beat_pin;
    beat_pin := beat;
    if beat != ENTRIES then
      entries[beat].state := ENTRY_BEAT;
      if beat_error then
        entries[beat].failed := true;
        if !Unmapped(entries[beat].line) then
          errors_left := 0;
        endif;
      endif;
      progress := true;
    endif;

    -- Accept the offered requests, port 0 first as the older
    for p: pipe_t do
      ClearRequest(offered[p]);
      if p = 0 then
        choice := port0;
      else
        choice := port1;
      endif;
      if choice != 0 then
        offered[p].thread := (choice - 1) / (2 * REQUEST_LINES);
        offered[p].line := (choice - 1) % REQUEST_LINES;
        offered[p].age := next_age;
        offered[p].source := FROM_PORT;
        operation_thread[next_age] := offered[p].thread;
        operation_line[next_age] := offered[p].line;
        issued[offered[p].thread] := issued[offered[p].thread] + 1;
        if ((choice - 1) / REQUEST_LINES) % 2 = 1 then
          offered[p].kind := SLOT_STORE;
          operation_kind[next_age] := OPERATION_STORE;
          assert StoresFree() > 0 "store buffer overflows";
          index := STORE_SLOTS - StoresFree();
          stores[index].valid := true;
          stores[index].state := STORE_PIPE;
          stores[index].thread := offered[p].thread;
          stores[index].line := offered[p].line;
          stores[index].age := next_age;
          stores[index].sent_back := false;
          ClearAges(stores[index].list);
        else
          offered[p].kind := SLOT_LOAD;
          operation_kind[next_age] := OPERATION_LOAD;
        endif;
        next_age := next_age + 1;
        progress := true;
      endif;
    endfor;

    -- I: a bubble, else the staged replay, else the accepted request
    for p: pipe_t do
      ClearRequest(next_i[p]);
      if bubble_next != SLOT_EMPTY then
        assert offered[p].kind = SLOT_EMPTY & (staged.kind = SLOT_EMPTY | staged_pipe != p)
          "a request meets a bubble in I";
        next_i[p].kind := bubble_next;
        next_i[p].entry := bubble_entry;
      elsif staged.kind != SLOT_EMPTY & staged_pipe = p then
        assert offered[p].kind = SLOT_EMPTY "a request meets a replay in I";
        next_i[p] := staged;
      else
        next_i[p] := offered[p];
      endif;
    endfor;
    stage_t := stage_i;
    stage_i := next_i;
    ClearRequest(staged);
    undefine staged_pipe;

    -- Queue: loads that must wait enter it in age order
    for k: queue_slot_t do
      if k < entering_count then
        assert queue_count < QUEUE_SLOTS "queue overflows";
        queue[queue_count] := entering_queue[k];
        queue_count := queue_count + 1;
      endif;
    endfor;
    for pass: queue_slot_t do
      for k: queue_slot_t do
        if k + 1 < queue_count then
          if queue[k + 1].age < queue[k].age then
            moving := queue[k];
            queue[k] := queue[k + 1];
            queue[k + 1] := moving;
          endif;
        endif;
      endfor;
    endfor;

    -- Bubble choice: read-outs ahead of fills, none while one is pending
    schedule := SLOT_EMPTY;
    undefine schedule_entry;
    if bubble_next = SLOT_EMPTY & stage_i[0].kind != SLOT_FILL & stage_i[0].kind != SLOT_READOUT then
      for e2: entry_t do
        if schedule = SLOT_EMPTY & entries[e2].state = ENTRY_VICTIM & writeback.state = WRITEBACK_FREE then
          schedule := SLOT_READOUT;
          schedule_entry := e2;
          entries[e2].state := ENTRY_READOUT;
          writeback.state := WRITEBACK_RESERVED;
        endif;
      endfor;
      for e2: entry_t do
        if schedule = SLOT_EMPTY & entries[e2].state = ENTRY_COMPLETE then
          schedule := SLOT_FILL;
          schedule_entry := e2;
          entries[e2].state := ENTRY_SCHEDULED;
        endif;
      endfor;
    endif;
    bubble_next := schedule;
    if schedule != SLOT_EMPTY then
      bubble_entry := schedule_entry;
    else
      undefine bubble_entry;
    endif;

    -- Replay staging: the queue head first, else a ready load by thread
    -- round-robin and a store that looks up again in turn. Nothing is
    -- staged in a bubble's choice or pending cycle. A staged head stays in
    -- the queue until it reads or takes an entry, so the queue flag, the
    -- stores' lists and ready still count it.
    if schedule = SLOT_EMPTY & !pending then
      taken := false;
      if queue_count > 0 & !queue_replaying & (FreeLoadSlot(queue[0].thread) != LOAD_SLOTS | recheck) then
        staged.kind := SLOT_LOAD;
        staged.thread := queue[0].thread;
        staged.line := queue[0].line;
        staged.age := queue[0].age;
        staged.source := FROM_QUEUE;
        queue_replaying := true;
        taken := true;
      endif;
      for pass: 0..1 do
        if !taken & ((pass = 0) != store_turn) then
          -- Ready load, by thread and then by entry round-robin
          for k: thread_t do
            t := (round_robin + k) % THREADS;
            for j: load_slot_t do
              rotated := (slot_pointer[t] + j) % LOAD_SLOTS;
              if !taken & loads[t][rotated].state = LOAD_READY then
                staged.kind := SLOT_LOAD;
                staged.thread := t;
                staged.line := loads[t][rotated].line;
                staged.age := loads[t][rotated].age;
                staged.source := FROM_BUFFER;
                staged.slot := rotated;
                if !isundefined(loads[t][rotated].entry) then
                  staged.entry := loads[t][rotated].entry;
                endif;
                loads[t][rotated].state := LOAD_INFLIGHT;
                round_robin := (t + 1) % THREADS;
                slot_pointer[t] := (rotated + 1) % LOAD_SLOTS;
                taken := true;
                store_turn := true;
              endif;
            endfor;
          endfor;
        elsif !taken then
          -- Oldest store that looks up again
          for i: store_slot_t do
            if !taken & stores[i].valid & stores[i].state = STORE_RELOOKUP then
              staged.kind := SLOT_STORE;
              staged.thread := stores[i].thread;
              staged.line := stores[i].line;
              staged.age := stores[i].age;
              staged.source := FROM_BUFFER;
              stores[i].state := STORE_PIPE;
              taken := true;
              store_turn := false;
            endif;
          endfor;
        endif;
      endfor;
      if taken then
        staged_pipe := turn;
        turn := 1 - turn;
      endif;
    endif;

    last_allocation := allocation;
    last_victim := victim;

    -- Ready for the next cycle
    for p: pipe_t do
      ready[p] := bubble_next = SLOT_EMPTY & queue_count = 0 & StoresFree() >= 2
                  & !(staged.kind != SLOT_EMPTY & staged_pipe = p);
    endfor;

    inputs_set := false;
    undefine beat;
    undefine beat_error;
    undefine response;
    undefine pick;
    undefine ticking;

    -- Count cycles in which requests wait on nothing but the unit itself
    if progress | NothingPending()
       | (exists e2: entry_t do entries[e2].state = ENTRY_READING endexists)
       | writeback.state = WRITEBACK_WAIT then
      stall := 0;
    else
      assert stall < STALL_LIMIT - 1 "requests make no progress";
      stall := stall + 1;
    endif;
  end;
end;

-- Ownership
invariant "a line is valid in at most one way"
  forall v: way_t do forall w: way_t do
    v = w | !cache[v].valid | !cache[w].valid | cache[v].line != cache[w].line
  endforall endforall;

invariant "a line has at most one entry in the line match"
  forall d: entry_t do forall e: entry_t do
    d = e | !Busy(d) | !Busy(e) | !entries[d].matchable | !entries[e].matchable
    | entries[d].line != entries[e].line
  endforall endforall;

invariant "a way is reserved by at most one entry"
  forall d: entry_t do forall e: entry_t do
    d = e | !Busy(d) | !Busy(e) | entries[d].way != entries[e].way
  endforall endforall;

invariant "a line being fetched is not valid in another way"
  forall e: entry_t do forall w: way_t do
    !Busy(e) | Closed(e) | !cache[w].valid | cache[w].line != entries[e].line
  endforall endforall;

invariant "a line being written back is neither valid nor fetched"
  forall a: line_t do
    !(writeback.state = WRITEBACK_WAIT & writeback.line = a)
    | (!Hit(a) & !(exists e: entry_t do Busy(e) & entries[e].line = a
                     & entries[e].state != ENTRY_VICTIM & entries[e].state != ENTRY_READOUT
                     & entries[e].state != ENTRY_REQUEST endexists))
  endforall;

-- Data
invariant "a valid way holds the latest value of its line"
  forall w: way_t do
    !cache[w].valid | cache[w].data = golden[cache[w].line]
  endforall;

invariant "the L2 holds the latest value of every clean line"
  forall a: line_t do
    LineInWriteback(a)
    | (exists w: way_t do cache[w].valid & cache[w].dirty & cache[w].line = a endexists)
    | memory[a] = golden[a]
  endforall;
