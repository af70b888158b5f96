-- LSU miss handling messages

const
  THREADS: 2;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  WRITEBACKS: 1;
  LOAD_SLOTS: 1;
  STORE_SLOTS: 2;
  BEATS: 1;
  OPERATIONS: 2;
  AGES: 4;

  -- READ_ERRORS reads may fail anywhere. With UNMAPPED_LINE, the L2 answers
  -- every read of one line with DECERR.
  READ_ERRORS: 1;
  UNMAPPED_LINE: false;

  -- A fill leaves the line match when it wakes its loads
  FIX_LINE_MATCH: true;

  -- A failed fill discards its stores instead of sending them to look up
  -- again
  FIX_ERROR_DISCARD: true;

type
  thread_t: scalarset(THREADS);
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  writeback_t: scalarset(WRITEBACKS);
  load_slot_t: 0..LOAD_SLOTS-1;
  store_slot_t: 0..STORE_SLOTS-1;
  age_t: 0..AGES;
  quota_t: 1..ENTRIES;
  count_t: 0..ENTRIES;
  beat_t: 0..BEATS;
  operation_t: 0..OPERATIONS;

  reason_t: enum { WAIT_OLDER_LOAD, WAIT_WRITEBACK, WAIT_QUOTA, WAIT_ENTRY, WAIT_WAY };
  decision_t: enum { DECIDE_READ, DECIDE_MERGE, DECIDE_ALLOCATE, DECIDE_QUEUE,
                     DECIDE_OLDER_LOAD, DECIDE_WRITEBACK, DECIDE_QUOTA, DECIDE_ENTRY, DECIDE_WAY };

  way_r: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: age_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_MISS, ENTRY_REPLAY };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    owner: thread_t;
    request_sent: boolean;
    beats: beat_t;
    data: age_t;
    failed: boolean;
    victim_pending: boolean;
    victim_line: line_t;
    matchable: boolean;
  end;

  writeback_state_t: enum { WRITEBACK_FREE, WRITEBACK_SEND, WRITEBACK_WAIT };
  writeback_r: record
    state: writeback_state_t;
    line: line_t;
    data: age_t;
  end;

  load_state_t: enum { LOAD_FREE, LOAD_MERGED, LOAD_WAITING, LOAD_WOKEN };
  load_r: record
    state: load_state_t;
    line: line_t;
    age: age_t;
    entry: entry_t;
    reason: reason_t;
    failed: boolean;
  end;

  queued_r: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    age: age_t;
  end;

  store_state_t: enum { STORE_LOOKUP, STORE_MERGED, STORE_WAITING, STORE_READY, STORE_DISCARDED };
  store_r: record
    valid: boolean;
    state: store_state_t;
    thread: thread_t;
    line: line_t;
    age: age_t;
    way: way_t;
    entry: entry_t;
    reason: reason_t;
    sent_back: boolean;
  end;

  read_data_r: record
    remaining: beat_t;
    data: age_t;
    failed: boolean;
  end;

  write_r: record
    valid: boolean;
    line: line_t;
    data: age_t;
  end;

  response_r: record
    valid: boolean;
    failed: boolean;
  end;

var
  cache: array [way_t] of way_r;
  entries: array [entry_t] of entry_r;
  writebacks: array [writeback_t] of writeback_r;
  loads: array [thread_t] of array [load_slot_t] of load_r;
  queued: queued_r;
  stores: array [store_slot_t] of store_r;
  issued: array [thread_t] of operation_t;
  quota: array [thread_t] of quota_t;
  next_age: 1..AGES+1;
  golden: array [line_t] of age_t;
  golden_thread: array [line_t] of thread_t;
  memory: array [line_t] of age_t;
  read_data: array [entry_t] of read_data_r;
  write_channel: array [writeback_t] of write_r;
  write_response: array [writeback_t] of response_r;
  errors_left: 0..1;
  unmapped: array [line_t] of boolean;

