Protocol model checking
=======================

The miss handling and ordering rules of the load-store unit are checked in two
small Murphi models. The message model (``model/murphi/lsu_messages.m``)
holds the load buffers, the shared wait queue, the store buffer, the miss
table, the write-back buffer and an L2 behind the AXI channels, and lets every
agent act in any order. The pipeline model (``model/murphi/lsu_pipeline.m``)
steps both request pipes one clock cycle at a time with all of their tables,
and holds only the stalls and bypasses that the `design specification
<plan.rst>`_ states. Both are checked by Rumur, an explicit-state model
checker, at the smallest sizes at which requests collide.

Both models follow the specification as it stands after the changes C1 to C8
of the `design review <design_review.rst>`_: the fill path without line
buffers, one allocation a cycle, bank-conflict losers that replay from the
load buffer, the shared wait queue with its tick, the read error that installs
nothing and discards the stores that waited for it, and the store re-lookup
rules. The specification states no bound on
the drain's wait for its bank, so neither model has one.

Running the models
------------------

You run every checker with::

    make model

The target installs the ``rumur`` package if it is missing, generates a C
verifier for each checker into ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it with two threads. There are seven checkers: the
message model at two sizes and the pipeline model at five. The sizes
``lsu_messages_unmapped``, ``lsu_pipeline_pairs``, ``lsu_pipeline_evict``,
``lsu_pipeline_unmapped`` and ``lsu_pipeline_three`` are copies of their model with the constants listed
in ``model/model.mk`` changed, and the target fails if a listed constant is
not found. Each run must print
``No error found`` and exit with 0 within 300 s, otherwise the target fails.
A failed run leaves the complete counterexample trace in
``build/model/NAME.log``. The target is not part of CI.

The pipeline model has a constant for each fix of the second review
(``FIX_PREVIOUS``, ``FIX_SAME_CYCLE``, ``FIX_CLEARS``, ``FIX_STORE_LIST`` and
``FIX_LINE_MATCH``) and for the discarded stores of a failed fill
(``FIX_ERROR_DISCARD``), and the message model has ``FIX_LINE_MATCH`` and
``FIX_ERROR_DISCARD``. All are
``true`` in the checked models. Set one to ``false`` to see its
counterexample.

Message model
-------------

Each rule of the message model is one atomic step of one agent: a thread
offers a request, a lookup decides, a waiting request checks its condition
again, the head of the wait queue is injected again, the miss table sends AR,
the L2 returns an R beat, a fill's bubble installs a line, an entry frees, a
victim is read out, a write-back sends AW and W, the L2 accepts the write, and
B returns. The L2 serves an AR from its memory at the moment it accepts it and
may accept a later AR before it writes an earlier write-back, as AXI allows
for different IDs. It may answer one R in each run with an error. In
``lsu_messages_unmapped`` it answers every read of one line with an error,
and no other read. A message
that arrives in a state that does not expect it (an R beat for an entry that
is not reading, a B for a buffer that is not waiting, an AR whose ID is still
returning data, an access that joins an entry whose fill has already woken its
loads) is an error.

The model holds these rules of the specification:

* AR is sent only after a dirty victim has been read out, and the R beat is
  written into the reserved way, which stays invalid, when it arrives.
* The fill's bubble writes the tag and valid bit, wakes the entry's loads and
  gives the way to its stores. After a read error it installs nothing, the
  woken loads return undefined data and the stores are discarded. A
  discarded store leaves the buffer at its head without writing, and no load
  forwards its bytes.
* A new load that must wait goes to the wait queue when its thread has no free
  load-buffer entry or already has a load there. No request is accepted while
  the queue holds a load. The head is injected again when its thread has a
  free entry, or on the tick, which may come at any step.
* While a load waits for a free entry, new misses do not allocate.
* Waiting requests check their condition again at any step, which stands for
  the checks when an entry frees, when a B arrives and on the tick.
* Victim choice (an invalid way, else a way that no store holds, else for the
  oldest store a way held by younger stores), dirty victims, write-backs and
  a miss that waits for the B of its line's write-back.
