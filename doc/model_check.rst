Protocol model checking
=======================

The miss handling and ordering rules of the load-store unit are checked in two
small Murphi models before their RTL is written. The message model
(``model/murphi/lsu_messages.m``) holds the load buffers, the store buffer,
the miss table, the write-back buffers and an L2 behind the AXI channels, and
lets every agent act in any order. The pipeline model
(``model/murphi/lsu_pipeline.m``) steps both request pipes one clock cycle at
a time with all of their tables, and holds only the stalls and bypasses that
the unit's first plan states (see the `design review <design_review.rst>`_).
Both are checked by Rumur, an explicit-state model checker, at the smallest
size at which requests collide.

Running the models
------------------

You run both checkers with::

    make model

The target installs the ``rumur`` package if it is missing, generates a C
verifier from each model into ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it with two threads. Each run must print
``No error found`` and exit with 0 within 300 s, otherwise the target fails.
A failed run leaves the complete counterexample trace in
``build/model/NAME.log``. The target is not part of CI.

Message model
-------------

Each rule of the message model is one atomic step of one agent: a thread
offers a request, a lookup decides, a waiting request checks its condition
again, the miss table sends AR, the L2 returns an R beat, a fill installs a
line, an entry frees, a victim is read out, a write-back sends AW and W, the L2
accepts the write, and B returns. The L2 serves an AR from its memory at the
moment it accepts it and may accept a later AR before it writes an earlier
write-back, as AXI allows for different IDs. It may answer one R or one B with
an error in each run. A message that arrives in a state that does not expect
it (an R beat for an entry that is not reading, a B for a buffer that is not
waiting, an AR whose ID is still returning data) is an error.

The model follows the first plan's rules for misses, merging, quotas, the
entry held for the oldest waiter, victim choice, dirty victims, write-backs,
error fills, waiting reasons that are checked again at every step, wake-up and
replay, and the store buffer with its drain and forwarding.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - design
   * - threads
     - 2 (quota 1 and 2)
     - 8
   * - sets, ways
     - 1 set, 2 ways
     - 128 sets, 4 ways
   * - lines
     - 3, one word each
     - any
   * - miss-table entries
     - 2
     - ``MISS_ENTRIES`` (12)
   * - write-back buffers
     - 2
     - 2
   * - load-buffer entries
     - 1 per thread
     - 4 per thread
   * - store-buffer entries
     - 2
     - 8
   * - R beats per line
     - 1
     - 4
   * - requests
     - 2 per thread, any mix of loads and stores
     - unbounded

The model leaves out bank conflicts, the pipeline timing, the tag word shared
by two ways, byte masks and the read, merge and write of sub-word stores. Its
two ways stand for two ways in different tag words, so the rule of one fill
per tag word never applies. The threads, lines, ways, entries and write-back
buffers are symmetric, and the checker explores one state of each set of
permutations.

Pipeline model
--------------

The pipeline model has one rule, the clock cycle. Its parameters are the
request offered at each port (nothing, or a load or store of a thread to a
line) and whether the R data of each outstanding entry completes in that
cycle. Each cycle runs the I and T stages of both pipes, bank arbitration, the
store drain pipeline, the fill bubble and the injection of the next requests.

* I reads the tag and valid bits, the reserved ways and the miss-table line
  match. T uses what I read, brought up to date with the allocations that T
  made in the previous cycle in both pipes and, in pipe 1, with what pipe 0
  took in the same cycle.
* A load reads the data macro at the edge that ends its T cycle. The drain
  write slot and the fill write win the bank, two loads to one word share the
  read, the older request of one thread wins, and between threads the
  priority alternates.
* Each pipe has a retry queue of three entries. A request that fails at T
  enters it together with the request in I and the request accepted at the
  port in the same cycle, in that order. A load that needs a load-buffer entry
  while its thread has none is parked there until its thread frees one.
* Injection takes, in priority order, the fill bubble, the head of the retry
  queue, the oldest woken load or store of that pipe, and the new request.
  ``reqN_ready`` is a register, low while the retry queue is not empty, when a
  bubble or a replay takes the next slot, or when fewer than two store-buffer
  entries are free.