-- Line lookups

function Cached(a: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = a endexists;
end;

function WayOf(a: line_t): way_t;
begin
  for w: way_t do
    if cache[w].valid & cache[w].line = a then
      return w;
    endif;
  endfor;
  error "line is not cached";
end;

-- The miss-table line match
function Fetching(a: line_t): boolean;
begin
  return exists e: entry_t do entries[e].state != ENTRY_FREE & entries[e].line = a & entries[e].matchable endexists;
end;

function EntryOf(a: line_t): entry_t;
begin
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].line = a & entries[e].matchable then
      return e;
    endif;
  endfor;
  error "line has no entry";
end;

function QuotaUsed(t: thread_t): count_t;
var
  used: count_t;
begin
  used := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].owner = t then
      used := used + 1;
    endif;
  endfor;
  return used;
end;

-- A dirty victim stays visible from allocation until its B response
function LineInWriteback(a: line_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].victim_pending & entries[e].victim_line = a then
      return true;
    endif;
  endfor;
  for b: writeback_t do
    if writebacks[b].state != WRITEBACK_FREE & writebacks[b].line = a then
      return true;
    endif;
  endfor;
  return false;
end;

function OlderLoadPending(t: thread_t; a: line_t; g: age_t): boolean;
begin
  if queued.valid & queued.thread = t & queued.line = a & queued.age < g then
    return true;
  endif;
  for s: load_slot_t do
    if loads[t][s].state != LOAD_FREE & loads[t][s].line = a & loads[t][s].age < g then
      return true;
    endif;
  endfor;
  return false;
end;

function LoadPending(t: thread_t; a: line_t): boolean;
begin
  if queued.valid & queued.thread = t & queued.line = a then
    return true;
  endif;
  for s: load_slot_t do
    if loads[t][s].state != LOAD_FREE & loads[t][s].line = a then
      return true;
    endif;
  endfor;
  return false;
end;

-- While a load waits for a free entry, new misses do not allocate
function EntryWaiter(): boolean;
begin
  return exists t: thread_t do exists s: load_slot_t do
           loads[t][s].state = LOAD_WAITING & loads[t][s].reason = WAIT_ENTRY
         endexists endexists;
end;

function FreeLoadSlot(t: thread_t): 0..LOAD_SLOTS;
begin
  for s: load_slot_t do
    if loads[t][s].state = LOAD_FREE then
      return s;
    endif;
  endfor;
  return LOAD_SLOTS;
end;

-- Victim rules

function WayEligible(w: way_t; head: boolean): boolean;
begin
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].way = w then
      return false;
    endif;
  endfor;
  if !head then
    for i: store_slot_t do
      if stores[i].valid & stores[i].state = STORE_READY & stores[i].way = w then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

-- An invalid way goes first, else any eligible way
function VictimAllowed(w: way_t; head: boolean): boolean;
begin
  if !WayEligible(w, head) then
    return false;
  endif;
  if cache[w].valid then
    return !(exists v: way_t do !cache[v].valid & WayEligible(v, head) endexists);
  endif;
  return true;
end;

-- Miss decision shared by loads and stores
function DecideMiss(t: thread_t; a: line_t; head: boolean; waiter: boolean): decision_t;
begin
  if LineInWriteback(a) then
    return DECIDE_WRITEBACK;
  elsif Fetching(a) then
    return DECIDE_MERGE;
  elsif QuotaUsed(t) >= quota[t] then
    return DECIDE_QUOTA;
  elsif !(exists e: entry_t do entries[e].state = ENTRY_FREE endexists) | (!waiter & EntryWaiter()) then
    return DECIDE_ENTRY;
  elsif !(exists w: way_t do WayEligible(w, head) endexists) then
    return DECIDE_WAY;
  endif;
  return DECIDE_ALLOCATE;
end;