* The store buffer with its drain, its wait for older loads of its thread and
  line, and forwarding.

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
     - 1
     - 2
   * - load-buffer entries
     - 1 per thread
     - 4 per thread
   * - wait queue
     - 1 place
     - 8 places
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
per tag word never applies. The queue holds one load because no request is
accepted while it holds one. The loads that reach the queue in the cycles
before ready falls are in the pipeline model. A B error only sets a status
bit, so every B is OKAY. The second write-back buffer was taken out to keep
the run under 300 s (with two buffers it took 261 s). The threads, lines,
ways, entries and buffers are symmetric, and the checker explores one state
of each set of permutations.

Pipeline model
--------------

The pipeline model takes two steps a cycle. The first chooses the cycle's
inputs from the L2 and the LFSR: the R beat that reaches the pin register and
whether it carries an error, a B response, the start way of the victim search
and the tick. The second is the clock cycle itself, with the request offered
at each port (nothing, or a load or store of a thread to a line). Each cycle
runs the I and T stages of both pipes, bank arbitration, the beat pipeline,
the drain pipeline, the bubbles, AR issue, the entry frees, the rechecks and
the staging of replays.

* I reads the miss-table line match, the load buffer's match of older loads
  of the thread and line, the flag that the thread has a load in the wait
  queue, and for a store the older loads of its thread and line in the load
  buffer and the queue. T adds the previous cycle's allocation to the line
  match. T takes the tag and valid bits as they stand in that cycle, which is
  what the specification's bypasses of the victim clears and dirty marks
  give.
* Each R beat is held in the pin register for a cycle, in a second register
  for the next, and written into the entry's invalid way in the cycle after
  that. The write wins the bank over the pipes and drain reads.
* A fill takes a bubble once its beat is written. The bubble is chosen in one
  cycle, accepts nothing and stages nothing in the next, and in its I cycle
  writes the tag and valid bit and wakes the loads, including a load that
  joins at T in that cycle. In its T cycle the way goes to the stores. A failed
  fill installs nothing and discards its stores in that T cycle.
* A dirty victim is read out in a bubble of its own, ahead of fills, in the
  bubble's T cycle, into the write-back buffer reserved when the bubble is
  chosen. A read-out that meets a beat write is dropped and chosen again. AR
  goes out after the read-out.
* At T a load that hits asks for the bank. Beat and drain writes win, two
  loads of one word share the read, the older of one thread wins (port 0
  unless pipe 1 holds a replay and pipe 0 a new request), and between threads
  the priority alternates.
* One allocation a cycle. When both pipes need one, the older allocates and
  the other replays.
* A load that can't finish waits in its thread's load buffer, or in the shared
  wait queue when its thread's entries are in use or the thread has a load in
  the queue. Ready falls on both ports while the queue holds a load. The
  replay logic stages one request a cycle, the queue's head first when its
  thread has a free entry or on the tick, otherwise a ready load (round-robin
  by thread and then by entry) and a store that looks up again in turn, and
  gives the pipes turns. The head stays in the queue until it reads or takes
  a load-buffer entry. While it is staged and in I and T it still sets the queue flag, is
  listed in a store's older loads and holds both readys low.
* A store looks up again when the other pipe holds an older load of its thread
  and line at T, and when its way becomes a victim. The
  oldest store that has not started drains once its way is known and its list
  of older loads is empty. It reads in a cycle when no load at T, write or
  read-out uses the bank, not in a bubble's pending cycle, not when a beat is
  in the pin register and not on the previous cycle's victim, and writes two
  cycles later.
