-- LSU request pipeline, cycle by cycle

const
  THREADS: 2;
  LINES: 2;
  WAYS: 2;
  PIPES: 2;
  ENTRIES: 2;
  LOAD_SLOTS: 1;
  STORE_SLOTS: 3;
  RETRY_SLOTS: 3;
  OPERATIONS: 2;
  AGES: 4;
  CHOICES: 9;
  GARBAGE: 16;
  SHARED_TAG_WORD: false;
  STALL_LIMIT: 12;

type
  thread_t: 0..THREADS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  pipe_t: 0..PIPES-1;
  entry_t: 0..ENTRIES-1;
  load_slot_t: 0..LOAD_SLOTS-1;
  store_slot_t: 0..STORE_SLOTS-1;
  retry_slot_t: 0..RETRY_SLOTS-1;
  retry_count_t: 0..RETRY_SLOTS;
  age_t: 0..AGES;
  store_age_t: 1..AGES;
  operation_t: 0..OPERATIONS;
  choice_t: 0..CHOICES-1;

  -- Data is the set of stores written into a word, one bit per store age
  data_t: 0..GARBAGE;

  reason_t: enum { WAIT_OLDER_LOAD, WAIT_QUOTA, WAIT_ENTRY, WAIT_WAY };
  kind_t: enum { SLOT_EMPTY, SLOT_BUBBLE, SLOT_LOAD, SLOT_STORE };

  request_r: record
    kind: kind_t;
    thread: thread_t;
    line: line_t;
    age: age_t;
    replay: boolean;
    slot: load_slot_t;
    entry: entry_t;
    parked: boolean;
  end;

  -- Tables as read at I
  snapshot_r: record
    hit: boolean;
    hit_way: way_t;
    matched: boolean;
    match: entry_t;
    valid: array [way_t] of boolean;
    reserved: array [way_t] of boolean;
    claimed: boolean;
  end;

  way_r: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_MISS, ENTRY_ARRIVED, ENTRY_SCHEDULED, ENTRY_CLOSED, ENTRY_REPLAY };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    owner: thread_t;
  end;

  load_state_t: enum { LOAD_FREE, LOAD_MERGED, LOAD_WAITING, LOAD_WOKEN, LOAD_INFLIGHT };
  load_r: record
    state: load_state_t;
    line: line_t;
    age: age_t;
    pipe: pipe_t;
    entry: entry_t;
    reason: reason_t;
  end;

  store_state_t: enum { STORE_PIPE, STORE_MERGED, STORE_WAITING, STORE_RELOOKUP, STORE_READY, STORE_DRAINING };
  store_r: record
    valid: boolean;
    state: store_state_t;
    thread: thread_t;
    line: line_t;
    age: age_t;
    pipe: pipe_t;
    way: way_t;
    entry: entry_t;
    reason: reason_t;
  end;

  drain_r: record
    valid: boolean;
    age: age_t;
    line: line_t;
    way: way_t;
    data: data_t;
  end;

  allocation_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    way: way_t;
  end;

var
  stage_i: array [pipe_t] of request_r;
  stage_t: array [pipe_t] of request_r;
  snapshot: array [pipe_t] of snapshot_r;
  retry: array [pipe_t] of array [retry_slot_t] of request_r;
  retry_count: array [pipe_t] of retry_count_t;
  ready: array [pipe_t] of boolean;
  loads: array [thread_t] of array [load_slot_t] of load_r;
  stores: array [store_slot_t] of store_r;
  drains: array [0..1] of drain_r;
  entries: array [entry_t] of entry_r;
  cache: array [way_t] of way_r;
  bubble_next: boolean;
  bubble_entry: entry_t;
  last_allocation: array [pipe_t] of allocation_r;
  priority: thread_t;
  quota: array [thread_t] of 1..ENTRIES;
  golden: array [line_t] of data_t;
  store_thread: array [store_age_t] of thread_t;
  issued: array [thread_t] of operation_t;
  next_age: 1..AGES+1;
  stall: 0..STALL_LIMIT;

-- Empty records

procedure ClearRequest(var r: request_r);
begin
  r.kind := SLOT_EMPTY;
  undefine r.thread;
  undefine r.line;
  undefine r.age;
  undefine r.replay;
  undefine r.slot;
  undefine r.entry;
  undefine r.parked;
end;

procedure ClearSnapshot(var s: snapshot_r);
begin
  undefine s;
end;