* The fill bubble writes the tag and valid bit and closes the wake list in its
  I cycle and writes the line in its T cycle, and only then gives the way to
  waiting stores.
* The head store reads its word at an edge at which the bank is free and
  writes it two edges later.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - model
   * - threads
     - 2 (quota 1 and 2)
   * - sets, ways, banks
     - 1 set, 2 ways in different tag words, 1 bank
   * - lines
     - 2, one word each, all in the one bank
   * - miss-table entries
     - 2
   * - load-buffer entries
     - 1 per thread
   * - store-buffer entries
     - 3
   * - retry queue
     - 3 per pipe
   * - requests
     - 2 per thread, on either port

With two lines and two ways no line is ever evicted, so the pipeline model
leaves victims, write-backs, the AW, W and B channels and AXI errors to the
message model. It also leaves out the D, X and R stages, which only delay the
return, the beats of a fill, which arrive as one event, and byte masks, so
every store reads, merges and writes its word. Data are kept as the set of
stores written into each word, so a lost or stale write shows as a set that
differs from the expected one.

Properties
----------

Both models check the same four properties. The checks compare ages. Every
request takes the next age when it is accepted, and the store buffer drains
in age order, so the ages of stores also order the writes to a line.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A line is valid in at most one way, a line has at most one miss-table
       entry, a way is reserved by at most one entry, a line that is being
       fetched is not valid in another way, and a line that is being written
       back is neither valid nor fetched (message model).
   * - data
     - A load that reads the cache gets the latest drained store to its line,
       a fill brings the latest line, a store drains only into a way that
       holds its line, and a drain keeps the earlier writes to its word. A
       clean line in the L2 holds its latest value (message model).
   * - order
     - A load never reads while an older load of its thread to the same line is
       still pending, except for two loads that share one read, and never sees
       a younger store of its own thread.
   * - deadlock
     - Message model: every state can still reach a state in which every
       request has returned or completed, and no state but the finished one
       is without a next step. Pipeline model: no run has 12 cycles in a row
       in which requests are pending and no load reads, no store writes, no
       request is accepted and no line is awaited from the L2.

Assertions also check that the retry queue never overflows (pipeline model)
and that a woken load can always read its line (message model).

Results
-------

.. list-table:: Last run of ``make model``, two threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 2,176,606
     - 7,592,721
     - 211 s
     - no error
   * - pipeline
     - 2,546,581
     - 5,257,241
     - 190 s
     - no error

The message model spends about half of its time on the liveness property.
An earlier version of the pipeline model had the same property. Its check
was stopped after six minutes with about two million states left to prove at
about 70 a second, which is why the pipeline model counts cycles without
progress instead.

Each model was also run once with one of its rules taken out, to see that a
property fails without it. The runs are listed below. Those that failed are
written up as tests in the last section.

.. list-table:: Runs without one rule
   :header-rows: 1

   * - rule taken out
     - model
     - failing check
   * - allocations of the previous cycle bypassed at T (R1)
     - pipeline
     - a line has at most one entry
   * - pipe 1 excludes what pipe 0 took (R2)
     - pipeline
     - a line has at most one entry
   * - a miss to a line in write-back waits for B (R3)
     - message
     - a line being written back is neither valid nor fetched
   * - retry queue of three (R4), with two entries
     - pipeline
     - the retry queue overflows
   * - requests behind a failure enter the retry queue in order (R4)
     - pipeline
     - none at this size, because the order rule holds the same loads
   * - a load waits for an older load of its thread (R5)
     - message
     - order
   * - the order rule counts the retry queues, I and T (decision below)
     - pipeline
     - order
   * - the head store waits for loads of its thread to its line
     - message
     - a load sees a younger store of its thread
   * - a waiting load checks its condition at every step (R8)
     - message
     - deadlock
   * - the way goes to stores after the fill's data write (R9)
     - pipeline
     - none at this size, because no drain can read before the fill's write
       edge, where the bank is busy
   * - a failed fill's line is not hit by other requests (R12)
     - message
     - a store drains into a way that does not hold its line
   * - a head store may evict a line with buffered stores (R7)
     - message
     - none at this size, because two stores per thread cannot fill a set
   * - no drain starts as a bubble enters I (first finding)
     - pipeline
     - the fill and a drain write one bank in one cycle
   * - a load behind an older load without an entry retries (second finding)
     - pipeline
     - deadlock