* An entry frees once its fill has passed T and no load-buffer entry is bound
  to it, one a cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - ``lsu_pipeline``
     - ``lsu_pipeline_pairs``
     - ``lsu_pipeline_evict``
     - ``lsu_pipeline_three``
   * - threads
     - 2 (quota 1 and 2)
     - 2 (quota 1 and 2)
     - 2 (quota 1 and 2)
     - 2 (quota 1 and 2)
   * - sets, ways, banks
     - 1 set, 2 ways in different tag words, 1 bank
     - as ``lsu_pipeline``
     - as ``lsu_pipeline``
     - as ``lsu_pipeline``
   * - lines
     - 2, one word each, line X cached at the start
     - as ``lsu_pipeline``
     - 2, and a dirty line that no request asks for in the other way
     - as ``lsu_pipeline``
   * - miss-table entries
     - 2
     - 2
     - 2
     - 2
   * - load-buffer entries
     - 1 per thread
     - 2 per thread
     - 1 per thread
     - 1 per thread
   * - wait queue
     - 4 places
     - 4 places
     - 4 places
     - 4 places
   * - store-buffer entries
     - 3
     - 3
     - 3
     - 3
   * - write-back buffers
     - 1
     - 1
     - 1
     - 1
   * - read errors
     - 1 in each run
     - none
     - none
     - none
   * - requests
     - 2 per thread, on either port
     - 2 per thread
     - 2 per thread, 3 in all
     - 3 per thread, 4 in all

``lsu_pipeline_unmapped`` is ``lsu_pipeline`` in which every R beat of line Y,
which is not cached at the start, carries an error, and no other read fails.
``lsu_messages_unmapped`` is the message model with every read of one line
failing. The three lines are symmetric there, so one choice covers all.

With one load-buffer entry a thread's second waiting load reaches the queue,
which is what ``lsu_pipeline`` needs. Two loads of one thread can wait in the
buffer side by side only in ``lsu_pipeline_pairs``. Evictions, read-outs and
write-backs happen only in ``lsu_pipeline_evict``. With three requests a
thread, one thread can have a load in its buffer, a second in the queue and a
store behind both, and only ``lsu_pipeline_three`` reaches that.

The pipeline model leaves out the D, X and R stages, which only delay the
return. All lines sit in one bank, so every beat write and drain write meets
every load at T. A fill has one beat, every store reads, merges and writes its
word (a full 8-byte store skips the read in the design, which only lets its
drain start earlier), and the write-back is modelled up to its B response.
The tick may come in any cycle while the queue holds a load, and otherwise
after three cycles without progress, in place of a free-running period of
16. This allows more tick positions than the design. Data are kept as the age
of the last store written into each word.

Properties
----------

Both models check the same four properties. Every request takes the next
age when it is accepted, and the store buffer drains in age order, so the ages
of stores also give the order of the writes to a word.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A line is valid in at most one way, a line has at most one entry in
       the miss-table line match, a way is reserved by at most one entry, a
       line that is being fetched is not valid in another way, and a line that
       is being written back is neither valid nor fetched.
   * - data
     - A load that reads the cache gets the latest drained store to its word,
       or forwards the youngest older store of its thread. A fill brings the
       latest line, a store drains only into a way that holds its line, and a
       drain keeps the earlier writes to its word. A clean line in the L2
       holds its latest value.
   * - order
     - A load never returns a value written by a younger store of its own
       thread. Message model: a load never reads while an older load of its
       thread to the same line is still pending. Pipeline model: a load of a
       thread never returns an older value than an older load of that thread
       and word, nor a newer one than a younger load that returned earlier.
   * - deadlock
     - No access joins an entry whose fill has already woken its loads, or an
       entry that has freed. Message model: every state can still reach a
       state in which every request has returned or completed, and no state
       but the finished one is without a next step. Pipeline model: no run
       has 8 cycles in a row in which requests are pending and no load reads,
       no store writes, no request is accepted, no beat or B arrives, no
       bubble passes I and no read is outstanding at the L2. In both models a
       failed fill never sends a store back to a second failed fill of its
       line, because with every read of the line failing such a store would
       be sent back for good, a loop that the count of cycles without
       progress does not see.

Assertions also check that the wait queue and the store buffer never
overflow, that a beat write never meets a drain write, that no drain write
meets a victim read-out, and that no request meets a bubble or a replay in I.

Results
-------