procedure ClearLoad(t: thread_t; s: load_slot_t);
begin
  loads[t][s].state := LOAD_FREE;
  undefine loads[t][s].line;
  undefine loads[t][s].age;
  undefine loads[t][s].pipe;
  undefine loads[t][s].entry;
  undefine loads[t][s].reason;
end;

procedure ClearStore(i: store_slot_t);
begin
  stores[i].valid := false;
  undefine stores[i].state;
  undefine stores[i].thread;
  undefine stores[i].line;
  undefine stores[i].age;
  undefine stores[i].pipe;
  undefine stores[i].way;
  undefine stores[i].entry;
  undefine stores[i].reason;
end;

procedure ClearDrain(var d: drain_r);
begin
  d.valid := false;
  undefine d.age;
  undefine d.line;
  undefine d.way;
  undefine d.data;
end;

procedure ClearAllocation(var a: allocation_r);
begin
  a.valid := false;
  undefine a.entry;
  undefine a.line;
  undefine a.way;
end;

-- Table queries

function Busy(e: entry_t): boolean;
begin
  return entries[e].state != ENTRY_FREE;
end;

-- An entry is open for merging until its bubble's I cycle ends
function Open(e: entry_t): boolean;
begin
  return entries[e].state = ENTRY_MISS | entries[e].state = ENTRY_ARRIVED | entries[e].state = ENTRY_SCHEDULED;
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

function FreeLoadSlot(t: thread_t): 0..LOAD_SLOTS;
begin
  for s: load_slot_t do
    if loads[t][s].state = LOAD_FREE then
      return s;
    endif;
  endfor;
  return LOAD_SLOTS;
end;

function RequestIs(r: request_r; t: thread_t; a: line_t): boolean;
begin
  return r.kind = SLOT_LOAD & r.thread = t & r.line = a;
end;

-- An older load of the thread to the line anywhere from I onwards
function OlderLoadPending(t: thread_t; a: line_t; g: 0..AGES+1; skip_t: boolean; skip_pipe: pipe_t): boolean;
begin
  for s: load_slot_t do
    if loads[t][s].state != LOAD_FREE & loads[t][s].line = a & loads[t][s].age < g
       & !(skip_t & RequestIs(stage_t[skip_pipe], t, a) & stage_t[skip_pipe].replay & stage_t[skip_pipe].slot = s) then
      return true;
    endif;
  endfor;
  for p: pipe_t do
    if RequestIs(stage_i[p], t, a) & stage_i[p].age < g & !stage_i[p].replay then
      return true;
    endif;
    if RequestIs(stage_t[p], t, a) & stage_t[p].age < g & !stage_t[p].replay & !(skip_t & p = skip_pipe) then
      return true;
    endif;
    for k: retry_slot_t do
      if k < retry_count[p] & RequestIs(retry[p][k], t, a) & retry[p][k].age < g then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- An older load of the thread to the line that holds no load-buffer entry
function OlderLoadUnbuffered(t: thread_t; a: line_t; g: age_t): boolean;
begin
  for p: pipe_t do
    if RequestIs(stage_i[p], t, a) & stage_i[p].age < g & !stage_i[p].replay then
      return true;
    endif;
    if RequestIs(stage_t[p], t, a) & stage_t[p].age < g & !stage_t[p].replay then
      return true;
    endif;
    for k: retry_slot_t do
      if k < retry_count[p] & RequestIs(retry[p][k], t, a) & retry[p][k].age < g then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function LoadPending(t: thread_t; a: line_t): boolean;
begin
  return OlderLoadPending(t, a, AGES + 1, false, 0);
end;

-- A freed entry is held for the oldest request that waits for one
function OlderEntryWaiter(g: age_t): boolean;
begin
  for t: thread_t do
    for s: load_slot_t do
      if loads[t][s].state = LOAD_WAITING & loads[t][s].reason = WAIT_ENTRY & loads[t][s].age < g then
        return true;
      endif;
    endfor;
  endfor;
  for i: store_slot_t do
    if stores[i].valid & stores[i].state = STORE_WAITING & stores[i].reason = WAIT_ENTRY & stores[i].age < g then
      return true;
    endif;
  endfor;
  return false;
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

function FillOutstanding(): boolean;
begin
  return exists e: entry_t do Open(e) endexists;
end;

function WayFree(w: way_t): boolean;
begin
  return !cache[w].valid
       & !(exists e: entry_t do Busy(e) & entries[e].way = w endexists)
       & (!SHARED_TAG_WORD | !FillOutstanding());