Findings
--------

The models found three faults in the first plan. Each is fixed in the models
as described.

**Fill write against drain write.** The drain writes its word two edges after
it reads, in a slot that wins over the pipes, and a fill writes all eight banks
at the end of its bubble's T cycle. A drain that reads at the edge where a
bubble enters I writes at the same edge as the fill. The fix is that a drain
does not start at the edge where a bubble enters I. It starts at the next edge
at which its bank is free.

**Older load parked behind a younger one.** The first plan makes a load wait
while an older load of its thread to the same line is still waiting, and it
parks a load whose thread has no free load-buffer entry. A younger load could
take the thread's last load-buffer entry to wait for an older load that was
still in a retry queue. The older load then parked for lack of that entry, and neither
moved again. The fix is that a load whose older load of the same line has no
load-buffer entry yet (it is in I, in T or in a retry queue) goes to its retry
queue instead of the load buffer, so it never holds the entry that the older
load needs.

**Older load beside it at T.** The same deadlock occurred in one cycle: a
younger load in pipe 0 took the last entry while the older load of the same
line sat in pipe 1's T stage, because it came back from the retry queue. The
fix above treats the older load in the other pipe's T stage like any other
load without an entry, unless both read the same word at the same edge.

Decisions
---------

The first plan was silent on the points below, and the models follow these
decisions.

* "Still waiting", in the rule that a load waits for an older load of its
  thread to the same line, covers every place from I onwards: the load
  buffer, the I and T stages of both pipes and both retry queues. This is the
  same set that the store drain checks. Without the retry queues, a younger
  load on the other port reads before an older one that lost its bank.
* The retry queue is a register. A request that fails at T re-enters I one
  cycle later at the earliest, and in the cycle of a failure I takes only a
  bubble or a replay.
* A replay is not flushed into the retry queue when the request ahead of it
  fails. It goes back to its load-buffer entry only when it loses its own
  bank.
* A woken load, and a store that looks up again, return through the pipe of
  the port on which they arrived.
* A load samples its store-buffer record bits at the edge at which it reads
  the data macro, the edge at which a drain would clear them.
* A load that misses waits for the fill even when the store buffer holds all
  of its bytes.
* A drain starts only for a store whose way was known at the start of the
  cycle.
* The wait reasons are tested in the order write-back, open entry for the
  line (merge), quota, free entry, eligible way. A freed entry is held only
  for requests that wait for a free entry, the oldest first.
* A line filled with an R error is valid only for the woken loads of its own
  entry. Any other load or store that looks it up waits until the entry
  frees and the line is invalidated, then misses and allocates again. A store
  that hit it could otherwise drain into a line about to be invalidated.
* The victim among eligible valid ways is free, and the models try every
  choice. Among free entries and invalid ways, which one is taken does not
  matter.
* One fill bubble is scheduled at a time, one cycle after its line is
  complete.

Models and the specification
----------------------------

The models hold the miss handling and ordering rules as they stood after the
first design review, before the RTL was written. The `design specification
<plan.rst>`_ has since changed several of them, and the models have not been
brought up to date. Their results hold for the rules below as the models
state them, not for the design as built where the two differ.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - rule
     - models
     - specification
   * - allocations in one cycle
     - both pipes may allocate, and pipe 1 excludes what pipe 0 took
     - one allocation a cycle, the older request first
   * - a load that fails at T
     - a per-pipe retry queue of three, with the requests behind it
     - the thread's load buffer, or the shared wait queue of eight when that
       buffer is full, with the 16-cycle tick
   * - waiting conditions
     - checked at every step (message model) or every cycle (pipeline model)
     - checked when an entry frees, when a B arrives and on the tick
   * - the freed entry
     - held for the oldest request that waits for an entry
     - new misses do not allocate while a load waits for an entry
   * - fill data
     - written in the bubble's T cycle from a line buffer
     - each R beat written into its two banks before the bubble
   * - a fill with a read error
     - installs the line for the entry's own woken loads only
     - installs nothing, the way stays invalid
   * - the order rule
     - an older load of the thread to the line anywhere from I onwards
     - an older load in the load buffer or any load of the thread in the
       wait queue