function DecideLoad(t: thread_t; a: line_t; g: age_t; waiter: boolean): decision_t;
begin
  if OlderLoadPending(t, a, g) then
    return DECIDE_OLDER_LOAD;
  elsif Cached(a) then
    return DECIDE_READ;
  endif;
  return DecideMiss(t, a, false, waiter);
end;

-- A new load that must wait goes to the queue when its thread has no free
-- load-buffer entry or already has a load there
function DecideNewLoad(t: thread_t; a: line_t; g: age_t): decision_t;
var
  d: decision_t;
begin
  d := DecideLoad(t, a, g, false);
  if d != DECIDE_READ & (FreeLoadSlot(t) = LOAD_SLOTS | (queued.valid & queued.thread = t)) then
    return DECIDE_QUEUE;
  endif;
  return d;
end;

function DecideStore(i: store_slot_t): decision_t;
begin
  if Cached(stores[i].line) then
    return DECIDE_READ;
  endif;
  return DecideMiss(stores[i].thread, stores[i].line, i = 0, false);
end;

function Waits(d: decision_t): boolean;
begin
  return d != DECIDE_READ & d != DECIDE_MERGE & d != DECIDE_ALLOCATE & d != DECIDE_QUEUE;
end;

function ReasonOf(d: decision_t): reason_t;
begin
  switch d
  case DECIDE_OLDER_LOAD:
    return WAIT_OLDER_LOAD;
  case DECIDE_WRITEBACK:
    return WAIT_WRITEBACK;
  case DECIDE_QUOTA:
    return WAIT_QUOTA;
  case DECIDE_ENTRY:
    return WAIT_ENTRY;
  case DECIDE_WAY:
    return WAIT_WAY;
  endswitch;
  error "decision has no wait reason";
end;

-- Entry and victim choices. Free entries, and invalid ways that are free,
-- are interchangeable, so one of each is tried. Every allowed valid victim
-- is tried.
function FirstEntry(): entry_t;
begin
  for e: entry_t do
    return e;
  endfor;
end;

function FirstWay(): way_t;
begin
  for w: way_t do
    return w;
  endfor;
end;