end;

-- Read the tables at I
procedure TakeSnapshot(a: line_t; var s: snapshot_r);
begin
  s.hit := false;
  undefine s.hit_way;
  s.matched := false;
  undefine s.match;
  for w: way_t do
    s.valid[w] := cache[w].valid;
    s.reserved[w] := exists e: entry_t do Busy(e) & entries[e].way = w endexists;
    if cache[w].valid & cache[w].line = a then
      s.hit := true;
      s.hit_way := w;
    endif;
  endfor;
  for e: entry_t do
    if Busy(e) & entries[e].line = a then
      s.matched := true;
      s.match := e;
    endif;
  endfor;
  s.claimed := FillOutstanding();
end;

-- Bring a snapshot up to date with allocations made at T since it was read
procedure Bypass(a: line_t; var s: snapshot_r; x: allocation_r);
begin
  if x.valid then
    s.reserved[x.way] := true;
    s.claimed := true;
    if x.line = a then
      s.matched := true;
      s.match := x.entry;
    endif;
  endif;
end;

-- Store sets

function StoreBit(s: store_age_t): data_t;
var
  bit: data_t;
begin
  bit := 1;
  for k: store_age_t do
    if k < s then
      bit := bit * 2;
    endif;
  endfor;
  return bit;
end;

function HasStore(d: data_t; s: store_age_t): boolean;
begin
  return (d / StoreBit(s)) % 2 = 1;
end;

function WithStore(d: data_t; s: store_age_t): data_t;
begin
  if d = GARBAGE | HasStore(d, s) then
    return d;
  endif;
  return d + StoreBit(s);
end;

-- Data checks for a load that reads the macro at this edge
procedure ReadCheck(t: thread_t; a: line_t; g: age_t; w: way_t; skip_pipe: pipe_t; shared: boolean);
begin
  assert cache[w].valid & cache[w].line = a "load hits a way that does not hold its line";
  assert cache[w].data = golden[a] "load returns a stale value";
  for s: store_age_t do
    if s > g & cache[w].data != GARBAGE & HasStore(cache[w].data, s) & store_thread[s] = t then
      error "load sees a younger store of its thread";
    endif;
  endfor;
  assert !OlderLoadPending(t, a, g, shared, skip_pipe) "loads of one thread to one line read out of order";
end;

-- Oldest load or store of the pipe that is waiting to look up again
function ReplayAge(p: pipe_t): age_t;
var
  best: age_t;
begin
  best := 0;
  for t: thread_t do
    for s: load_slot_t do
      if loads[t][s].state = LOAD_WOKEN & loads[t][s].pipe = p & (best = 0 | loads[t][s].age < best) then
        best := loads[t][s].age;
      endif;
    endfor;
  endfor;
  for i: store_slot_t do
    if stores[i].valid & stores[i].state = STORE_RELOOKUP & stores[i].pipe = p & (best = 0 | stores[i].age < best) then
      best := stores[i].age;
    endif;
  endfor;
  return best;
end;

-- Waiting conditions, checked every cycle
function LoadCanRetry(t: thread_t; s: load_slot_t): boolean;
begin
  switch loads[t][s].reason
  case WAIT_OLDER_LOAD:
    return !OlderLoadPending(t, loads[t][s].line, loads[t][s].age, false, 0);
  case WAIT_QUOTA:
    return QuotaUsed(t) < quota[t];
  case WAIT_ENTRY:
    return AnyFreeEntry() & !OlderEntryWaiter(loads[t][s].age);
  case WAIT_WAY:
    return exists w: way_t do WayFree(w) endexists;
  endswitch;
end;

function StoreCanRetry(i: store_slot_t): boolean;
begin
  switch stores[i].reason
  case WAIT_QUOTA:
    return QuotaUsed(stores[i].thread) < quota[stores[i].thread];
  case WAIT_ENTRY:
    return AnyFreeEntry() & !OlderEntryWaiter(stores[i].age);
  case WAIT_WAY:
    return exists w: way_t do WayFree(w) endexists;
  else
    error "store waits for an older load";
  endswitch;
end;

function Idle(r: request_r): boolean;
begin
  return r.kind = SLOT_EMPTY | r.kind = SLOT_BUBBLE;
end;