.. list-table:: Last run of ``make model``, two threads
   :header-rows: 1

   * - checker
     - states
     - rules fired
     - time
     - result
   * - ``lsu_messages``
     - 1,550,981
     - 5,208,866
     - 121 s
     - no error
   * - ``lsu_messages_unmapped``
     - 1,248,976
     - 4,158,876
     - 110 s
     - no error
   * - ``lsu_pipeline``
     - 3,957,697
     - 5,759,730
     - 123 s
     - no error
   * - ``lsu_pipeline_pairs``
     - 1,291,386
     - 2,028,368
     - 45 s
     - no error
   * - ``lsu_pipeline_evict``
     - 1,714,118
     - 2,472,292
     - 48 s
     - no error
   * - ``lsu_pipeline_unmapped``
     - 2,899,044
     - 4,126,374
     - 87 s
     - no error
   * - ``lsu_pipeline_three``
     - 3,149,509
     - 4,954,830
     - 110 s
     - no error

No size has more than two load-buffer entries a thread, or enough requests
to hold a set's ways while a woken load waits, so the models can't show a
woken load passed for ever by its thread's refused loads. Case
``woken_load_starved`` of the bench's ``+test=hazard`` run covers that.

The pipeline model counts the state between a cycle's input step and its
clock step as a state of its own. Each size is the largest that ran well
inside 300 s. ``lsu_pipeline`` with the evicting line and four requests did
not finish in 300 s, and ``lsu_pipeline_pairs`` with three requests a thread
(five in all) had explored 33 million states without an error when it was
stopped after 600 s. Read errors are checked in ``lsu_pipeline`` and
``lsu_pipeline_unmapped`` only, and evictions in ``lsu_pipeline_evict`` only.
``lsu_pipeline`` with three requests a thread and its read error passed in
298 s (8,849,629 states), too close to the limit, so ``lsu_pipeline_three``
has no read error. The whole target took 13 min 29 s.

To see that the collisions are reached, each of these events was made an
error in a copy of the model, and each copy failed at once: a victim read-out
redone for a beat write (``lsu_pipeline_evict``, 14,478 states), a miss that
waits for a write-back's B (``lsu_pipeline_evict``, 209,030 states), a store
that looks up again beside an older load of its thread (``lsu_pipeline``,
1,080 states), the queue's head injected on the tick while its thread has
no free entry (``lsu_pipeline``, 27,744 states), a replayed head that stays
at the head (``lsu_pipeline``, 19,045 states), and a store whose list holds
the queue's head while the head is replayed (``lsu_pipeline_three``, 75,983
states). The first three of these were counted before the queue head change
below and not run again after it.

Findings
--------

The models find both faults that the second review reported against the
changes, S1 and S2, and pass once the fixes below are in. Each run in the
table was made with one fix taken out of the checked model. With two threads
the checker may stop at another first error, so the counts vary from run to
run.