function FirstFreeEntry(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = ENTRY_FREE then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function ChoiceFits(d: decision_t; n: entry_t; v: way_t; head: boolean): boolean;
begin
  if d != DECIDE_ALLOCATE then
    return n = FirstEntry() & v = FirstWay();
  endif;
  if n != FirstFreeEntry() | !VictimAllowed(v, head) then
    return false;
  endif;
  if cache[v].valid then
    return true;
  endif;
  for w: way_t do
    if !cache[w].valid & WayEligible(w, head) then
      return v = w;
    endif;
  endfor;
  return false;
end;

-- Allocation clears the victim's valid bit at once
procedure Allocate(e: entry_t; t: thread_t; a: line_t; w: way_t);
begin
  if cache[w].valid then
    if cache[w].dirty then
      entries[e].victim_pending := true;
      entries[e].victim_line := cache[w].line;
    else
      entries[e].victim_pending := false;
      undefine entries[e].victim_line;
      undefine cache[w].line;
      undefine cache[w].data;
    endif;
    cache[w].valid := false;
    cache[w].dirty := false;

    -- Younger stores that held the victim look up again
    for i: store_slot_t do
      if stores[i].valid & stores[i].state = STORE_READY & stores[i].way = w then
        stores[i].state := STORE_LOOKUP;
        undefine stores[i].way;
      endif;
    endfor;
  else
    entries[e].victim_pending := false;
    undefine entries[e].victim_line;
  endif;
  entries[e].state := ENTRY_MISS;
  entries[e].line := a;
  entries[e].way := w;
  entries[e].owner := t;
  entries[e].request_sent := false;
  entries[e].beats := 0;
  undefine entries[e].data;
  entries[e].failed := false;
  entries[e].matchable := true;
end;

-- Check and return load data
procedure ReadLoad(t: thread_t; a: line_t; g: age_t);
var
  forward: age_t;
  w: way_t;
begin
  assert !OlderLoadPending(t, a, g) "loads of one thread to one line read out of order";
  forward := 0;
  for i: store_slot_t do
    if stores[i].valid & stores[i].state != STORE_DISCARDED
       & stores[i].thread = t & stores[i].line = a & stores[i].age < g then
      forward := stores[i].age;
    endif;
  endfor;
  w := WayOf(a);
  if forward = 0 then
    assert cache[w].data = golden[a] "load returns a stale value";
    assert golden[a] = 0 | golden_thread[a] != t | golden[a] < g "load sees a younger store of its thread";
  endif;
end;

procedure ClearLoad(t: thread_t; s: load_slot_t);
begin
  loads[t][s].state := LOAD_FREE;
  undefine loads[t][s].line;
  undefine loads[t][s].age;
  undefine loads[t][s].entry;
  undefine loads[t][s].reason;
  undefine loads[t][s].failed;
end;

-- Place a load that could not read
procedure PlaceLoad(t: thread_t; s: load_slot_t; a: line_t; g: age_t; d: decision_t);
begin
  loads[t][s].line := a;
  loads[t][s].age := g;
  if Waits(d) then
    loads[t][s].state := LOAD_WAITING;
    loads[t][s].reason := ReasonOf(d);
    undefine loads[t][s].entry;
  else
    loads[t][s].state := LOAD_MERGED;
    loads[t][s].entry := EntryOf(a);
    assert entries[EntryOf(a)].state = ENTRY_MISS "access joins a fill that has already woken its loads";
    undefine loads[t][s].reason;
  endif;
  loads[t][s].failed := false;
end;

function Quiescent(): boolean;
begin
  return (forall t: thread_t do issued[t] = OPERATIONS endforall) & !queued.valid
       & (forall t: thread_t do forall s: load_slot_t do loads[t][s].state = LOAD_FREE endforall endforall)
       & (forall i: store_slot_t do !stores[i].valid endforall)
       & (forall e: entry_t do entries[e].state = ENTRY_FREE endforall)
       & (forall b: writeback_t do writebacks[b].state = WRITEBACK_FREE & !write_response[b].valid endforall);
end;

function RequestsDone(): boolean;
begin
  return (forall t: thread_t do issued[t] = OPERATIONS endforall) & !queued.valid
       & (forall t: thread_t do forall s: load_slot_t do loads[t][s].state = LOAD_FREE endforall endforall)
       & (forall i: store_slot_t do !stores[i].valid endforall);
end;

-- Reset state, with one thread held to a single entry
startstate "reset"
  var
    first: boolean;
  begin
    for w: way_t do
      cache[w].valid := false;
      cache[w].dirty := false;
      undefine cache[w].line;
      undefine cache[w].data;
    endfor;
    for e: entry_t do
      entries[e].state := ENTRY_FREE;
      undefine entries[e].line;
      undefine entries[e].way;
      undefine entries[e].owner;
      undefine entries[e].request_sent;
      undefine entries[e].beats;
      undefine entries[e].data;
      undefine entries[e].failed;
      undefine entries[e].victim_pending;
      undefine entries[e].victim_line;
      undefine entries[e].matchable;
      read_data[e].remaining := 0;
      undefine read_data[e].data;
      undefine read_data[e].failed;
    endfor;
    for b: writeback_t do
      writebacks[b].state := WRITEBACK_FREE;
      undefine writebacks[b].line;
      undefine writebacks[b].data;
      write_channel[b].valid := false;
      undefine write_channel[b].line;
      undefine write_channel[b].data;
      write_response[b].valid := false;
      undefine write_response[b].failed;
    endfor;
    first := true;
    for t: thread_t do
      for s: load_slot_t do
        ClearLoad(t, s);
      endfor;
      issued[t] := 0;
      if first then
        quota[t] := 1;
      else
        quota[t] := ENTRIES;
      endif;
      first := false;
    endfor;
    for i: store_slot_t do
      stores[i].valid := false;
      undefine stores[i].state;
      undefine stores[i].thread;
      undefine stores[i].line;
      undefine stores[i].age;
      undefine stores[i].way;
      undefine stores[i].entry;
      undefine stores[i].reason;
      undefine stores[i].sent_back;
    endfor;
    first := true;
    for a: line_t do
      golden[a] := 0;
      undefine golden_thread[a];
      memory[a] := 0;
      unmapped[a] := first & UNMAPPED_LINE;
      first := false;
    endfor;
    queued.valid := false;
    undefine queued.thread;
    undefine queued.line;
    undefine queued.age;
    next_age := 1;
    errors_left := READ_ERRORS;
  end;

-- Accept a load and look it up
ruleset t: thread_t; a: line_t; n: entry_t; v: way_t do
  rule "accept load"
    issued[t] < OPERATIONS & !queued.valid & ChoiceFits(DecideNewLoad(t, a, next_age), n, v, false)
  ==>
  var
    d: decision_t;
    g: age_t;
  begin
    g := next_age;
    d := DecideNewLoad(t, a, g);
    next_age := next_age + 1;
    issued[t] := issued[t] + 1;
    if d = DECIDE_READ then
      ReadLoad(t, a, g);
    elsif d = DECIDE_QUEUE then
      queued.valid := true;
      queued.thread := t;
      queued.line := a;
      queued.age := g;
    else
      if d = DECIDE_ALLOCATE then
        Allocate(n, t, a, v);
      endif;
      PlaceLoad(t, FreeLoadSlot(t), a, g, d);
    endif;
  end;
end;

-- Inject the queue's head again. Its thread has a free load-buffer entry,
-- or the tick has come, which may happen at any step. A load that must
-- still wait without a free entry stays at the head.
ruleset n: entry_t; v: way_t do
  rule "retry queued load"
    queued.valid
    & (FreeLoadSlot(queued.thread) != LOAD_SLOTS | DecideLoad(queued.thread, queued.line, queued.age, false) = DECIDE_READ)
    & ChoiceFits(DecideLoad(queued.thread, queued.line, queued.age, false), n, v, false)
  ==>
  var
    d: decision_t;
    t: thread_t;
    a: line_t;
    g: age_t;
  begin
    t := queued.thread;
    a := queued.line;
    g := queued.age;
    d := DecideLoad(t, a, g, false);
    queued.valid := false;
    undefine queued.thread;
    undefine queued.line;
    undefine queued.age;
    if d = DECIDE_READ then
      ReadLoad(t, a, g);
    else
      if d = DECIDE_ALLOCATE then
        Allocate(n, t, a, v);
      endif;
      PlaceLoad(t, FreeLoadSlot(t), a, g, d);
    endif;
  end;
end;

-- Recheck a waiting load
ruleset t: thread_t; s: load_slot_t; n: entry_t; v: way_t do
  rule "recheck waiting load"
    loads[t][s].state = LOAD_WAITING
    & ChoiceFits(DecideLoad(t, loads[t][s].line, loads[t][s].age, loads[t][s].reason = WAIT_ENTRY), n, v, false)
  ==>
  var
    d: decision_t;
    a: line_t;
    g: age_t;
  begin
    a := loads[t][s].line;
    g := loads[t][s].age;
    d := DecideLoad(t, a, g, loads[t][s].reason = WAIT_ENTRY);
    if d = DECIDE_READ then
      ClearLoad(t, s);
      ReadLoad(t, a, g);
    else
      if d = DECIDE_ALLOCATE then
        Allocate(n, t, a, v);
      endif;
      PlaceLoad(t, s, a, g, d);
    endif;
  end;
end;

-- Replay a woken load
ruleset t: thread_t; s: load_slot_t do
  rule "replay woken load"
    loads[t][s].state = LOAD_WOKEN
  ==>
  var
    a: line_t;
    g: age_t;
  begin
    a := loads[t][s].line;
    g := loads[t][s].age;
    if loads[t][s].failed then
      -- The load returns undefined data
      ClearLoad(t, s);
    else
      assert Cached(a) "woken load cannot read its line";
      ClearLoad(t, s);
      ReadLoad(t, a, g);
    endif;
  end;
end;

-- Accept a store into the buffer
ruleset t: thread_t; a: line_t do
  rule "accept store"
    issued[t] < OPERATIONS & !queued.valid & !stores[STORE_SLOTS-1].valid
  ==>
  var
    i: store_slot_t;
  begin
    i := 0;
    while stores[i].valid do
      i := i + 1;
    endwhile;
    stores[i].valid := true;
    stores[i].state := STORE_LOOKUP;
    stores[i].thread := t;
    stores[i].line := a;
    stores[i].age := next_age;
    stores[i].sent_back := false;
    next_age := next_age + 1;
    issued[t] := issued[t] + 1;
  end;
end;

-- Look a store up, or recheck a waiting one
ruleset i: store_slot_t; n: entry_t; v: way_t do
  rule "store lookup"
    stores[i].valid & (stores[i].state = STORE_LOOKUP | stores[i].state = STORE_WAITING)
    & ChoiceFits(DecideStore(i), n, v, i = 0)
  ==>
  var
    d: decision_t;
  begin
    d := DecideStore(i);
    undefine stores[i].way;
    undefine stores[i].entry;
    undefine stores[i].reason;
    if d = DECIDE_READ then
      stores[i].state := STORE_READY;
      stores[i].way := WayOf(stores[i].line);
    elsif Waits(d) then
      stores[i].state := STORE_WAITING;
      stores[i].reason := ReasonOf(d);
    else
      if d = DECIDE_ALLOCATE then
        Allocate(n, stores[i].thread, stores[i].line, v);
      endif;
      assert entries[EntryOf(stores[i].line)].state = ENTRY_MISS "access joins a fill that has already woken its loads";
      stores[i].state := STORE_MERGED;
      stores[i].entry := EntryOf(stores[i].line);
    endif;
  end;
end;

procedure RemoveHeadStore();
begin
  for i: store_slot_t do
    if i < STORE_SLOTS-1 then
      stores[i] := stores[i+1];
    endif;
  endfor;
  stores[STORE_SLOTS-1].valid := false;
  undefine stores[STORE_SLOTS-1].state;
  undefine stores[STORE_SLOTS-1].thread;
  undefine stores[STORE_SLOTS-1].line;
  undefine stores[STORE_SLOTS-1].age;
  undefine stores[STORE_SLOTS-1].way;
  undefine stores[STORE_SLOTS-1].entry;
  undefine stores[STORE_SLOTS-1].reason;
  undefine stores[STORE_SLOTS-1].sent_back;
end;

-- Drain the head store
rule "drain head store"
  stores[0].valid & stores[0].state = STORE_READY & !LoadPending(stores[0].thread, stores[0].line)
==>
var
  w: way_t;
begin
  w := stores[0].way;
  assert cache[w].valid & cache[w].line = stores[0].line "store drains into a way that does not hold its line";
  cache[w].data := stores[0].age;
  cache[w].dirty := true;
  golden[stores[0].line] := stores[0].age;
  golden_thread[stores[0].line] := stores[0].thread;
  RemoveHeadStore();
end;

-- Drop a discarded store at the head without writing
rule "discard head store"
  stores[0].valid & stores[0].state = STORE_DISCARDED
==>
begin
  RemoveHeadStore();
end;

-- Send AR once the dirty victim has been read out. The L2 serves it from
-- its current memory, and fails every read of an unmapped line.
ruleset e: entry_t; fail: boolean do
  rule "send AR"
    entries[e].state = ENTRY_MISS & !entries[e].request_sent & !entries[e].victim_pending
    & (unmapped[entries[e].line] = fail | (fail & errors_left = 1))
  ==>
  begin
    if read_data[e].remaining != 0 then
      error "AR reuses an ID whose read is still returning";
    endif;
    entries[e].request_sent := true;
    read_data[e].remaining := BEATS;
    read_data[e].data := memory[entries[e].line];
    read_data[e].failed := fail;
    if fail & !unmapped[entries[e].line] then
      errors_left := 0;
    endif;
  end;
end;

-- Return R data, in any order between IDs, and write each beat into the
-- entry's way, which stays invalid until the fill's bubble
ruleset e: entry_t do
  rule "receive R beat"
    read_data[e].remaining != 0
  ==>
  var
    w: way_t;
  begin
    if entries[e].state != ENTRY_MISS | !entries[e].request_sent | entries[e].beats = BEATS then
      error "R beat for an entry that is not reading";
    endif;
    w := entries[e].way;
    assert !cache[w].valid & !entries[e].victim_pending "beat overwrites a line that is still needed";
    entries[e].beats := entries[e].beats + 1;
    entries[e].failed := entries[e].failed | read_data[e].failed;
    cache[w].line := entries[e].line;
    if entries[e].failed then
      undefine cache[w].data;
    else
      cache[w].data := read_data[e].data;
    endif;
    read_data[e].remaining := read_data[e].remaining - 1;
    if read_data[e].remaining = 0 then
      undefine read_data[e].data;
      undefine read_data[e].failed;
    endif;
  end;

  -- The fill's bubble writes the tag and valid bit, unless a beat failed.
  -- A failed fill discards the stores that wait for it.
  rule "fill line"
    entries[e].state = ENTRY_MISS & entries[e].beats = BEATS
  ==>
  var
    w: way_t;
  begin
    w := entries[e].way;
    assert !cache[w].valid "fill overwrites a valid way";
    if entries[e].failed then
      undefine cache[w].line;
      undefine cache[w].data;
    else
      cache[w].valid := true;
      cache[w].dirty := false;
      assert cache[w].data = golden[entries[e].line] "fill brings a stale line";
    endif;
    undefine entries[e].data;
    entries[e].state := ENTRY_REPLAY;
    if FIX_LINE_MATCH then
      entries[e].matchable := false;
    endif;

    -- Wake merged loads and give the way to merged stores
    for t: thread_t do
      for s: load_slot_t do
        if loads[t][s].state = LOAD_MERGED & loads[t][s].entry = e then
          loads[t][s].state := LOAD_WOKEN;
          loads[t][s].failed := entries[e].failed;
        endif;
      endfor;
    endfor;
    for i: store_slot_t do
      if stores[i].valid & stores[i].state = STORE_MERGED & stores[i].entry = e then
        undefine stores[i].entry;
        if entries[e].failed & FIX_ERROR_DISCARD then
          stores[i].state := STORE_DISCARDED;
        elsif entries[e].failed then
          -- Every later read of an unmapped line fails too, so a store sent
          -- back a second time is sent back for ever
          assert !stores[i].sent_back "requests make no progress";
          stores[i].state := STORE_LOOKUP;
          stores[i].sent_back := true;
        else
          stores[i].state := STORE_READY;
          stores[i].way := w;
        endif;
      endif;
    endfor;
  end;

  rule "free entry"
    entries[e].state = ENTRY_REPLAY
    & !(exists t: thread_t do exists s: load_slot_t do
          (loads[t][s].state = LOAD_MERGED | loads[t][s].state = LOAD_WOKEN) & loads[t][s].entry = e
        endexists endexists)
  ==>
  begin
    entries[e].state := ENTRY_FREE;
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].owner;
    undefine entries[e].request_sent;
    undefine entries[e].beats;
    undefine entries[e].data;
    undefine entries[e].failed;
    undefine entries[e].victim_pending;
    undefine entries[e].victim_line;
    undefine entries[e].matchable;
  end;