function NothingPending(): boolean;
begin
  return (forall t: thread_t do forall s: load_slot_t do loads[t][s].state = LOAD_FREE endforall endforall)
       & (forall i: store_slot_t do !stores[i].valid endforall)
       & (forall p: pipe_t do retry_count[p] = 0 & Idle(stage_i[p]) & Idle(stage_t[p]) endforall);
end;

startstate "reset"
begin
  for p: pipe_t do
    ClearRequest(stage_i[p]);
    ClearRequest(stage_t[p]);
    ClearSnapshot(snapshot[p]);
    for k: retry_slot_t do
      ClearRequest(retry[p][k]);
    endfor;
    retry_count[p] := 0;
    ready[p] := true;
    ClearAllocation(last_allocation[p]);
  endfor;
  for t: thread_t do
    for s: load_slot_t do
      ClearLoad(t, s);
    endfor;
    issued[t] := 0;
  endfor;
  quota[0] := 1;
  quota[1] := ENTRIES;
  for i: store_slot_t do
    ClearStore(i);
  endfor;
  ClearDrain(drains[0]);
  ClearDrain(drains[1]);
  for e: entry_t do
    entries[e].state := ENTRY_FREE;
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].owner;
  endfor;

  -- Ways start with a word that belongs to no line
  for w: way_t do
    cache[w].valid := false;
    undefine cache[w].line;
    cache[w].data := GARBAGE;
  endfor;
  for a: line_t do
    golden[a] := 0;
  endfor;
  bubble_next := false;
  undefine bubble_entry;
  priority := 0;
  undefine store_thread;
  next_age := 1;
  stall := 0;
end;