.. list-table:: Runs without one fix
   :header-rows: 1

   * - fix taken out
     - checker
     - failing check
     - states, time
   * - ``FIX_PREVIOUS`` (S1, older load failed one cycle ahead)
     - ``lsu_pipeline``
     - an older load returns a newer value than a younger load
     - 644,869, 20 s
   * - ``FIX_SAME_CYCLE`` (S1, both fail in one cycle)
     - ``lsu_pipeline_pairs``
     - none at this size. With three requests a thread (five in all) an older
       load returns a newer value than a younger load.
     - 7,099,332, 265 s
   * - ``FIX_STORE_LIST`` (S1, the store's list taken at I)
     - ``lsu_pipeline``
     - a load sees a younger store of its thread
     - 229,714, 6 s
   * - ``FIX_CLEARS`` (S1, a record of a load that has read)
     - ``lsu_pipeline``
     - requests make no progress
     - 318,142, 9 s
   * - ``FIX_LINE_MATCH`` (S2)
     - ``lsu_pipeline``
     - an access joins a fill that has already woken its loads (in other
       runs, an access joins an entry that has freed)
     - 163,899, 5 s
   * - ``FIX_LINE_MATCH`` (S2)
     - ``lsu_messages``
     - an access joins a fill that has already woken its loads
     - 5,677, 0 s
   * - ``FIX_ERROR_DISCARD`` (S8, stores of a failed fill)
     - ``lsu_pipeline_unmapped``
     - requests make no progress (a store is sent back by a second failed
       fill of its line)
     - 13,660, 0 s
   * - ``FIX_ERROR_DISCARD`` (S8, stores of a failed fill)
     - ``lsu_messages_unmapped``
     - requests make no progress
     - 48,571, 1 s

**S1: ordering records taken at I.** The specification takes a new load's
match of older loads in the load buffer, and its flag that the thread has a
load in the wait queue, at I, and corrects neither at T. The store's list of
older loads is taken at its lookup. A load that fails at T one cycle ahead
enters the buffer or the queue at the edge at which the younger load leaves I,
so the younger load does not see it, hits and reads first. If a store's write
falls between the two reads, the older load returns the newer value (case a).
Two loads of one thread and word that both fail at T in one cycle take
records that do not show each other, and replay in either order (case b). A
store whose lookup follows a failed load of its thread by one cycle drains
before the load's replay, which then returns the younger store's value (case
c). A load whose record lists an older load that reads at T in the same cycle
or in the cycle before keeps that bit for good, because the clear came before
the record was written, and waits forever (case d).

**S2: a finished fill stays in the line match.** An entry stays valid until
its woken loads have replayed, and nothing takes it out of the line match
after its bubble. After a read error the line is not installed, so the next
access to the line misses, matches the entry and joins it, although its fill
has already woken its loads. Nothing wakes the access, and a store that joins
it keeps its binding after the entry frees and would get the way of the
entry's next line. The pipeline model also finds an access that joins the
entry in the cycle after it freed, which the specification allows because an
entry freed since I still counts.

**S8: stores on a line that always fails.** The specification sent a store
whose fill had a read error back to look up again. When every read of the
line fails, as for an address that the L2 answers with DECERR, the store
misses, allocates a new entry and waits for a new read, which fails in turn,
so the store never drains. The store buffer drains in order, so no later
store drains either, and once fewer than two entries are free both readys
stay low and every thread hangs. Both models find this in their
``_unmapped`` sizes.

**A fault of the model: the queue head.** The model used to take the wait
queue's head out of the queue when it was staged, which the RTL does not do.
With three requests a thread, a store of the head's thread and line then took
its list at T without the head and drained first, and the head returned the
store's value ("a load sees a younger store of its thread", 367,355 states at
the ``lsu_pipeline_three`` size). The model now keeps the head in the queue
until it reads or takes a load-buffer entry, as the RTL does, and that size
passes. One difference stays, on the safe side: the model raises ready in
the cycle after the head leaves, and the RTL a cycle later.

Fixes
-----

The RTL has these fixes, and with them every checker passes.

**S1.** At T, a new load (from the port or the wait queue) of thread t and
line L waits for every load-buffer entry of thread t that holds a load of line
L in that cycle, except the other pipe's load if it reads the cache in this
cycle, and for the other pipe's load of t and L at T if that one is older and
does not read in this cycle. This is the I-stage match with three
corrections: the entries that loads of t and L took at the previous edge after
failing at T in either pipe are added, the entries whose loads read at T in the
previous cycle or in this cycle are dropped, and the older load beside it is
added when it fails, even when the two would have shared one read. The queue
flag is taken at T in the same way: the thread has a load in the queue in that
cycle, or the other pipe's older load of the thread enters the queue in this
cycle. A store's list of older loads is taken at T by the same rule, over the
load buffer and the queue. The older load beside a store at T is covered by
the re-lookup rule (C5). Record bits are cleared by the clear of the cycle in
which the record is written. Every load-buffer entry of t and L at T is older
than the load at T, because with these corrections no younger load of a
thread enters the buffer while an older one is in the queue, so the entries
need no age.

**S2.** At the end of its bubble's I cycle, every entry leaves the miss-table
line match, whether its fill succeeded or failed. The entry keeps its tag-word
reservation and its load bindings until it frees. A later miss to the line
then allocates a new entry and issues a second AR, and because the old entry
still reserves its tag word the two fills never share a way. After a
successful fill the line is valid from the bubble's I cycle on, so every later
lookup hits and the change is not seen.