end;

-- Read the dirty victim out into a write-back buffer
ruleset e: entry_t; b: writeback_t do
  rule "read out victim"
    entries[e].state = ENTRY_MISS & entries[e].victim_pending & writebacks[b].state = WRITEBACK_FREE
  ==>
  var
    w: way_t;
  begin
    w := entries[e].way;
    assert !cache[w].valid & cache[w].line = entries[e].victim_line "victim way no longer holds the victim";
    writebacks[b].state := WRITEBACK_SEND;
    writebacks[b].line := cache[w].line;
    writebacks[b].data := cache[w].data;
    undefine cache[w].line;
    undefine cache[w].data;
    entries[e].victim_pending := false;
    undefine entries[e].victim_line;
  end;
end;

ruleset b: writeback_t do
  rule "send AW and W"
    writebacks[b].state = WRITEBACK_SEND & !write_channel[b].valid
  ==>
  begin
    write_channel[b].valid := true;
    write_channel[b].line := writebacks[b].line;
    write_channel[b].data := writebacks[b].data;
    writebacks[b].state := WRITEBACK_WAIT;
  end;

  rule "receive B"
    write_response[b].valid
  ==>
  begin
    if writebacks[b].state != WRITEBACK_WAIT then
      error "B response for a buffer that is not waiting";
    endif;
    writebacks[b].state := WRITEBACK_FREE;
    undefine writebacks[b].line;
    undefine writebacks[b].data;
    write_response[b].valid := false;
    undefine write_response[b].failed;
  end;