-- One clock cycle, with the requests offered at both ports and the R
-- responses that arrive in it
ruleset port0: choice_t; port1: choice_t; arrive0: boolean; arrive1: boolean do
  rule "cycle"
    (port0 = 0 | (ready[0] & issued[(port0 - 1) / (2 * LINES)] < OPERATIONS))
    & (port1 = 0 | (ready[1] & issued[(port1 - 1) / (2 * LINES)] < OPERATIONS))
    & (port0 = 0 | port1 = 0 | (port0 - 1) / (2 * LINES) != (port1 - 1) / (2 * LINES)
       | issued[(port0 - 1) / (2 * LINES)] + 2 <= OPERATIONS)
    & (!arrive0 | entries[0].state = ENTRY_MISS)
    & (!arrive1 | entries[1].state = ENTRY_MISS)
  ==>
  var
    view: array [pipe_t] of snapshot_r;
    next_snapshot: array [pipe_t] of snapshot_r;
    allocation: array [pipe_t] of allocation_r;
    wants: array [pipe_t] of boolean;
    order_wait: array [pipe_t] of boolean;
    schedule_bubble: boolean;
    outstanding: boolean;
    ready_at_start: array [store_slot_t] of boolean;
    reads: array [pipe_t] of boolean;
    fails: array [pipe_t] of boolean;
    parks: array [pipe_t] of boolean;
    request: request_r;
    offered: array [pipe_t] of request_r;
    next_i: array [pipe_t] of request_r;
    bubble_i: boolean;
    bubble_t: boolean;
    drain_write: boolean;
    bank_busy: boolean;
    shared: boolean;
    winner: pipe_t;
    waiting: boolean;
    reason: reason_t;
    slot: 0..LOAD_SLOTS;
    entry: entry_t;
    way: way_t;
    found: boolean;
    index: store_slot_t;
    choice: choice_t;
    woken_now: array [thread_t] of array [load_slot_t] of boolean;
    relookup_now: array [store_slot_t] of boolean;
    replay_age: array [pipe_t] of age_t;
    queue: array [retry_slot_t] of request_r;
    count: 0..RETRY_SLOTS;
    moved: boolean;
  begin
    -- Sample the tables for the requests now in I
    for p: pipe_t do
      if stage_i[p].kind = SLOT_LOAD | stage_i[p].kind = SLOT_STORE then
        TakeSnapshot(stage_i[p].line, next_snapshot[p]);
      else
        ClearSnapshot(next_snapshot[p]);
      endif;
      ClearAllocation(allocation[p]);
      wants[p] := false;
      reads[p] := false;
      fails[p] := false;
      parks[p] := false;
    endfor;

    -- Note which conditions held at the start of the cycle
    for t: thread_t do
      for s: load_slot_t do
        woken_now[t][s] := loads[t][s].state = LOAD_WAITING & LoadCanRetry(t, s);
      endfor;
    endfor;
    for i: store_slot_t do
      relookup_now[i] := stores[i].valid & stores[i].state = STORE_WAITING & StoreCanRetry(i);
    endfor;

    for p: pipe_t do
      replay_age[p] := ReplayAge(p);
    endfor;

    outstanding := exists e: entry_t do entries[e].state = ENTRY_MISS endexists;
    bubble_i := stage_i[0].kind = SLOT_BUBBLE;
    schedule_bubble := !bubble_next & !bubble_i & exists e: entry_t do entries[e].state = ENTRY_ARRIVED endexists;
    for i: store_slot_t do
      ready_at_start[i] := stores[i].valid & stores[i].state = STORE_READY;
    endfor;
    bubble_t := stage_t[0].kind = SLOT_BUBBLE;
    drain_write := drains[1].valid;

    -- T: tag compare with the previous cycle's allocations bypassed
    for p: pipe_t do
      view[p] := snapshot[p];
      if stage_t[p].kind = SLOT_LOAD | stage_t[p].kind = SLOT_STORE then
        for q: pipe_t do
          Bypass(stage_t[p].line, view[p], last_allocation[q]);
        endfor;
      endif;
    endfor;

    -- T: hits that want the bank, unless an older load of the thread to
    -- the line is still pending outside the other pipe's T stage
    for p: pipe_t do
      order_wait[p] := false;
      if stage_t[p].kind = SLOT_LOAD then
        order_wait[p] := OlderLoadPending(stage_t[p].thread, stage_t[p].line, stage_t[p].age, true, 1 - p);
        wants[p] := view[p].hit & !order_wait[p];
      endif;
    endfor;

    -- T: bank arbitration, where the drain write and the fill write win
    if drain_write | bubble_t then
      for p: pipe_t do
        if wants[p] then
          fails[p] := true;
        endif;
      endfor;
    elsif wants[0] & wants[1] then
      if stage_t[0].line = stage_t[1].line then
        reads[0] := true;
        reads[1] := true;
      else
        if stage_t[0].thread = stage_t[1].thread then
          if stage_t[0].age < stage_t[1].age then
            winner := 0;
          else
            winner := 1;
          endif;
        else
          if stage_t[0].thread = priority then
            winner := 0;
          else
            winner := 1;
          endif;
          priority := 1 - priority;
        endif;
        reads[winner] := true;
        fails[1 - winner] := true;
      endif;
    else
      for p: pipe_t do
        reads[p] := wants[p];
      endfor;
    endif;

    -- T: loads that read at this edge
    shared := reads[0] & reads[1];
    for p: pipe_t do
      if reads[p] then
        ReadCheck(stage_t[p].thread, stage_t[p].line, stage_t[p].age, view[p].hit_way, 1 - p, shared);
      endif;
    endfor;
    -- T: a replay that loses its bank goes back to its load-buffer entry
    for p: pipe_t do
      if fails[p] & stage_t[p].replay then
        fails[p] := false;
        loads[stage_t[p].thread][stage_t[p].slot].state := LOAD_WOKEN;
      endif;
    endfor;

    -- T: misses, pipe 0 first so that pipe 1 excludes what it took
    for p: pipe_t do
      if (stage_t[p].kind = SLOT_LOAD & !wants[p] & !reads[p] & !fails[p]) | stage_t[p].kind = SLOT_STORE then
        request := stage_t[p];
        if p = 1 then
          Bypass(request.line, view[p], allocation[0]);
        endif;
        waiting := false;
        found := false;
        if request.kind = SLOT_LOAD & OlderLoadUnbuffered(request.thread, request.line, request.age) then
          -- Retry a load whose older load of the same line has no load-buffer
          -- entry yet, even one beside it at T, so that it never holds the
          -- entry that the older load needs
          assert !request.replay "replay waits for an older load that has no entry";
          fails[p] := true;
          found := true;
        elsif request.kind = SLOT_LOAD & !request.replay & FreeLoadSlot(request.thread) = LOAD_SLOTS then
          -- Park a load whose thread has no free load-buffer entry
          fails[p] := true;
          parks[p] := true;
          found := true;
        elsif request.kind = SLOT_LOAD & order_wait[p] then
          waiting := true;
          reason := WAIT_OLDER_LOAD;
        elsif request.kind = SLOT_STORE & view[p].hit then
          index := StoreIndex(request.age);
          stores[index].state := STORE_READY;
          stores[index].way := view[p].hit_way;
          found := true;
        elsif view[p].matched then
          assert Open(view[p].match) "miss matches an entry that is no longer open";
          entry := view[p].match;
        elsif QuotaUsed(request.thread) >= quota[request.thread] then
          waiting := true;
          reason := WAIT_QUOTA;
        elsif !AnyFreeEntry() | OlderEntryWaiter(request.age) then
          waiting := true;
          reason := WAIT_ENTRY;
        else
          -- Allocate an invalid way that no entry has reserved
          for w: way_t do
            if !found & !view[p].valid[w] & !view[p].reserved[w] & (!SHARED_TAG_WORD | !view[p].claimed) then
              found := true;
              way := w;
            endif;
          endfor;
          if found then
            found := false;
            entry := FirstFreeEntry();
            assert !Busy(entry) "allocation takes a busy entry";
            entries[entry].state := ENTRY_MISS;
            entries[entry].line := request.line;
            entries[entry].way := way;
            entries[entry].owner := request.thread;
            allocation[p].valid := true;
            allocation[p].entry := entry;
            allocation[p].line := request.line;
            allocation[p].way := way;
          else
            waiting := true;
            reason := WAIT_WAY;
          endif;
        endif;

        -- Place a request that waits or joins an entry in its buffer entry
        if !found & request.kind = SLOT_STORE then
          index := StoreIndex(request.age);
          undefine stores[index].way;
          undefine stores[index].entry;
          undefine stores[index].reason;
          if waiting then
            stores[index].state := STORE_WAITING;
            stores[index].reason := reason;
          else
            stores[index].state := STORE_MERGED;
            stores[index].entry := entry;
          endif;
        elsif !found then
          if request.replay then
            slot := request.slot;
          else
            slot := FreeLoadSlot(request.thread);
          endif;
          assert slot != LOAD_SLOTS "load has no load-buffer entry";
          loads[request.thread][slot].line := request.line;
          loads[request.thread][slot].age := request.age;
          if !request.replay then
            loads[request.thread][slot].pipe := p;
          endif;
          if waiting then
            loads[request.thread][slot].state := LOAD_WAITING;
            loads[request.thread][slot].reason := reason;
            undefine loads[request.thread][slot].entry;
          else
            loads[request.thread][slot].state := LOAD_MERGED;
            loads[request.thread][slot].entry := entry;
            undefine loads[request.thread][slot].reason;
          endif;
        endif;
      endif;
    endfor;

    -- Free the entries of replays that read
    for p: pipe_t do
      if reads[p] & stage_t[p].replay then
        ClearLoad(stage_t[p].thread, stage_t[p].slot);
      endif;
    endfor;

    -- Fill: tag, valid bit and wake list in the bubble's I cycle
    if bubble_i then
      entry := stage_i[0].entry;
      cache[entries[entry].way].valid := true;
      cache[entries[entry].way].line := entries[entry].line;
      for t: thread_t do
        for s: load_slot_t do
          if loads[t][s].state = LOAD_MERGED & loads[t][s].entry = entry then
            loads[t][s].state := LOAD_WOKEN;
          endif;
        endfor;
      endfor;
      entries[entry].state := ENTRY_CLOSED;
    endif;

    -- Fill: line data in the bubble's T cycle, then the way goes to stores
    if bubble_t then
      assert !drain_write "fill and drain write one bank in one cycle";
      entry := stage_t[0].entry;
      cache[entries[entry].way].data := 0;
      for i: store_slot_t do
        if stores[i].valid & stores[i].state = STORE_MERGED & stores[i].entry = entry then
          stores[i].state := STORE_READY;
          stores[i].way := entries[entry].way;
          undefine stores[i].entry;
        endif;
      endfor;
      entries[entry].state := ENTRY_REPLAY;
    endif;

    -- Drain: write the word read two cycles earlier
    bank_busy := drain_write | bubble_t | reads[0] | reads[1];
    if drain_write then
      way := drains[1].way;
      assert cache[way].valid & cache[way].line = drains[1].line "store drains into a way that does not hold its line";
      golden[drains[1].line] := WithStore(golden[drains[1].line], drains[1].age);
      cache[way].data := WithStore(drains[1].data, drains[1].age);
      assert cache[way].data = golden[drains[1].line] "drain loses an earlier write to its word";
      index := StoreIndex(drains[1].age);
      for i: store_slot_t do
        if i >= index & i < STORE_SLOTS - 1 then
          stores[i] := stores[i + 1];
        endif;
      endfor;
      ClearStore(STORE_SLOTS - 1);
    endif;
    drains[1] := drains[0];
    ClearDrain(drains[0]);

    -- Drain: start the oldest store that is not draining yet. A drain does
    -- not start at the edge where a bubble enters I, because its write slot
    -- would meet the fill write at the end of the bubble's T cycle.
    found := false;
    for i: store_slot_t do
      if !found & stores[i].valid & stores[i].state != STORE_DRAINING then
        found := true;
        index := i;
      endif;
    endfor;
    if found & !bank_busy & !bubble_next & ready_at_start[index]
       & !LoadPending(stores[index].thread, stores[index].line)
       & !(drains[1].valid & drains[1].line = stores[index].line) then
      drains[0].valid := true;
      drains[0].age := stores[index].age;
      drains[0].line := stores[index].line;
      drains[0].way := stores[index].way;
      drains[0].data := cache[stores[index].way].data;
      stores[index].state := STORE_DRAINING;
    endif;

    -- Waiting requests whose condition cleared look up again
    for t: thread_t do
      for s: load_slot_t do
        if woken_now[t][s] & loads[t][s].state = LOAD_WAITING then
          loads[t][s].state := LOAD_WOKEN;
          undefine loads[t][s].reason;
        endif;
      endfor;
    endfor;
    for i: store_slot_t do
      if relookup_now[i] & stores[i].valid & stores[i].state = STORE_WAITING then
        stores[i].state := STORE_RELOOKUP;
        undefine stores[i].reason;
      endif;
    endfor;

    -- Free entries whose woken loads have all replayed
    for e: entry_t do
      if entries[e].state = ENTRY_REPLAY
         & !(exists t: thread_t do exists s: load_slot_t do
               (loads[t][s].state = LOAD_MERGED | loads[t][s].state = LOAD_WOKEN | loads[t][s].state = LOAD_INFLIGHT)
               & !isundefined(loads[t][s].entry) & loads[t][s].entry = e
             endexists endexists) then
        entries[e].state := ENTRY_FREE;
        undefine entries[e].line;
        undefine entries[e].way;
        undefine entries[e].owner;
      endif;
    endfor;

    -- Accept the offered requests, port 0 first as the older
    for p: pipe_t do
      ClearRequest(offered[p]);
      if p = 0 then
        choice := port0;
      else
        choice := port1;
      endif;
      if choice != 0 then
        offered[p].thread := (choice - 1) / (2 * LINES);
        offered[p].line := (choice - 1) % LINES;
        offered[p].age := next_age;
        offered[p].replay := false;
        undefine offered[p].slot;
        undefine offered[p].entry;
        offered[p].parked := false;
        issued[offered[p].thread] := issued[offered[p].thread] + 1;
        next_age := next_age + 1;
        if ((choice - 1) / LINES) % 2 = 1 then
          offered[p].kind := SLOT_STORE;
          store_thread[offered[p].age] := offered[p].thread;
          index := STORE_SLOTS - StoresFree();
          stores[index].valid := true;
          stores[index].state := STORE_PIPE;
          stores[index].thread := offered[p].thread;
          stores[index].line := offered[p].line;
          stores[index].age := offered[p].age;
          stores[index].pipe := p;
        else
          offered[p].kind := SLOT_LOAD;
        endif;
      endif;
    endfor;

    -- I: inject by priority bubble, retry, replay, new request
    for p: pipe_t do
      ClearRequest(next_i[p]);
      for k: retry_slot_t do
        ClearRequest(queue[k]);
      endfor;
      count := 0;
      moved := false;
      if fails[p] then
        -- The failed request and those behind it keep their order
        queue[0] := stage_t[p];
        queue[0].parked := parks[p];
        count := 1;
        if (stage_i[p].kind = SLOT_LOAD | stage_i[p].kind = SLOT_STORE) & !stage_i[p].replay then
          queue[count] := stage_i[p];
          count := count + 1;
          moved := true;
        endif;
        for k: retry_slot_t do
          if k < retry_count[p] then
            assert count < RETRY_SLOTS "retry queue overflows";
            queue[count] := retry[p][k];
            count := count + 1;
          endif;
        endfor;
        if offered[p].kind != SLOT_EMPTY then
          assert count < RETRY_SLOTS "retry queue overflows";
          queue[count] := offered[p];
          count := count + 1;
        endif;
      else
        for k: retry_slot_t do
          queue[k] := retry[p][k];
        endfor;
        count := retry_count[p];
      endif;

      if bubble_next then
        next_i[p].kind := SLOT_BUBBLE;
        next_i[p].entry := bubble_entry;
      elsif !fails[p] & count > 0 & (!queue[0].parked | FreeLoadSlot(queue[0].thread) != LOAD_SLOTS) then
        next_i[p] := queue[0];
        next_i[p].parked := false;
        for k: retry_slot_t do
          if k < RETRY_SLOTS - 1 then
            queue[k] := queue[k + 1];
          endif;
        endfor;
        ClearRequest(queue[RETRY_SLOTS - 1]);
        count := count - 1;
      elsif replay_age[p] != 0 then
        next_i[p].replay := true;
        next_i[p].age := replay_age[p];
        next_i[p].parked := false;
        for t: thread_t do
          for s: load_slot_t do
            if loads[t][s].state = LOAD_WOKEN & loads[t][s].age = replay_age[p] then
              next_i[p].kind := SLOT_LOAD;
              next_i[p].thread := t;
              next_i[p].line := loads[t][s].line;
              next_i[p].slot := s;
              loads[t][s].state := LOAD_INFLIGHT;
            endif;
          endfor;
        endfor;
        for i: store_slot_t do
          if stores[i].valid & stores[i].state = STORE_RELOOKUP & stores[i].age = replay_age[p] then
            next_i[p].kind := SLOT_STORE;
            next_i[p].thread := stores[i].thread;
            next_i[p].line := stores[i].line;
            stores[i].state := STORE_PIPE;
          endif;
        endfor;
        assert next_i[p].kind != SLOT_EMPTY "selected replay has gone";
      endif;
      if !fails[p] & offered[p].kind != SLOT_EMPTY then
        assert next_i[p].kind = SLOT_EMPTY "a request is accepted while another takes its slot";
        next_i[p] := offered[p];
      endif;

      for k: retry_slot_t do
        retry[p][k] := queue[k];
      endfor;
      retry_count[p] := count;

      -- Move I to T with the tables it read
      if moved then
        ClearRequest(stage_t[p]);
        ClearSnapshot(snapshot[p]);
      else
        stage_t[p] := stage_i[p];
        snapshot[p] := next_snapshot[p];
      endif;
      stage_i[p] := next_i[p];
      last_allocation[p] := allocation[p];
    endfor;

    -- Schedule the next bubble for a complete line
    if schedule_bubble then
      for e: entry_t do
        if !bubble_next & entries[e].state = ENTRY_ARRIVED then
          bubble_next := true;
          bubble_entry := e;
          entries[e].state := ENTRY_SCHEDULED;
        endif;
      endfor;
    else
      bubble_next := false;
      undefine bubble_entry;
    endif;

    -- R responses complete a line
    if arrive0 then
      entries[0].state := ENTRY_ARRIVED;
    endif;
    if arrive1 then
      entries[1].state := ENTRY_ARRIVED;
    endif;

    -- Ready for the next edge
    for p: pipe_t do
      ready[p] := retry_count[p] = 0 & !bubble_next & ReplayAge(p) = 0 & StoresFree() >= 2;
    endfor;

    -- Count cycles in which requests wait on nothing but the unit itself
    if reads[0] | reads[1] | drain_write | port0 != 0 | port1 != 0 | outstanding | NothingPending() then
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

invariant "a line has at most one entry"
  forall d: entry_t do forall e: entry_t do
    d = e | !Busy(d) | !Busy(e) | entries[d].line != entries[e].line
  endforall endforall;

invariant "a way is reserved by at most one entry"
  forall d: entry_t do forall e: entry_t do
    d = e | !Busy(d) | !Busy(e) | entries[d].way != entries[e].way
  endforall endforall;

invariant "a line being fetched is not valid in another way"
  forall e: entry_t do forall w: way_t do
    !Busy(e) | !cache[w].valid | cache[w].line != entries[e].line | entries[e].way = w
  endforall endforall;

-- Data
invariant "a valid way holds the latest value of its line once filled"
  forall w: way_t do
    !cache[w].valid
    | (exists e: entry_t do entries[e].state = ENTRY_CLOSED & entries[e].way = w endexists)
    | cache[w].data = golden[cache[w].line]
  endforall;