**S8.** When a fill completes with a read error, every store that waits for
its entry, having allocated or joined it, is discarded in the bubble's T
cycle. A discarded store writes nothing. It leaves the store buffer in its
turn, once every older store has written, and takes that cycle's drain start
without reading the bank. No load that reaches T after the bubble takes its
bytes by forwarding. The loads of the failed fill return undefined data as
before, and the next access to the line misses and reads it again. With the
fix in, both ``_unmapped`` sizes pass.

Decisions
---------

The specification is silent on the points below, and the models follow these
decisions.

* The order rule ("a new load also waits when an older load of its thread to
  the same line is in the load buffer") applies to loads from the port and
  from the wait queue. A load that replays from its load-buffer entry does
  not check it again.
* A replay that loses its bank or the cycle's allocation goes back to its
  entry and keeps its binding. A new load that loses the allocation takes an
  entry and replays at once. A store that loses it looks up again.
* A load woken by its fill that must still wait behind an older load gives up
  its binding and looks up again when it replays.
* A queue head that must still wait and finds no free entry stays at the
  head of the queue, which it never left. Loads enter the queue in age
  order.
* Within a thread, ready loads replay round-robin by entry, starting after
  the entry of the thread's last replay.
* A store keeps the list of older loads that it took at its lookup while it
  waits for its fill, and takes a new list at each new lookup.
* A drain starts only for a store whose way was known at the start of the
  cycle, and a load takes its forwarded bytes from the store buffer as it
  stands at its T cycle.
* One bubble is chosen at a time, once the previous one has entered I, and
  read-outs go first. Nothing is staged in a bubble's choice or pending cycle.
* A failed fill's woken loads read the bank like any load and return
  undefined data. They are left out of the value checks.
* The wait reasons are tested in the order write-back, line match (join),
  quota, free entry, eligible way.
* A store is discarded in its failed fill's T cycle, where a good fill gives
  the way to its stores. A load at T in the bubble's I cycle can still
  forward the store's bytes, but it joins the failed fill and returns
  undefined data.
* A discarded store leaves the buffer when every older store has written, at
  that cycle's drain start, and needs no bank, no way and no list of older
  loads.
* The data and order checks leave a discarded store out of its word's
  history.

Tests for the testbench
-----------------------

Each counterexample is a directed test, and the other rows exercise the
collisions that the models' assertions watch. Lines X and Y are in one set and the
same bank, X is cached and clean at the start, Y is not cached, and "port 0"
and "port 1" are the request ports. Cycles count from the first request of the
test. The model has no L2 latency, so where a cycle depends on the L2 the test
sweeps the R response over the cycles given.

.. list-table::
   :header-rows: 1

   * - test
     - requests and timing
     - expected outcome
   * - order_fail_ahead (S1 case a)
     - Cycle 0: thread 1 loads Y on port 1, so Y's fill writes beats into the
       bank. Thread 0 loads X on port 1 in cycle c, so that its T cycle
       (c + 2) is the cycle in which a beat of Y is written into X's bank.
       Cycle c + 1: thread 0 loads X on port 0, and thread 1 stores to X on
       port 1. Sweep c over the 6 cycles around Y's R beat.
     - Thread 0's first load of X returns the old value, or both loads return
       the store's value. The first load never returns the store's value when
       the second returned the old one.
   * - order_same_cycle (S1 case b)
     - Cycle 0: thread 1 loads Y on port 0 and on port 1 (one AR). Cycles 3
       and 6: thread 0 stores to Y on port 1, both before Y's fill. Cycle 4:
       thread 1 loads Y again on port 1. Sweep Y's R beat over cycles 4 to
       12.
     - Thread 1's port 0 load never returns a newer value than its port 1
       load, and the cycle 4 load never an older one than either.
   * - order_store_behind (S1 case c)
     - Cycle 0: thread 0 loads Y on port 1. Thread 1 loads X on port 1 in
       cycle c, so that its T cycle is the cycle in which Y's beat is written.
       Cycle c + 1: thread 1 stores to X on port 1. Sweep c as above.
     - Thread 1's load of X returns the old value, never its own younger
       store's.
   * - order_record_clear (S1 case d)
     - Cycle 0: thread 0 stores to X on port 1. Thread 1 loads X on port 1
       in the cycle whose T cycle meets that store's drain write, so the load
       waits in its buffer. Thread 1 loads X again on port 1 in the cycle in
       which the first load's replay enters I. Repeat with the second load on
       port 0 and one cycle earlier.
     - Both loads of thread 1 return, the first no newer than the second,
       and the unit goes on accepting.
   * - error_rejoin_load (S2)
     - Cycle 0: thread 0 loads Y on port 1. Y's R beat returns SLVERR.
       Thread 1 loads Y on port 1, accepted 0 to 6 cycles after the edge that
       ends the failed fill's bubble I cycle.
     - STATUS bit 0 is set and thread 0's load returns. Thread 1's load
       misses, a second AR for Y is issued and the load returns the L2's
       data.
   * - error_rejoin_store (S2)
     - Cycle 0: thread 1 loads X on port 0 and thread 0 stores to Y on
       port 1, so the store allocates Y's entry. Y's R beat returns SLVERR.
       Thread 0 loads Y on port 1, accepted 0 to 6 cycles after the edge
       that ends the failed fill's bubble I cycle. Then thread 1 loads a
       third line Z of the set, so that it may take the failed entry once it
       frees.
     - The store is discarded. The load of Y gets a new fill of Y (a second
       AR) and returns the L2's data without the store's bytes, and Z
       returns the L2's data unchanged.
   * - error_unmapped_store (S8)
     - Every read of line Y fails. Cycle 0: thread 0 stores to Y on port 1.
       From cycle 1 threads 1 to 7 store to a cached line X.
     - One AR for the store, ``STATUS`` bit 0 set and the error address Y.
       The store leaves without writing, every store to X drains, and a load
       of X returns the last one. A later load of Y misses, sends a new AR
       and returns.
   * - beat_against_drain
     - Cycle 0: thread 0 loads Y on port 1. Cycle 1: thread 1 stores to X on
       port 1. Sweep Y's R beat over cycles 0 to 8, so that one run puts the
       beat in the pin register in the cycle in which the store's drain would
       start.
     - The store's data and Y's line are both written. A later load of X
       returns the stored bytes and a load of Y returns the L2's data.
   * - readout_against_beat
     - Thread 0 stores to X, so X is dirty. Thread 1 loads Y, which takes the
       way of another line. Thread 0 loads a third line of the set, whose
       victim is X. Sweep Y's R beats so that one is written in X's read-out
       cycle.
     - X's write-back carries the stored bytes, and Y returns the L2's
       data.
   * - load_after_allocation
     - Cycle 0: thread 0 loads Y on port 1. Cycle 1: thread 1 loads Y on
       port 1. Repeat with the second load on port 0.
     - One AR for Y. Both loads return the L2's data.
   * - both_ports_one_line
     - Cycle 0: thread 0 loads Y on port 0 and thread 1 loads Y on port 1.
     - One AR for Y. Both loads return the L2's data.
   * - queue_then_hit
     - Thread 0's load-buffer entries hold waiting loads of Y. Cycle 0:
       thread 0 loads X on port 0, which goes to the wait queue, and loads X
       again on port 1.
     - Both readys fall until the queue is empty. Both loads of X return, the
       first no newer than the second.
   * - victim_refetch
     - Every way of the set holds a dirty line. Thread 0 loads Y, a miss that
       evicts X. Thread 1 loads X one, two and three cycles later. Delay B by
       20 cycles.
     - The AR for X follows the B of X's write-back, and the load returns the
       data that was written back.
   * - drain_before_older_load
     - Thread 0 loads Y, a miss, and then stores to Y. The fill completes.
     - The load returns the L2's data without the store. A later load of Y
       returns the stored bytes.
   * - waiting_load_wakes
     - Thread 0 loads Y while its quota is used up, and the quota frees
       without any entry freeing. Repeat for each wait reason.
     - The load returns.