end;

-- The L2 may serve a later AR before it writes this line. A B error only
-- sets a status bit, so every B is OKAY here.
ruleset b: writeback_t do
  rule "L2 accepts AW and W"
    write_channel[b].valid & !write_response[b].valid
  ==>
  begin
    memory[write_channel[b].line] := write_channel[b].data;
    write_response[b].valid := true;
    write_response[b].failed := false;
    write_channel[b].valid := false;
    undefine write_channel[b].line;
    undefine write_channel[b].data;
  end;
end;

-- Keep the finished state from reading as a deadlock
rule "idle"
  Quiescent()
==>
begin
end;

-- Ownership
invariant "a line is valid in at most one way"
  forall v: way_t do forall w: way_t do
    v = w | !cache[v].valid | !cache[w].valid | cache[v].line != cache[w].line
  endforall endforall;

invariant "a line has at most one entry in the line match"
  forall d: entry_t do forall e: entry_t do
    d = e | entries[d].state = ENTRY_FREE | entries[e].state = ENTRY_FREE
    | !entries[d].matchable | !entries[e].matchable | entries[d].line != entries[e].line
  endforall endforall;

invariant "a way is reserved by at most one entry"
  forall d: entry_t do forall e: entry_t do
    d = e | entries[d].state = ENTRY_FREE | entries[e].state = ENTRY_FREE | entries[d].way != entries[e].way
  endforall endforall;

invariant "a missing line is not valid in the cache"
  forall e: entry_t do
    entries[e].state != ENTRY_MISS | !Cached(entries[e].line)
  endforall;

invariant "a line being written back is neither cached nor fetched"
  forall a: line_t do
    !LineInWriteback(a) | (!Cached(a) & !Fetching(a))
  endforall;

-- Data
invariant "a valid line holds the latest value"
  forall w: way_t do
    !cache[w].valid | cache[w].data = golden[cache[w].line]
  endforall;

invariant "the L2 holds the latest value of every clean line"
  forall a: line_t do
    LineInWriteback(a)
    | (exists w: way_t do cache[w].valid & cache[w].dirty & cache[w].line = a endexists)
    | memory[a] = golden[a]
  endforall;

-- Deadlock
liveness "every request returns or completes"
  RequestsDone();