The three findings above concern rules that the specification has changed,
but the cases behind them still apply to the design as built. A drain write
can still meet a fill's write (now a beat write), a younger load can still
take the load-buffer entry that an older load of its line needs, and two loads
of one thread and line can still meet at T in one cycle, one of them back
from a queue. The first three tests below exercise these cases on the RTL.

Tests for the testbench
-----------------------

Each counterexample met while the models were written is a directed test.
Lines X and Y are in one set and map to one bank, and "port 0" and "port 1"
are the request ports. Cycles count from the first request of the test. The
model has no L2 latency, so where a cycle depends on the L2 the test sweeps
the R response over the cycles given.

.. list-table::
   :header-rows: 1

   * - test
     - requests and timing
     - expected outcome
   * - fill_against_drain
     - Cycle 0: thread 0 loads X on port 1. Cycle 3: thread 1 loads Y on
       port 1, and X's last R beat arrives. Cycle 4: thread 1 stores to X on
       port 1, and the store merges into X's entry. Sweep Y's last R beat
       over cycles 4 to 12, so that one run brings Y's bubble into I at the
       edge where the store's drain reads.
     - The store's data and Y's line are both written. A later load of X
       returns the stored bytes and a load of Y returns the L2's data.
   * - older_load_parked
     - Cycle 0: thread 0 loads X on port 1, and after X's fill a second load
       of X on port 1 fails at T. In the same cycle port 1 accepts thread 1's
       load of Y, which is not cached, so it enters the retry queue behind
       the failed load. In the next four cycles thread 1 loads Y on port 0.
     - Every load of Y returns, in program order. No younger load of Y holds
       a load-buffer entry while the older one has none.
   * - older_load_beside
     - As older_load_parked, but thread 1's load of Y re-enters pipe 1 from
       the retry queue in the cycle in which thread 1's next load of Y is
       accepted on port 0, with one free load-buffer entry left in thread 1.
     - The older load takes the entry. Both loads return, the older first.
   * - load_after_allocation
     - Cycle 0: thread 0 loads X on port 1. Cycle 1: thread 1 loads X on
       port 1. X is not cached. Repeat with the second load on port 0.
     - One AR for X. Both loads return the L2's data.
   * - both_ports_one_line
     - Cycle 0: thread 0 loads X on port 0 and thread 1 loads X on port 1.
       X is not cached.
     - One AR for X. Both loads return the L2's data.
   * - retry_queue_full
     - Thread 0's load buffer holds four waiting loads. Cycle 0: thread 0
       loads X on port 0 and on port 1. Cycles 1 and 2: thread 1 loads X on
       port 1. X is not cached.
     - The port 1 load of thread 0 parks with the two requests behind it.
       No request is lost, and every load returns.
   * - retry_order
     - Thread 0's load of X on port 0 fails at T. In that cycle port 0
       accepts thread 1's load of X and port 1 accepts thread 1's next load
       of X, which hits. Thread 0 then stores to X every cycle.
     - Thread 1's port 0 load, the older, never returns a newer value than
       its port 1 load.
   * - victim_refetch
     - Every way of the set holds a dirty line. Thread 0 loads Y, a miss that
       evicts X. Thread 1 loads X one, two and three cycles later. Delay B by
       20 cycles.
     - The AR for X follows the B of X's write-back, and the load returns
       the data that was written back.
   * - replay_before_hit
     - Thread 0 loads X, a miss. After X's fill and before that load
       replays, thread 0 loads X again, and thread 1 stores to X.
     - The first load never returns a newer value than the second.
   * - drain_before_older_load
     - Thread 0 loads X, a miss, and then stores to X. The fill completes.
     - The load returns the L2's data without the store. A later load of X
       returns the stored bytes.
   * - waiting_load_wakes
     - Thread 0 loads X while its quota is used up, and the quota frees
       without any entry freeing for a request that waits for an entry.
       Repeat for each wait reason.
     - The load returns.
   * - store_after_error_fill
     - Thread 0 loads X, and R returns SLVERR. Thread 1 stores to X before
       the entry frees.
     - STATUS bit 0 is set. The store is written into a new fill of X, and
       the failed fill's data are never written back.
