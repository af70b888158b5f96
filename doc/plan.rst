Argentino-LSU design specification
==================================

The load-store unit serves one eight-thread core of a network control-plane
processor. It accepts up to two loads or stores a cycle, looks them up in a
32 KB, 4-way, write-back data cache with 64-byte lines, and returns load data
on two valid-only return ports in any order. Misses of all threads share one
miss table, which merges misses to the same line and reads lines from the L2
over a 128-bit AXI4 master. The block is built flat on ASAP7 with M8 and M9
removed, and closes at 900 MHz at the SS corner (0.63 V, 100 C).

What the ports and registers do is specified in the `interface specification
<interface.rst>`_. This document gives the structure that produces it, the
floorplan and the clocking, and derives the main sizes and margins. The
protocol models' findings, and what their author had to decide, are in the
`protocol model check <model_check.rst>`_. The trial syntheses that set the
miss-table size are in the `trial synthesis record
<../runs/t1-t3-trial-synthesis.rst>`_.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C. AXI is synchronous to it.
       The 1 GHz grade (see `1 GHz grade`_) runs it at 1.000 ns.
   * - APB clock ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Scan shift
     - 10 ns on both clocks
   * - Setup and hold uncertainty
     - 30 ps and 8 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM macros, whose
       models are typical-only
   * - Port budgets (outside the block)
     - request and return 450 ps, AXI 610 ps, APB 5 ns
   * - Throughput
     - two accesses a cycle peak, at least 1,700 per 1,000 cycles sustained
   * - Hit latency
     - at most 6 cycles from acceptance, without contention
   * - Size
     - about 59,000 placed cells besides the taps, and 20 SRAM macros (see
       `Placed size`_)
   * - Outline
     - an L, 53% starting utilization, M1 to M7 only
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - Power grid
     - static drop at most 3% of 0.7 V per rail, straps within 20% of M6 and
       30% of M7 tracks
   * - Power at TT on the sustained workload
     - from release 3.0, at most 103.5 mW at 900 MHz and 114.9 mW at 1 GHz,
       20% below release 2.2 (see `Power`_)
   * - Standard-cell area and routed wire
     - from release 3.1, at most 8,850 um\ :sup:`2` of cells, spares
       included, and 692,000 um of wire, in both grades

Units
-----

``MISS_ENTRIES`` is 12. The specification plans 16 entries, accepts 12 to
24, and lets trial synthesis set the number. The first trial, with a 512-bit
line buffer in every entry, had 61,750 synthesized cells, 40% over the
42,000 of the first estimate, and its line buffers held 8,192 of its
18,129 flip-flops. The fill path was therefore rebuilt without line buffers
(see `Fills`_). With that fill path, 16 entries placed 57,554 cells and 12
entries 55,079, so an entry costs (57,554 - 55,079) / 4 = 619 placed cells.
Reaching 50,000 would take (55,079 - 50,000) / 619 = 8.2 fewer entries,
about 4 in all, which is below the accepted range, so 12 is the count nearest
the target. The AXI read ID stays 4 bits wide.

The counts below are the synthesized cells and flip-flops of each unit in
the 12-entry trial (T3 in the trial synthesis record), before scan
insertion, placement and repair.

.. list-table::
   :header-rows: 1
   :widths: 26 50 12 12

   * - Module
     - Contents
     - Cells
     - Flip-flops
   * - ``lsu_miss_table``
     - ``MISS_ENTRIES`` entries, each with line address, state, way, owner
       thread, the dirty victim's tag and the neighbour way's tag. R pin
       register and beat pipeline, AR issue, bubble choice, quota counts.
     - 9,689
     - 1,973
   * - ``lsu_writeback``
     - two 512-bit write-back buffers, AW and W issue, B collection, line
       match for waiting misses
     - 2,715
     - 1,279
   * - ``lsu_pipe`` (two)
     - injection, tag compare, hit and miss decisions, forwarded bytes,
       alignment, return register
     - 1,734 and 1,735
     - 2 x 544
   * - ``lsu_bank`` (eight)
     - two 256x64 macros, address select, bank read register
     - 8 x 210
     - 8 x 65
   * - ``lsu_bank_arbiter``
     - bank grants for both pipes, drain reads and writes, beat writes,
       victim read-outs
     - 819
     - 1
   * - ``lsu_tag_array`` (two)
     - two 128x64 macros for each request port
     - 2 x 12
     - 0
   * - ``lsu_line_state``
     - valid and dirty bits in flip-flops (128 sets x 4 ways), bypass of the
       recent clears and dirty marks
     - 6,179
     - 1,084
   * - ``lsu_store_buffer``
     - eight entries, forwarding compare, ways held by stores, re-lookup
       choice, drain pipeline
     - 8,622
     - 1,163
   * - ``lsu_load_buffer``
     - eight threads x four entries, wait reasons, the shared wait queue,
       replay choice
     - 14,637
     - 2,962
   * - ``lsu_apb_regs``, ``lsu_quota_regs``
     - APB slave on ``pclk``, quota and status registers on ``clk``, the
       handshake between them
     - 274 + 428
     - 85 + 113
   * - ``lsu`` and ``lsu_reset_sync``
     - port bundles, pair compares between the pipes, reset synchronizer
     - 177 + 7
     - 2 + 2
   * - Total
     - 20 macros besides
     - 48,720
     - 10,272

The wrappers (``lsu_sram_256x64``, ``lsu_sram_128x64``, ``lsu_clock_gate``,
``lsu_sync``, ``lsu_reset_sync``) are counted in the units that use them. The
load and store buffers are more than three times and nearly twice the first
estimates (4,000 and 4,500), because each of their entries can be written
from either pipe. Layout adds the cells that `Placed size`_ counts.

The miss table follows the usual miss-status holding design, with allocation,
merging of same-line misses and completion that wakes all waiters
(*Non-blocking cache and MSHR design*, sections 3.2 and 4.1). Hits go on under
outstanding misses, and misses under misses, as in section 3.1 of that
document.

Placed size
-----------

The planned size is the measured one: 59,354 placed standard cells
(8,739 um\ :sup:`2`) besides 5,445 taps, and 20 macros, in run R8. That is
18% over the first estimate of about 50,000, with ``MISS_ENTRIES`` at 12,
the bottom of its range. Layout adds 11,965 cells to the 48,690 of
synthesis, and repair removes 1,301 synthesized cells. The table sorts the
added cells by the step that inserts them and the stage at which they first
appear (``tests/cell_classes.py``, run by ``make layout-reports``).

.. list-table::
   :header-rows: 1
   :widths: 36 11 11 11 9 11 11

   * - Class
     - Placement
     - Clock tree
     - Routing
     - ECO
     - Cells
     - Area (um\ :sup:`2`)
   * - Port buffers
     - 847
     -
     -
     -
     - 847
     - 66.6
   * - Tie cells, one per load
     - 57
     -
     -
     -
     - 57
     - 2.5
   * - Scan-enable tree
     - 450
     -
     -
     -
     - 450
     - 45.9
   * - Clock-tree buffers
     -
     - 773
     -
     -
     - 773
     - 131.0
   * - Buffers on long, loaded or slow nets
     - 5,532
     - 1,149
     - 570
     -
     - 7,251
     - 520.0
   * - Logic remapped or cloned by setup repair
     -
     - 609
     -
     -
     - 609
     - 66.5
   * - Hold buffers, scan shift paths
     -
     - 363
     - 321
     - 255
     - 939
     - 74.9
   * - Hold buffers, functional paths into macros
     -
     - 8
     - 74
     - 5
     - 87
     - 6.6
   * - Hold buffers, other functional paths
     -
     - 278
     - 599
     - 72
     - 949
     - 80.3
   * - Hold buffers, shared by shift and functional paths
     -
     -
     - 3
     -
     - 3
     - 0.2
   * - Synthesized cells removed by repair
     -
     -
     -
     -
     - -1,301
     -
   * - Added, net
     -
     -
     -
     -
     - 10,664
     -

The buffers on long, loaded or slow nets are the largest class. At placement
they come from the repair of slew, capacitance and fanout, timing-driven
placement included, about two on each of some 3,500 nets, and most of them
stand behind synthesized inverters and gates of the two smallest drives.
After the tree they come mostly from setup repair, which also removes
buffers, remaps logic, resizes 2,363 synthesized cells and changes the
threshold of 32,859. Routing adds buffers and hold buffers while it repairs
on the global routes, and the ECO stage adds the last hold buffers on
extracted wires. From release 3.1 routing repairs setup only, a few cells
at a time, and the ECO stage repairs hold once, on extracted wires after the
last setup repair (run R20).

The hold buffers on scan shift paths were the class that could be avoided.
The chains are stitched by location before the clock tree exists. In the
baseline layout of run R7, 4,848 of the 10,288 links between flip-flops
joined two leaves of the tree. Such a link sees the skew between the leaves
and the derates of both branches. Those links took nearly all of that
layout's 4,816 hold buffers on shift paths, while the 5,440 links under one
leaf took 3, and the layout had 63,901 placed cells. The clock-tree step now
stitches each chain again with the flip-flops of one leaf next to each other
(``flow/scan_reorder.tcl``), which left 915 links between leaves and 794
hold buffers on shift paths in R7 and lengthened the chains' wiring from
26.7 to 31.4 mm. The tree of R8 also bounds the slew at register clock pins,
with 773 tree buffers against 567, and has 939 hold buffers on shift paths.
The functional hold buffers stand mostly before the AXI read-data registers
at the pins, the store buffer's address registers and the pipes' D-stage
registers. The macros' inputs need about 50 ps of hold.

Pipeline
--------

Each request port has a pipe of five stages. A request accepted at edge n is
loaded into the I-stage register at that edge, and its stages end at the
edges below.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Stage
     - Work
     - Ends at edge
   * - I (issue)
     - injection, tag macro and valid-bit read by set index, miss-table line
       match, store-buffer word match, load-buffer line match
     - n + 1
   * - T (tag)
     - tag compare, way select, forwarded bytes, bank arbitration, data macro
       address and chip enable, hit and miss decision, allocation
     - n + 2
   * - D (data)
     - data macro read, way-half select into the bank read register
     - n + 3
   * - X (crossbar)
     - eight-to-one bank select for this pipe
     - n + 4
   * - R (return)
     - merge of the forwarded bytes, byte extraction, return register
     - n + 5

The return register drives the return port in the cycle after edge n + 5, so
the receiver takes an uncontended hit at edge n + 6. That is six cycles from
acceptance, the specification's limit, and no stage can be added to this path.

A line spreads over all eight banks, one 64-bit word in each, and the bank is
``addr[5:3]``. Within a bank, way bit 1 selects the macro (``u_sram_way01`` or
``u_sram_way23``) and the macro address is ``{set[6:0], way[0]}``. A tag macro
word holds two ways of 27 tag bits, ways 0 and 1 in ``u_sram_way01`` and ways
2 and 3 in ``u_sram_way23``, addressed by ``set[6:0]``. Each port has a pair
of tag macros (``u_tag_array0``, ``u_tag_array1``), and each tag write goes to
both pairs. Valid and dirty bits are flip-flops, so a reset clears the cache
in one cycle. Each reader takes a bank read register in the cycle after its
read, so the register loads only then (see `Scan and clock gating`_).

Injection and replay
~~~~~~~~~~~~~~~~~~~~

Each pipe's I stage takes, in priority order, a fill or eviction bubble, the
replay staged for it in the previous cycle, and a new request. A bubble takes
the slot of both pipes. The replay logic stages one request a cycle and gives
the pipes turns. It takes the head of the shared wait queue first. Otherwise
it alternates between a ready load from a load buffer, picked round-robin by
thread and then round-robin among the thread's four entries, and a store that
must look up again.

A load that can't finish at T waits in its thread's load buffer. That is a
load that loses its bank, misses, loses the cycle's one allocation to the
other pipe, or must keep order behind an older load of its thread. A new load
goes instead to the shared wait queue when all four entries of its thread are
in use, or when its thread already has a load in the queue, so the thread's
loads stay in order. The queue has eight places in age order. Both readys
fall while it holds a load, so at most six loads reach it before it empties
(two at T, two in I and two accepted in the cycle of the first one), and it
never overflows. Its head is injected again when its thread has a free
load-buffer entry, or on the tick, a pulse every 16 cycles from a
free-running counter. A re-injected load that hits returns and needs no
entry. One that must still wait takes a free entry of its thread, or stays at
the head. The tick matters when a thread's four entries hold loads that
can't allocate because younger stores hold every way of their set, while the
head store of that line waits for an older load parked in the queue. Without
the tick nothing would move.

``reqN_ready`` comes from a flip-flop that resets high and is gated by the clk
domain's synchronized reset. It falls as soon as ``rst_n`` is asserted and is
high in the first cycle after the reset. The flip-flop's next value is low
when

* a bubble takes the next slot (both ports),
* the staged replay takes this pipe's next slot (one port),
* the shared wait queue holds a load, or takes one in this cycle (both
  ports),
* fewer than two store-buffer entries will be free after this cycle's
  acceptances and drain (both ports).

Ready is computed from the state after the current cycle, not from the
current state, because each cycle of late rise costs a slot. With it, a bank
conflict costs one slot, the loser's replay, and the throughput estimate
below depends on that.

Bank arbitration
~~~~~~~~~~~~~~~~

Both pipes arbitrate for banks at T, in parallel with the tag compare. A fill
beat's write and a drain's write win their banks over both pipes. A drain
read takes a bank that no write or victim read-out uses, and normally only
one that no load at T uses either. Once loads have held its start back for
two cycles, the drain read is urgent and takes its bank from the loads at T
like a write, and those loads replay (see `Store buffer and ordering`_).
Victim read-outs run in bubbles, so no pipe asks for a bank in them. Between
the pipes:

* two loads of one word share the read,
* otherwise the older request wins if both are of one thread, or if only one
  of them is a replay,
* between two new requests of different threads the priority alternates from
  one conflict to the next.

Port 0's request is the older unless pipe 1 holds a replay (a load from a
load buffer or the wait queue, or a store's second lookup) and pipe 0 a new
request. A replayed load therefore wins over a new load of any thread, so a
load that has lost its bank once is not beaten again by a stream of new
requests on the other port. The loser waits in its thread's load buffer and
replays. Stores use T for their tag lookup only and take no bank at T.

State read at I is one cycle old at T, and T corrects it. A victim's valid bit
is written one cycle after its allocation, so the valid and dirty bits read at
I are corrected for the victim clears of the last two cycles and for the last
cycle's dirty mark. The miss-table line match, the dirty-victim match and the
tag words with a fill outstanding are found at I and corrected for the
previous cycle's allocation. An entry freed since I still counts, which only
delays a choice. Only one allocation is made a cycle, so no decision at T
depends on another one of the same cycle. The protocol model check states
which of these bypasses the pipeline model covers.

Misses
------

A load that misses at T joins the miss-table entry for its line, or
allocates a free entry if its thread is under its quota, or waits in its
thread's load buffer. When both pipes need an allocation in one cycle, the
older request allocates and the other waits and replays, then joins the new
entry or allocates its own. A load keeps its load-buffer entry from the miss
until its replay reads the cache at T, and a woken replay that loses its bank
goes back to that entry.

A new load also waits when an older load of its thread to the same line is
in the load buffer, or when its thread has any load in the shared wait queue.
In the buffer it records which entries of its thread hold older loads of its
line, and it replays only after they have read the cache. One thread's loads
of one address therefore read the cache in program order and return values in
program order.

The match and the queue flag are found at I and corrected at T, because a
load that fails at T enters the buffer or the queue at the edge at which the
next load leaves I. At T a new load (from a port or the queue) of thread t
and line L waits for

* every load-buffer entry of t and L, including the entries that loads of t
  and L took at the previous edge after failing at T in either pipe, and
  leaving out the entries whose loads read the cache at T in the previous
  cycle or in this one,
* the other pipe's older load of t and L at T, if that load does not read in
  this cycle, even where the two would have shared one read.

It goes to the queue if its thread has a load there in this cycle, or if the
other pipe's older load of the thread enters the queue in this cycle. A
store's list of older loads is taken at T by the same rules, over the buffer
and the queue, and a record bit is cleared by a clear in the cycle in which
the record is written. With these corrections no younger load of a thread
enters the buffer while an older one is in the queue, so every entry of t and
L at T is older than the load at T and the entries need no age.

A waiting access records why it waits: the fill of the entry it joined, no
free entry, its quota, no eligible way, or a write-back of its line that has
not had its B response. The fill wakes its loads. The other reasons are
checked again when an entry frees, when a B response arrives, and on the
16-cycle tick. While a load waits for a free entry, new misses do not
allocate, so a freed entry goes to an access that was already waiting, and
waiting loads replay round-robin by thread and by entry. The order within a
thread matters: a woken load's entry frees only after its replay, and loads
of the same set that are refused for want of a way become ready again on
every resource event and tick. Were the lowest ready entry always taken, such
loads could pass a woken load in a higher entry for ever and the set's tag
words would never be released. A load counts as waiting for an
entry from its refusal until its replay is judged again at T, because the
event that frees the entry also ends its wait a few cycles before that
replay. A time-out that frees a busy
entry, the remedy for miss-table deadlock in *Non-blocking cache and MSHR
design* (section 6.2), is not used, because it would drop a miss.

Per-thread quotas keep one thread from taking the whole miss table from the
others, the problem of shared resources among threads that *Study on
Last-Level Cache Management Strategy of the Chip Multi-Processor* describes
(sections 1 and 3.1). A quota caps the entries that a thread has allocated,
and joining an entry does not count. A thread's count is updated a cycle after
each allocation, and the quota check adds that allocation in the meantime.

Victim choice
~~~~~~~~~~~~~

Allocation chooses the victim at T. A way is eligible unless

* its tag word (set and way pair) has a miss-table entry that is still valid,
  so at most one fill per tag word is outstanding and the neighbour way's tag,
  read at allocation, is still current when the fill writes the whole word,
* a buffered store whose drain has started holds it,
* a buffered store holds it and the allocating access is not the oldest store
  not yet draining.

An entry stays valid until its woken loads have replayed, so the first rule
also keeps their line. Among the eligible ways the victim is an invalid way,
else a way that no buffered store holds, else (only for the oldest store not
yet draining) a way held by younger stores. Those stores lose their way and
look up again. This removes the deadlock in which younger stores hold every
way of the head store's set. Within the chosen group, the search starts at the
way given by the low two bits of an 8-bit LFSR (x\ :sup:`8` + x\ :sup:`6` +
x\ :sup:`5` + x\ :sup:`4` + 1, set to 0x5A by the reset) that advances every
cycle.

The victim's valid bit is cleared at allocation. The flip-flop is written a
cycle later, and every decision at T from the next cycle on sees the bit
cleared through the bypass. A load at T in the other pipe in the allocation
cycle itself still hits the victim, and reads it at the end of that cycle,
before any beat of the fill. A store that found the victim way at T in that
cycle looks up again and is not drained meanwhile. If the victim is dirty,
the entry records its tag from that cycle. A miss to the victim line waits
while the entry has not read the line out, and then, through the write-back
buffer's line match, until the write's B response, because AXI gives no order
between a write and a later read with another ID.

Evictions
~~~~~~~~~

A dirty victim is read out of all eight banks in one cycle, in a bubble of
both pipes, into a free write-back buffer, which is reserved when the bubble
is scheduled. The words reach the buffer from the bank read registers two
cycles after the read. If a fill beat was written into two of the banks in
the read cycle, the read-out is dropped, the buffer released, and the
read-out scheduled again. Read-outs are scheduled ahead of fills, and ready
read-outs are chosen in turn, starting from the entry after the last one
chosen, so that none waits for a write-back buffer forever. When both
buffers wait for B responses, the next read-out waits for one.

No AR is issued while a spoiled read-out waits to be redone. Only the beats
of reads already issued can then spoil it again, and there are at most
11 x 4 of them, so the read-out is redone after a bounded number of tries.

A write-back is sent as AW and four W beats with the buffer's index as ID, so
that two outstanding writes never share an ID. One transfer runs at a time,
and its W beats start in the cycle after its AW. The buffer is released by its
B response.

Fills
~~~~~

There are no line buffers. An entry issues AR once its dirty victim has been
read out, or at once when the victim is clean or invalid. AR carries the
entry index as ID and asks for a four-beat INCR burst of 16-byte beats. Ready
entries issue AR in turn, starting from the entry after the last one issued,
and ``arvalid`` and its payload hold until ``arready``. A new AR also waits
while a spoiled victim read-out waits to be redone (see `Evictions`_).

Each R beat is registered at the pins and, two cycles later, written
straight into its two banks (beat k into banks 2k and 2k + 1) of the entry's
way, which is invalid from the allocation on. The beat's write wins its two
banks over the pipes, whose loads there replay, and over drain reads. A drain
that would write one of those banks in the same cycle is not started, because
the drain start sees the beat at the pin register, two cycles ahead. A
victim read-out that meets a beat write is redone, as above. Every beat
therefore has its write cycle, and ``m_axi_rready`` and ``m_axi_bready`` are
high whenever the clk domain is out of reset. Beats of different IDs may
interleave. The unit counts the beats of each entry and does not use
``m_axi_rlast``.

In release 1.1 a beat is counted and written only if its entry is valid,
has issued its AR and has fewer than four beats. The check reads the ID at
the pin register, and any other beat is dropped there (see the interface
specification, Stray read beats). The drain start still sees every beat at
the pin register, because behind the check its path missed setup at SS by
26 ps in the first ECO layout (run R9).

A fill waits until all four beats have arrived. It then takes one bubble in
both pipes, whose I cycle comes after the last beat has been written. The bubble is chosen in one cycle. In the next, its
pending cycle, neither port accepts a request and no replay is staged, so
both I stages are empty in the cycle after that, the bubble's I cycle.

* In the bubble's I cycle the tag word is written into both ports' tag
  macros, the valid bit is set, and the entry wakes its loads and closes its
  list at the end of the cycle, so that a load that joins at T in that cycle
  is woken too.
* In its T cycle the way is given to the stores that wait for this entry.

At the end of the bubble's I cycle the entry leaves the miss-table line
match, so no access joins it later. It keeps its tag-word reservation and its
load bindings until it frees. After a good fill the line is valid from that
cycle on and every later access hits. After a failed fill a later access
misses and allocates a new entry, and since the old entry still reserves the
tag word, the two fills never share a way.

Drain starts are held off in the pending cycle, so that no drain write meets
an eviction's read in the bubble's T cycle. Woken loads replay through the
pipes. An entry frees once its fill has passed T and no load-buffer entry is
bound to it. The bindings are sampled a cycle late, which only delays the
free, and one entry frees a cycle.

Read errors
~~~~~~~~~~~

A read beat with ``m_axi_rresp[1]`` set marks its entry as failed. The fill
still takes its bubble, so that no access waits forever, but it installs
nothing. The tag word and the valid bit are not written, and the way stays
invalid. The entry's loads are woken with the error. A load-buffer entry
keeps the index of its last fill wait after that wait ends, so only an entry
that still waits for a fill takes a wake and its error. A woken load replays
as a hit that reads no bank and takes every byte from forwarding: its own
thread's older stores, zero elsewhere (interface specification, AXI error
responses). Because it reads nothing, a load of the same word in the other
pipe reads its own way rather than sharing the replay's read. ``STATUS`` bit 0 and the error address
are set in the bubble's I cycle. At the end of that cycle the entry leaves
the miss-table line match, as every entry does after its bubble, so the next
access to the line misses, allocates a new entry and reads the line again.

Stores waiting for a failed entry are discarded. Each one is marked in the
bubble's I cycle, loses its bytes for forwarding at the end of that cycle, and
leaves the store buffer in its turn without a drain or a second lookup. A
store that looked up again instead would miss again, and if every read of its
line fails (an unmapped address) it would stay at the head of the in-order
buffer for good, until the buffer filled and both readys stayed low. The
error status and address report the lost stores.

An error on B sets ``STATUS`` bit 1 and releases the buffer as usual.

Store buffer and ordering
-------------------------

The store buffer has eight entries in acceptance order, shared by all
threads. A store takes an entry at acceptance with its address, bytes and
thread, so that a port 1 load of its thread in the same cycle already sees it.
Its tag lookup at T records the hit way, or the miss-table entry whose fill
will give the way. A store that misses allocates or joins an entry like a load
and counts against its thread's quota. If it can't, it waits in its entry.
It is checked again when an entry frees, when a B response arrives and on the
16-cycle tick, and it then looks up again through a pipe. A store also looks
up again

* when the other pipe holds an older load of its thread and line at T in the
  same cycle, because that load may fail at T and wait where the store's
  lookup can't see it yet,
* when the way that it found is chosen as a victim in the cycle of its
  lookup, or later for the oldest store, as described under `Victim
  choice`_.

A store that waits for a fill with a read error is discarded (see `Read
errors`_).

A load records at acceptance which entries hold older stores of its thread.
At T it takes each byte from the youngest of them that writes it, else from
the cache, and carries the forwarded bytes down the pipe to R. Picking them
at R would be too late, because the store can drain just after the load's
read and its entry can be reused by a new store before the load reaches R.

The oldest store that has not started drains once its way is known and no
older load of its thread to the same line waits in a load buffer or in the
shared wait queue. Those loads are listed at the store's lookup. The drain
reads its word through the bank read register in a cycle when no write or
victim read-out uses that bank, merges the bytes, and writes the word two
cycles later in a fixed slot that wins over the pipes. A full 8-byte
store skips the read. A drain is not started in a bubble's pending cycle,
when a beat will be written to its bank pair in its write slot, or on a way
that was chosen as a victim in the previous cycle. The drain pipeline starts
up to one store a cycle and holds a later store to a word still in it. Since
each write takes its fixed slot, writes happen in buffer order. A load's
record bit for the store is cleared at the write edge, and the entry is
reused only after that edge.

Loads delay a drain for at most two cycles. A drain read at first waits for
a cycle in which no load at T uses its bank. The start also waits while a
replayed load of its bank is staged, because that load would reach T in the
drain's write slot and lose its bank again. The buffer counts the cycles in
which the store that may start is held back. After two of them the read is
urgent, takes the bank in the third cycle and makes the load at T there
replay, so polling loads can't hold back the store that they wait for. Fill
beats, victim read-outs and earlier drains' writes can still delay the
start.

Stores become visible to other threads in acceptance order. Accesses of one
thread to one address keep program order, and a load never returns a value
from a younger store of its own thread. Accesses to different lines may
complete in any order.

Clock domains, resets and registers
-----------------------------------

The block has two clock domains. ``clk`` runs the pipes, the cache, the miss
table and the AXI port, and holds the quota, status and error registers.
``pclk`` runs the APB slave. An APB access crosses by a four-phase level
handshake. The pclk side raises ``request`` with address, data and direction
held. The clk side sees it rise through a two-stage synchronizer
(``lsu_sync``), performs the access and raises ``acknowledge`` with its data
and error held. The pclk side sees ``acknowledge`` through a second
synchronizer, completes the APB access and drops ``request``. The clk side
then drops ``acknowledge``, and the pclk side waits for it to fall before the
next request. The held buses are bounded by a maximum delay in the
constraints, not synchronized.

Each domain has an active-low reset (``rst_n``, ``presetn``) that asserts
asynchronously and is released through ``lsu_reset_sync``, a two-stage
synchronizer. Every other flip-flop has no asynchronous reset and uses the
synchronized reset synchronously.

The pclk side keeps a core-reset flag, so that APB accesses during a clk
reset complete at once with PSLVERR. The flag is the OR of two sources:

* a second ``lsu_reset_sync`` on ``pclk`` that ``rst_n`` asserts
  asynchronously, so that a pulse on ``rst_n`` shorter than a ``pclk`` period
  is still seen,
* the clk domain's synchronized reset carried over by ``lsu_sync``, so that
  the flag falls only after the clk domain has left reset, whichever clock is
  faster.

The OR is sampled in one flip-flop on ``pclk`` before the APB state machine
reads it, because the pin copy falls with ``rst_n`` at any time and must not
reach the state and output registers on different sides of one edge. When
the flag is raised while a request is waiting for its acknowledge, the
access ends with PSLVERR and the request falls. The clk side lost the access
in its reset, and it would not act on a request that was already high when
its reset ended.

A reset of the clk domain alone empties the pipes, buffers and miss table,
clears all valid bits, and returns the quotas to ``MISS_ENTRIES`` (12) and the
status to zero. The ready outputs, the return valids and the AXI valids and
readys are gated by the synchronizer's output, which asserts with ``rst_n``
without waiting for a clock edge, so no transfer completes on the edge where
reset arrives. The ready flip-flops reset high, so both ports are ready in
the first cycle after the reset. The L2 port must be reset with ``rst_n``, as
its ``ARESETn``, because beats of an older read would match a new entry with
the same ID. The clk side acts only on a request that it sees rise after its
own reset has ended. A request left high across its reset is neither
performed nor answered, because the pclk side ends that access itself, and
an answer could change the acknowledge data while the pclk side still sees
the acknowledge from before the reset.

A reset of the pclk domain alone returns the APB side to idle. A request in
flight is abandoned, and the clk side still completes its half of the
handshake and acts at most once on it. The cache keeps working.

Scan and clock gating
---------------------

Every flip-flop except those of the three reset synchronizers (``rst_n`` on
``clk`` and on ``pclk``, ``presetn`` on ``pclk``) is a scan flip-flop without
an asynchronous reset. The kit's scan flip-flop
(``SDFH``) has only an inverted output, so synthesis keeps register
polarity and the flip-flops are swapped to their scan versions after the
floorplan. The chains never cross clock domains. In T3, 10,268 flip-flops
became scan flip-flops: 16 chains of 636 or 637 on ``clk`` (``scan_in[15:0]``
to ``scan_out[15:0]``) and one of 83 on ``pclk`` (``scan_in[16]`` to
``scan_out[16]``). They are stitched in a Hilbert-curve order of their
locations after a first global placement, and each synchronizer's first stage
is kept just before the flip-flop that it feeds, so no chain ends on a first
stage. Once the clock tree is built, each chain is stitched again with the
flip-flops under one leaf of the tree next to each other, which keeps its
flip-flops and length and spares the hold buffers of links between leaves
(see `Placed size`_). The longest chain takes 637 x 10 ns = 6.4 us to load
at 100 MHz.
``scan_en`` is buffered as a tree of at most 24 loads a buffer.

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both resets are
released, by case analysis. ``test_mode`` bypasses the reset synchronizers so
that the reset pins act directly. The bypass select in ``lsu_reset_sync`` is
built from instantiated kit gates, two AND gates and an OR, in which
``test_mode`` low forces the pin's term to zero. Case analysis on
``test_mode`` then cuts the path from the reset pin in functional mode. A
mapped multiplexer with a consensus term, which synthesis made of it before,
did not allow that.

There are 68 clock gates, each an ``lsu_clock_gate`` (one
``ICGx2_ASAP7_75t_L``, which latches its enable while the clock is low).
Their test enable is ``scan_en``, so all gates are open during shift, and
in capture (``scan_en`` low) each follows its functional enable.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Gated
     - Gates
     - Enable
     - Since
   * - payload registers of the 32 load-buffer entries
     - 32
     - a pipe aiming a load at the entry
     - release 1.0
   * - payload registers of the 8 store-buffer entries
     - 8
     - a store accepted into the entry
     - release 1.0
   * - data of the 2 write-back buffers
     - 2
     - the buffer's capture
     - release 1.0
   * - clock pin of each of the 16 data macros, in ``lsu_sram_256x64``
     - 16
     - the macro's own chip enable (the bank's read or write on the macro's
       way pair), formed at T by bank arbitration
     - release 3.0
   * - the 64-bit bank read register of each of the 8 banks, in ``lsu_bank``
     - 8
     - ``read_q``, a flip-flop holding the bank's read enable of the cycle
       before
     - release 3.0
   * - the miss table's two 128-bit fill beat registers, ``beat1_data`` and
       ``beat_data``
     - 2
     - ``r_valid_q`` (a beat in the R pin register) and ``beat1_valid``
     - release 3.0

A gated data macro sees a clock edge only in a cycle in which it reads or
writes, which is all that its chip enable lets it do on an edge; its output
then holds the last word read instead of changing. The bank read register
loads only in the cycle after a read of its bank, and every reader (the
pipes' X stage, the write-back capture and the store drain's merge) takes it
in exactly that cycle, so it holds the value the reader takes. The fill
beat registers load only when a beat is in the stage before them, and the
banks take ``beat_data`` only with ``beat_write``. The four tag macros stay
on the free-running clock: the lookup reads them in 98.5% of the sustained
workload's cycles (run R17), so a gate would save 0.2 mW and lengthen the
tag read, which begins the hit path at T.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 18 42

   * - Use
     - Macro
     - Count
     - Size (um)
     - Instances
   * - data
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - ``g_bank[b].u_bank.u_sram_way01.u_macro`` and ``...u_sram_way23.u_macro``,
       b = 0 to 7
   * - tags
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - ``u_tag_array0`` and ``u_tag_array1``, each with ``u_sram_way01`` and
       ``u_sram_way23``

Both macros are single-port with no write mask, which is why sub-word stores
drain as read, merge and write. Their pins are on the left edge, on M4, and
their supply pins are horizontal M4 stripes across the full width. The kit has
Liberty for both but a simulation model for the 256x64 macro only, and that
model ORs its writes, so the project keeps models of both in ``sim/``. Both
are characterized at the typical corner only. Timing takes them with a 10%
derate, and the figures that rest on them (clock-to-output, setup, power) are
estimates.

The macro area is 16 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 11,236 + 1,445 =
12,680 um\ :sup:`2`.

Layer stack
-----------

M8 and M9 are removed for mask cost. A build-time script writes copies of
the kit's technology LEF, track set-up, RC set-up and global-router layer
set-up without M8, M9, V7, V8 and the vias and via rules that use them. The
kit's bump layer Pad and its cut V9 land only on M9, so they are removed as
well and the stack ends at M7. Nothing else changes, so the kit's decks still
apply. Signals and power share M1 to M7, pins are on M4 and M5, and the GDS
holds no shape above M7.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a 1.4:1 rectangle with its upper-right quarter notched
for the core's integer pipeline. The die area is a six-vertex polygon, and
the core is the L inset by a 2.16 um margin on every edge. The L was sized
from T3's synthesized netlist with the figures below, and the RTL freeze
fixed it. The floorplan script now holds that outline and reports the
utilization of the netlist that it reads (53.1% in R5).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivation
   * - Cell area
     - 7,030.8 um\ :sup:`2` synthesized, plus 10,268 x (0.3645 - 0.2916) =
       748.5 um\ :sup:`2` when the flip-flops become ``SDFHx1``, gives
       7,779.4 um\ :sup:`2`
   * - L area at 53%
     - (7,779.4 + 12,680.4) / 0.53 = 38,603 um\ :sup:`2`
   * - Die height H
     - (1.4 H - 4.32)(H - 4.32) - 0.35 H\ :sup:`2` = 38,603 gives
       H = 196.70 um
   * - Die
     - H rounded to whole row pairs (0.54 um) is 196.56 um, and 1.4 H rounded
       to site pairs (0.108 um) is 275.184 um
   * - Notch
     - W/2 x H/2 = 137.592 x 98.280 um
   * - Core
     - corners (2.16, 2.16) and (273.024, 194.400), inner corner at
       (135.432, 96.120). 270.864 x 192.240 - 137.592 x 98.280 =
       38,548 um\ :sup:`2`. The upper arm is 133.272 x 98.280 um and the
       lower band 270.864 x 93.960 um.
   * - Utilization
     - (7,779.4 + 12,680.4) / 38,548 = 53.1%

Utilization counts cells and macros over the L. The notch is blocked for
cells by a placement blockage and for wires on every layer by obstructions.
The placer, the grid and the routers work on the die's bounding box, which
is why the die polygon alone is not enough. The floorplan tool draws these
obstructions flush with the notch edges, so that wires keep their spacing
from the block's boundary, and the floorplan script adds a copy set 0.1 um
inside the notch, which the DEF carries.

A notch pin ends on the notch edge and so touches the obstruction of its
layer. The router's own check reads each of the 386 notch pins as a short
and an end-of-line spacing fault (772 markers), while the pins on the bottom
and left edges, which bound the box, touch nothing. This is a limit of the
router on a non-rectangular die, and ``make notch-pins`` shows it on a small
L. Sign-off's routing check and the DRC deck find nothing there. An
obstruction opened 0.1 um around each notch pin clears the router's check,
but it also lets the router end the pins' own wires within 0.072 um of the
boundary, which sign-off's routing check fails. The flow therefore keeps the
flush obstructions.

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. A load reads a tag macro at I and drives
one data macro's address at T, the longest single-cycle path in the block.
Fill beats arrive at the AXI pins on the bottom edge and are written into two
banks each, and both read crossbars gather from all eight banks.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - banks 0 and 2
     - MY
     - 2.160, 56.608
     - way23 109.392, way01 152.400
   * - banks 1 and 3
     - R0
     - 38.880, 93.328
     - way23 109.392, way01 152.400
   * - banks 4 and 6
     - MY
     - 2.160, 56.608
     - way23 2.160, way01 45.168
   * - banks 5 and 7
     - R0
     - 38.880, 93.328
     - way23 2.160, way01 45.168
   * - ``u_tag_array0``
     - MY
     - 111.056
     - way23 41.904, way01 64.512
   * - ``u_tag_array1``
     - R0
     - 147.776
     - way23 41.904, way01 64.512

* Each bank is a stack of two macros, ``u_sram_way01`` above
  ``u_sram_way23``, 42.0 + 1.008 + 42.0 = 85.008 um tall. The macros' pins
  are on their left edge, so MY turns the pins of banks 0, 2, 4 and 6 east and
  R0 keeps those of banks 1, 3, 5 and 7 west. Each pair faces a 20 um logic
  channel, and the two pairs of a group stand side by side. Banks 0 to 3 fill
  the west of the upper arm, flush with its top, and banks 4 to 7 the west of
  the lower band, flush with its bottom.
* The four tag macros sit at the inner corner of the L, the point closest to
  all banks and to both notch edges, as two stacks of two (43.2 um and the
  seam) facing each other across a 20 um channel. The bank arbiter and both
  pipes' tag compare sit in that channel. The channel would be centred under
  the notch's vertical edge, but the cluster would then start at
  135.432 - 10 - 16.72 = 108.712 um and overlap bank 7, whose east edge is at
  110.048 um. It is therefore set back to back with bank 7, 1.008 um from it.
  Its channel runs from 127.776 to 147.776 um, with the notch's vertical edge
  0.18 um west of the channel's centre, and the upper tag macros end at
  86.112 um, 10 um below the core's notch edge.
* Each pipe's I and R stages sit along its notch edge.
* The line-state array sits east of banks 0 to 3, in a region from the
  banks' halo to 6 um short of the notch edge and from the banks' lower edge
  to the core's top (``flow/unit_regions.tcl``). Left to the placer, it went
  to the east end of the lower band on release 3.0's netlist and split the
  load buffer between there and this channel (run R20). The placer keeps
  every other cell out of a region, so the region leaves the channel
  between the bank groups and the strip along the notch edge free.
* The load buffer, the miss table, its beat registers and the write-back
  buffers fill the lower band east of the tag macros, between the banks and
  the AXI pins.
* The APB slave and its synchronizers sit in the west channel between the two
  bank groups, next to the APB pins.

Only R0 and MY are used, because they keep the macros' M4 pins on tracks.
Macros that would abut are set 1.008 um (21 M4 tracks) apart, because their
edge pins and supply stripes break spacing rules across a seam. The floorplan
script finds the macros by name, places them by these rules and reports their
coordinates.

The bank stacks leave 98.280 - 85.008 = 13.272 um of the upper arm below
banks 0 to 3 and 93.960 - 85.008 = 8.952 um of the lower band above banks 4
to 7. The two groups leave 109.392 - 87.168 = 22.224 um between macro edges at
the west edge, 14.224 um of it outside the 4 um halos. A group is
4 x 16.72 + 2 x 20 + 1.008 = 107.888 um wide, so the upper arm keeps
135.432 - 110.048 = 25.384 um east of bank 3 for pipe 0's stages along the
notch edge, the most crowded part of the block. The lower band keeps
273.024 - 164.496 = 108.528 um east of the tag macros. Each bank channel has
12 um of rows between the halos, for the logic at the macro pins and the hold
buffers that the macros' inputs need (about 50 ps at each corner).

Macros block M1 to M4, so horizontal routes over them use M6 only.

Keep-outs
~~~~~~~~~

* The notch holds no cells, wires or pins on any layer.
* Every macro has a 4 um halo free of cells.
* Macros stand flush with the core edges, or 1.008 um from each other, where
  the rows beside them would be too short for well taps. Taps stand every
  25 um in each row.

Pins
~~~~

All pins are on M4 (on vertical edges) or M5 (on horizontal edges). Each edge
takes its ports in the order of ``flow/pin_order.csv``, buses from bit 0,
spread evenly and snapped to the layer's tracks. The pins keep 2.16 um from
the die corners and 1 um from the macros. They are placed one at a time,
because the pin placer's regions name only the four sides of the bounding
box and not the notch edges.

.. list-table::
   :header-rows: 1
   :widths: 28 26 8 8 18 12

   * - Pins
     - Edge
     - Layer
     - Count
     - Span (um)
     - Pitch (um)
   * - ``clk``, ``rst_n``, then ``req1_*``, ``ret1_*``
     - notch, horizontal edge (y = 98.28), from the inner corner east
     - M5
     - 194
     - 139.752 to 273.024
     - 0.687
   * - ``req0_*``, ``ret0_*``
     - notch, vertical edge (x = 137.592), from the inner corner north
     - M4
     - 192
     - 100.440 to 194.400
     - 0.489
   * - ``m_axi_*``
     - bottom, east of the lower bank group
     - M5
     - 404
     - 111.048 to 273.024
     - 0.401
   * - ``apb_*``, ``pclk``, ``presetn``, test ports
     - left, between the bank groups
     - M4
     - 79 + 36
     - 88.168 to 108.392
     - 0.176

The left edge is the tightest. Its 115 pins share the 20.224 um between the
bank groups, 0.176 um or 3.7 M4 tracks (0.048 um) a pin. The 905 pins in all
form the pin order that is handed over with the abstract.

Power
-----

Release 2.2 drew 129.42 mW at 900 MHz and 143.63 mW at 1 GHz at TT on the
sustained workload (run R16). From release 3.0 the target is 20% less:
0.8 x 129.42 = 103.5 mW and 0.8 x 143.63 = 114.9 mW. Run R17 broke release
2.2's figure down (``flow/power_breakdown.py``, from sign-off's figures,
instance power and workload activity), at 1 GHz:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Line
     - mW
     - Notes
   * - macro clock pins
     - 53.80
     - 20 macros, 1.345 pJ on each clock edge in the kit's views, every
       cycle
   * - macro fixed estimate and leakage
     - 62.36 + 2.58
     - the specification's macro estimates, fixed
   * - macro data pins
     - 0.27
     -
   * - clock-tree buffers and gates
     - 4.30
     -
   * - register clock pins
     - 8.62
     - 0.63 fJ a clock edge; 6,855 of 10,311 registers behind no gate
   * - register data
     - 2.38
     -
   * - combinational logic
     - 9.26
     -
   * - standard-cell leakage
     - 0.07
     -
   * - total
     - 143.63
     -

The data macros' chip enables are high in 12.7 to 15.6% of cycles, the tag
macros' in 98.5%. Gating the 16 data macros' clocks on their chip enables
keeps about 14% of their 43.0 mW of clock-pin power, which saves about
37 mW at 1 GHz and 33 mW at 900 MHz, more than the 28.7 and 25.9 mW that the
targets ask. The bank read registers (512 registers, loaded every cycle) and
the fill beat registers (256) come next, at about 0.6 mW. The two pipes
return loads in 62 to 64% of the workload's cycles, so their 1,088 stage
registers idle in about a third of them, worth at most 0.5 mW, and a gate's
enable would join the request path at I. The miss table's 2,005 registers
and the line state's 1,084 load through per-entry and per-line enables that
are formed on the allocation and lookup paths at T. Neither is gated.

Release 3.0 met the targets (run R19, estimates on the macros' typical-only
views):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Line (mW)
     - Release 2.2, 1 GHz
     - Release 3.0, 1 GHz
     - Release 3.0, 900 MHz
   * - macro clock pins
     - 53.80
     - 16.75
     - 15.08
   * - register clock pins
     - 8.62
     - 7.82
     - 7.04
   * - register data
     - 2.37
     - 1.70
     - 1.53
   * - clock-tree buffers and gates
     - 4.30
     - 3.92
     - 3.53
   * - combinational logic
     - 9.26
     - 8.95
     - 8.06
   * - macro fixed estimate, leakage and data pins
     - 65.21
     - 65.18
     - 58.79
   * - standard-cell leakage
     - 0.07
     - 0.16
     - 0.16
   * - total, against the target
     - 143.63
     - 104.47 (114.9)
     - 94.19 (103.5)

The macros' clock pins gave 37.05 mW at 1 GHz, as expected, and the
registers' 0.80 mW. The data macros are clocked in 12.1 to 15.6% of the
cycles at the two grades, the bank read registers in 19.5 to 22.3%, and the
fill beat registers in none of the workload's window, which hits in the
cache.

Release 3.1 draws 103.48 mW at 1 GHz and 93.29 mW at 900 MHz (run R21,
estimates), 0.99 and 0.90 mW below release 3.0, mostly in the
combinational line and the clock tree, whose repair buffers and wire it
recovered. Its lines are in run R21's record. Release 3.2 draws 103.49 and
93.29 mW (run R24). Its spare flip-flops and their clock buffers add about
0.12 mW at 1 GHz, which its 180 fewer hold cells and smaller SLVT share
offset (see `Register budget`_ and run R24's record).

Power grid
----------

M1 rails, strapped on M2, join vertical M5 straps that also run over the
macros and reach their M4 supply pins. Horizontal M6 straps join the M5
straps to vertical M7 straps. M7 is the top layer, and its straps are the
block's supply pins. The specification puts the grid's feed points on the M7
straps every 20 um, and signoff reads them as the power sources.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Layer
     - Straps
     - Pitch
   * - M7
     - 0.544 um, 13 VDD and 14 VSS
     - each rail every 19.968 um (312 tracks of 0.064 um), the two rails
       9.984 um (156 tracks) apart
   * - M6
     - 0.288 um
     - each rail every 5.504 um (86 tracks of 0.064 um)
   * - M5
     - 0.12 um, a VDD and a VSS strap 0.072 um apart
     - each pair every 5.376 um (112 tracks of 0.048 um)
   * - M1, M2
     - 0.018 um rails on each row edge
     - 0.27 um rows

Every pitch is a whole number of tracks, so the straps sit on tracks. The M7
pitch of 20 um would be 312.5 tracks, so the pitch is 312 tracks, 19.968 um,
the nearest on-track pitch that keeps each rail's straps within 20 um. The M6
to M7 vias use a cut pitch of 0.34 x 0.08 um, which spaces the V6 cuts by the
deck's 45 nm rule (the grid generator's own arrays stand 34 nm apart) and
gives 3 x 2 cuts at each crossing. The M5 to M6 vias have two long cuts
(0.024 x 0.288 um). After the grid is built, the floorplan script checks that
every supply shape of every macro has a via from an M5 strap.

Strap sizes
~~~~~~~~~~~

M6 and M7 both have a 0.064 um track pitch in the kit's technology LEF, and
the widths that its width table allows go up to 0.544 um. Next to a wire
wider than 0.032 um the spacing is 0.072 um, so a strap of width w blocks
the tracks whose centres lie within w/2 + 0.016 + 0.072 um of the strap's
centre. A 0.544 um strap blocks 11 tracks of M6 or M7, a 0.288 um strap
7 tracks, and a 0.12 um strap blocks 5 tracks of M5 (0.048 um pitch). The
flow's strap report measured the shares on the T3 floorplan.

.. list-table::
   :header-rows: 1
   :widths: 10 34 16 16 12

   * - Layer
     - Derivation
     - Share
     - Measured
     - Limit
   * - M7
     - 2 x 11 / 312
     - 7.1%
     - 7.15%
     - 30%
   * - M6
     - 2 x 7 / 86
     - 16.3%
     - 16.23%
     - 20%
   * - M5
     - 2 x 5 / 112
     - 8.9%
     - 8.10%
     -
   * - M2
     -
     -
     - 7.66%
     -
   * - M1
     -
     -
     - 3.58%
     -

Counted by width alone the shares are 2 x 0.544 / 19.968 = 5.4% (M7) and
2 x 0.288 / 5.504 = 10.5% (M6). M6 is the only horizontal layer over the
macros, and it keeps 84% of its tracks for signals. The M6 straps are
narrower and closer than the M7 straps so that the M5 segments between them
stay short (5.504 um).

IR drop
~~~~~~~

The limit is 3% of 0.7 V, 21 mV per rail. The estimate takes one current
density everywhere, that of a bank stack: two macros at 3 mW each over
16.72 x 84 um draw 6 mW / 0.7 V / 1,404 um\ :sup:`2` = 6.1 uA/um\ :sup:`2`,
taken as 6.25. Over the core's 38,548 um\ :sup:`2` that is 241 mA, more than
twice the expected draw of about 110 mA, so the figure is an upper bound. The
expected draw is 56 mW of macros (3 mW per 256x64 and 2 mW per 128x64 macro)
and about 21 mW of logic, both estimates. The logic figure takes 10,272
flip-flops at about 1 fJ of clock-pin energy a cycle (0.52 fJ rising and
0.43 fJ falling for ``SDFHx1`` in the typical Liberty) at 0.9 GHz, 9 mW before
gating, about 7 mW for the clock wires and buffers, and about 5 mW for the
logic. Each segment is fed at both ends and loaded evenly, which gives a drop
of I x R / 8. Sheet resistances are those of the platform's RC set-up, and a
via's resistance is its cut resistance over its number of cuts.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Element
     - Segment
     - Current
     - Drop
   * - M7 strap
     - 19.968 um between feed points, 0.737 ohm/um, serving
       19.968 x 19.968 um
     - 2.49 mA
     - 4.6 mV
   * - V6
     - M6 to M7 crossing, 3 x 2 cuts of 8.2 ohm
     - 0.69 mA
     - 0.9 mV
   * - M6 strap
     - 19.968 um between M7 straps, 1.318 ohm/um, serving 5.504 x 19.968 um
     - 0.69 mA
     - 2.3 mV
   * - V5
     - M5 to M6 crossing, two long cuts, each taken as one cut of 11.8 ohm
     - 0.18 mA
     - 1.1 mV
   * - M5 strap
     - 5.504 um between M6 straps, 3.86 ohm/um, serving 5.376 x 5.504 um
     - 0.18 mA
     - 0.5 mV
   * - V2 to V4
     - one cut each, 46.2 ohm in all
     - 18 uA
     - 0.8 mV
   * - M1 and M2 rails
     - 5.376 um between M5 straps, 27.9 ohm/um together, serving
       0.54 x 5.376 um
     - 18 uA
     - 0.3 mV
   * - Total
     -
     -
     - 10.5 mV

The block is flat, so the whole 3% belongs to it. The drop above the M7 feed
points belongs to the chip's grid and is outside this budget. The sum,
10.5 mV, assumes that all worst points lie on one path, which they do not,
and leaves 10.5 mV of the 21 mV. It rests on the macros' power estimates and
an estimated logic power. Signoff computes the drop from the sustained
workload's activity on the routed grid.

Clocking
--------

One ``clk`` tree reaches all registers, the 68 clock gates and the four
tag macros' clock pins. The macros are balanced with the registers, not on a
separate tree, so that the T stage's tag-to-data-macro path and the macros'
hold checks see little skew. The tree is built without the tag macros, and
then each tag macro's clock pin gets a buffer of its own beside the leaf
buffer nearest to it, on that buffer's input net. A data macro's clock gate
stays on the tree as a sink, and the tree builder counts the gate's delay to
its macro as it does for the gates of register groups. The placement moves
the gate to just outside the macro's halo at its clock pin
(``flow/macro_gates.tcl``), so its output drives only a few microns of wire
and the pin. In release 3.1 the data macros are clocked 2.8 to 19.0 ps after
the registers' mean at SS and the tag macros -0.9 to +10.2 ps, without
derates, and hold repair pads the macros' inputs with 25 cells (build F3 of
run R20). In release 3.2 the 20 macros are clocked 1.5 to 12.7 ps after the
registers' mean at SS, and hold repair takes 15 cells there (run R24). Release 3.0 hung each gate beside the nearest leaf buffer instead,
which clocked the data macros 48 to 74 ps after the mean and took 251
cells.

The gate's enable is the chip enable that reaches the macro in the same
cycle. It must settle a setup time (about 55 ps at SS) before the gate's
clock edge, which comes about the gate's own delay ahead of the registers'
edge, where the chip enable had the macro's own 50 ps after the macro's
edge. It keeps 122 to 149 ps at 1.000 ns in the flow's timing on build F3.
Port registers on the notch and bottom edges stay
within signoff's bound on their offset from the mean clock arrival (for ASAP7,
5% of the period or 30 ps). The ``pclk`` tree is small and lies in the west
channel. In shift both trees run at 10 ns, and all clock gates are open.

Timing budgets
--------------

The T stage is the longest path of a load: tag macro, compare, arbitration
and the address of the farthest data macro in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - T stage at SS
     - ps
   * - tag macro clock to output, 218 with 10% derate
     - 240
   * - tag compare and way select
     - 130
   * - bank arbitration and address select
     - 80
   * - wire to the farthest bank, about 207 um (bank 0's pins face east at
       x = 18.88 um, 119 um west and 88 um north of the tag channel's centre),
       at about 0.5 ps/um with repeaters
     - 103
   * - data macro setup, 50 with 10% derate
     - 55
   * - setup uncertainty
     - 30
   * - 5% derate on the path (325 ps) and on the unshared clock branches
     - 30
   * - Total, of 1,111
     - 668

The remaining 443 ps cover the choice of the one allocation between the two
pipes and the bypass compares against the previous allocation and the recent
victim clears.

Port budgets are counted from the mean clock arrival at the registers, so the
clock insertion cancels except for a port register's offset from the mean
(at most 30 ps). What is left for the block is 1,111 ps less the outside
budget, the 30 ps uncertainty and that offset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Ports
     - Outside
     - Left inside
     - Estimated need
   * - request inputs
     - 450
     - 1,111 - 450 - 30 - 30 = 601
     - about 200 (input buffer, wire from the notch pins, injection select,
       setup)
   * - return and ready outputs
     - 450
     - 601
     - about 150 (flip-flop clock to output of about 70 at SS, the reset gate
       on ready, output buffer and wire)
   * - AXI inputs and outputs
     - 610
     - 1,111 - 610 - 30 - 30 = 441
     - about 140 (a register placed at the pin, buffer and wire)
   * - APB
     - 5,000 on ``pclk``
     - 10,000 - 5,000 - 30 - 30 = 4,940
     - small

Counted from the ideal clock instead, with about 300 ps of insertion, an AXI
output path needs about 440 ps of its 471, so the AXI registers must stand at
the pins. T2 placed the write-back buffer's write-data registers away from the
bottom edge and missed by 54.5 ps on ``m_axi_wdata``. In T3 the placer put
them near the pins, and the same path had 55.5 ps to spare. Left free in the
full flow, the placer put the write-data registers beside the write-back
buffers, and the output path missed its 471 ps by up to 131 ps. A placement
region therefore holds every register that drives or takes an AXI pin in a
12 um band along the bottom edge under the AXI pins
(``flow/port_registers.tcl``). The ports themselves are buffered at
placement. The fill path is now a beat
register driving the data pins of two banks through the bank's write select.

The trial placements ran with ideal clocks and placement parasitics. In T3 no
path had less than 55.5 ps of slack. After the AXI outputs, the tightest paths
ran from the shared wait queue's head to the store buffer's re-lookup choice
(908.8 ps) and from the miss table's bubble index to the chip enable of
bank 0 (884.9 ps), which is the address of a victim read-out.

1 GHz grade
-----------

Release 2.0 is built for a 1 GHz grade of the block, which the chip can
take in place of the 900 MHz block without a floorplan change. The grade
changes one target and keeps every other target of this specification.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - 1 GHz grade
   * - Core clock ``clk``
     - 1.000 ns (1 GHz) at SS, 0.63 V, 100 C; AXI synchronous to it
   * - Port budgets (outside the block)
     - the same absolute figures: request and return 450 ps, AXI 610 ps,
       APB 5 ns
   * - Macro power for the drop estimate
     - 3.34 mW for each 256x64 and 2.23 mW for each 128x64 macro, the
       900 MHz figures scaled with frequency
   * - Outline, pins, Vt mix, metal stack, grid, throughput, hit latency
     - unchanged

Because the outside budgets stay absolute, the whole 111 ps comes out of
the block's share. The T stage's 668 ps of the budget above leaves 332 ps
of 1,000, where it left 443 ps of 1,111.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Ports
     - Outside
     - Left inside
     - Estimated need
   * - request inputs
     - 450
     - 1,000 - 450 - 30 - 30 = 490
     - about 200
   * - return and ready outputs
     - 450
     - 490
     - about 150
   * - AXI inputs and outputs
     - 610
     - 1,000 - 610 - 30 - 30 = 330
     - about 140
   * - APB
     - 5,000 on ``pclk``
     - 4,940
     - small

The crossing bounds between ``clk`` and ``pclk``, the bound on ``rst_n``
and the scan port bounds follow the core period, so they are 1,000 ps in
the grade. Scan shift stays at 10 ns. ``constraints/lsu_func_1ghz.sdc`` and
``constraints/lsu_shift_1ghz.sdc`` set the grade's period and read the
block's constraints, and the layout is built against them. The same layout
is signed off against both the specification's constraints
(``signoff/lsu.toml``) and the grade's (``signoff/lsu_1ghz.toml``).

Spare cells
-----------

The block carries clusters of spare cells in its base layers, so that a
logic fix found after the base masks are made can be wired in metal only.
Release 2.1 brought clusters of spare gates. Release 3.2 gives the clusters a
mix drawn from the two fixes that the block has taken, and gives a part of
them a spare register, so that a fix that adds state can be made in metal
too. The spares serve later fixes and nothing else. They are counted apart
from the block's size figures and from the planned cell count.

Fixes to plan for
~~~~~~~~~~~~~~~~~

Release 1.1's change added 28 cells in the miss table's completion logic:
six OR5, four OR3, three OR2, three AND4, two OR4, one each of OA332, OA331,
AO32, AND2 and NOR2, and five inverters, all of them x1 or x2 LVT cells.
Spare cells are general gates, so a fix is rebuilt from them:

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 20

   * - Release 1.1's cells
     - Count
     - Built from spares as
     - Spare gates
   * - OR5
     - 6
     - NAND2 of a NOR3 and a NOR2
     - 18
   * - OR4, AND4
     - 5
     - NAND2 of two NOR2, NOR2 of two NAND2
     - 15
   * - OR3, OR2, AND2
     - 8
     - NOR3, NOR2 or NAND2 with an inverter
     - 16
   * - OA332, OA331, AO32
     - 3
     - NOR3 of two NOR3 and a NOR2 or inverter, NAND2 of a NAND3 and a NAND2
     - 11
   * - NOR2, inverters
     - 6
     - themselves
     - 6

Release 2.2's change, made in metal on release 2.1, took 38 spares: for each
pipe and byte a NAND2 and an inverter, one NAND3 and two inverters that form
pipe 0's ``no_error`` again, and three ``BUFx4``. Where the nearest clusters
had run out of ``NAND2`` and inverters, it took ``OAI21``, ``NAND3``,
``NOR2`` and ``AOI21`` cells with inputs tied or joined instead (run R16).
By function the two fixes used:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Function
     - Release 1.1
     - Release 2.2
     - Served by
   * - NAND2
     - 17
     - 16
     - ``NAND2``, or a ``NAND3`` with two inputs joined
   * - NOR2
     - 18
     - 0
     - ``NOR2``, or a ``NOR3`` with one input left tied low
   * - NOR3
     - 16
     - 0
     - ``NOR3``
   * - NAND3
     - 1
     - 1
     - ``NAND3``
   * - Inverter
     - 14
     - 18
     - ``INV``, or a ``NOR2`` or ``NOR3`` with the other inputs tied low
   * - Buffer
     - 0
     - 3
     - ``BUFx4``

No fix has used an AOI, OAI or AO cell as itself, nor a ``BUFx2``.

A fix that adds state needs a flip-flop, a 2-input multiplexer for its load
enable and an inverter for the multiplexer's select. The kit has no
multiplexer cell, so the spare multiplexer is an ``AO22``. ``SDFHx1`` has
only ``QN``, so a second inverter gives the register's ``Q`` to the
multiplexer's hold input.

Cluster
~~~~~~~

A fix's gates must lie within 21 um of their loads (`Reach and pitch`_),
and few clusters lie that near any one load. On release 3.2's layout a logic
cell has one to seven clusters within 21 um, three at the median, and 43% of
the cells have two or fewer (run R22). Release 2.2's 16 writer gates lie
within 21 um of three clusters, and release 1.1's site in the miss table of
two. The 2% that the spares may take (`Register budget`_), with margin for
the placed design, whose logic is smaller than the final one, leaves about
1.5 um\ :sup:`2` for each cluster's gates, about 15 x1 gates. No cluster of
that size lets release 1.1's 66 gates lie within 21 um of two clusters, so
the mix is sized for a fix of release 2.2's size within three clusters, and
a fix of release 1.1's size draws on the next ring:

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Cell
     - Count
     - Area (um\ :sup:`2`)
     - Three clusters give
   * - ``NAND2x1``
     - 5
     - 0.437
     - 15, and with the ``NAND3`` cells 18 NAND2 functions for 16
   * - ``NOR2x1``
     - 3
     - 0.262
     - 9 NOR2 or inverter functions
   * - ``NOR3x1``
     - 2
     - 0.321
     - 6 NOR3, NOR2 or inverter functions
   * - ``NAND3x1``
     - 1
     - 0.160
     - 3 for 1
   * - ``INVx1``
     - 3
     - 0.131
     - 9, and with the ``NOR2`` and ``NOR3`` cells 24 inverters for 18
   * - ``BUFx4``
     - 1
     - 0.102
     - 3 for 3
   * - ``TIELOx1``
     - 1
     - 0.044
     - ties the 29 inputs (and the register group's 7)
   * - Total
     - 16
     - 1.458
     -

``tests/spares/replay_fixes.py`` replays both fixes on a final layout. It
finds release 2.2's 16 writer gates and pipe 0's T stage, and release 1.1's
site at the miss table's ``beat1_valid`` register, and assigns each gate of
the fix a spare of its own that can serve it, by a matching that keeps the
farthest spare as near as it can:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gates within 21 um of their site
     - Release 3.1's cluster (run R21)
     - Release 3.2's cluster (run R22)
   * - Release 2.2's fix, 38 gates
     - 34, all within 27.0 um
     - 38, all within 19.9 um
   * - Release 1.1's fix, 66 gates
     - 20, all within 70.7 um
     - 28, all within 54.3 um

The NAND2 cells were the kind that release 2.2's fix ran out of (finding
H2). The ``AOI21``, ``OAI21``, ``AOI22``, ``OAI22`` and ``BUFx2`` cells of
release 2.1's cluster give way, and the ``AO22`` moves into the register
group. Release 2.2's change list took the nearest free spare for each gate
in turn, and on release 2.1's layout a matching would have put all its
gates within 21 um. A later change list must assign its spares by such a
matching. Each input is tied low, so every output is constant and no input
floats. The outputs are left unconnected. A fix cuts a spare's inputs from
the tie net and wires them and the output in metal.

A cluster within the register reach (`Register reach`_) also holds a
register group:

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Cell
     - Count
     - Area (um\ :sup:`2`)
     - Serves
   * - ``SDFHx1``
     - 1
     - 0.365
     - the register, on the ``clk`` tree and a scan chain
   * - ``AO22x1``
     - 1
     - 0.131
     - its load-enable multiplexer
   * - ``INVx1``
     - 2
     - 0.087
     - the multiplexer's select, and ``Q`` from ``QN``
   * - Total
     - 4
     - 0.583
     -

Register clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flop's clock pin is on ``clk`` from the start, so that
placement, sign-off's early run and every later stage time it as a register,
and a fix rewires only its ``D``, its load and the multiplexer's enable in
metal. Its ``D`` is tied low. A register that no clock reaches would fail
sign-off's constraint check, and a spare register hung on a clock net later
would change the tree's arrivals in metal.

A spare clock gate with its enable tied low was tried first, to keep the
flip-flops' clock power near zero: 35 flip-flops, each behind an ``ICGx1``
with ``ENA`` on its cluster's tie cell and ``SE`` on ``scan_en``. Sign-off's
early run of that placement found no clock at any of them in either mode,
and failed the 34 scan inputs that they feed as unconstrained in ``func``
and ``shift`` (run R22). The timer passes no rising edge through a gate
whose enable is constant, and ``scan_en`` is held at 1 in ``shift``. The
flip-flops are therefore clocked from the tree's leaf nets, and their clock
pins draw power in every cycle (see `Register budget`_).

Left to the tree builder, the 35 spare flip-flops, many of them in channels
away from other registers, came with 98 more clock buffers than release
3.1's tree (run R22). Part of that came with the new placement: with the
flip-flops taken off, the same placement still had 57 more. The tree step
therefore takes them off ``clk`` before the tree is built, as it does the
tag macros, and hangs each on the leaf net nearest to it once the tree is
built. A flip-flop farther than 20 um from every leaf buffer gets a buffer
of its own, the same cell as that leaf buffer and placed halfway to it, on
the leaf buffer's input net, so that no leaf net carries a long stub. Each
spare flip-flop is then clocked with the registers of that leaf. In release
3.2, 25 of them hang on leaf nets, at most 18.2 um from the leaf buffer,
and 10 have a buffer of their own. Its tree has 534 buffers, those 10
included, against release 3.1's 564.

The spare flip-flops are scan flip-flops on the chains, in full scan like
every other register. The chains are stitched after the clusters are
placed, so each spare flip-flop is a link of the chain that passes it, in
its clock domain and ordered by location like its neighbours. A fix rewires
only ``D`` (through the multiplexer) and the loads of ``QN``, and leaves
``SI``, ``SE`` and the link from ``QN`` to the next ``SI`` in place, so the
added register stays on its chain and is tested like the rest. Outside the
chains, the spare flip-flops would be the only registers that scan can't
set or observe, and a fix's register would stay so.

Register reach
~~~~~~~~~~~~~~

A register added by a fix starts new paths instead of lengthening old ones.
The path into it ends at ``D`` through the ``AO22``. Its latest input can
be the enable, which passes the select inverter as well, so the path carries
the old logic up to the enable or the captured signal, two x1 levels (about
50 ps at SS) and one wire out to the spare, which also loads the net that it
leaves. The path out of it starts at the clock edge and carries at most one
inverter (``Q`` from ``QN``) and one wire back to the load. Each new path
thus takes a detour one way, driven by an x1 gate:

  5.1 kohm x 0.169 fF/um x d + 0.0413 kohm/um x 0.169 fF/um x d\ :sup:`2` / 2
  = 0.862 d + 0.0035 d\ :sup:`2` ps,

and the old path through the captured net gains the first term alone.

Derived as the gates' reach is, from the 2% tail at 1 GHz, the reach is
short. 98% of the functional endpoints of release 3.1's layout keep 92.7 ps
(run R22, scan inputs left out). With 50 ps for the two levels and 35 ps
for the difference between the estimate and the routed fix, 7.7 ps stays
for the detour, which is reached at d = 8.6 um. With the bin and the
cluster's spread taken off, a group's site would cover only the bins
within 3.6 um, and the 5,233 bins of the rows would need over 1,000 groups
and 600 um\ :sup:`2`, beyond the whole spare budget.

The reach is therefore set by the budget, and the slack that it needs is
stated. At 33 um a register fix needs 35 + 50 + 28.4 + 3.8 = 117 ps of
slack at its site. Every functional endpoint of release 3.1 has 151 ps or
more at the specification's 900 MHz, and 90% have 118 ps at 1 GHz. A fix
at one of the other 10% is judged on its own paths' slack at 1 GHz, as a
gate fix on the worst 2% is. The old path through the captured net loses
28 ps at 33 um, which every endpoint with 63 ps of slack at 1 GHz can take.

The flow covers every bin of the rows within 28 um of a register group's
site (33 um less the bin and the cluster's spread) and chooses the sites
among the clusters' own, the bins that fewest sites reach first, as for the
gates. On release 3.2's placement that takes 35 of the 91 clusters, and
every logic cell has a group within 33 um, but a fifth of them only one.
The plan therefore serves one added register near any cell. A fix that
adds more takes the next group for the second and judges that register's
paths on their own slack.

A fix's register holds its ``D`` path at the fast corner against its own
clock arrival, which can be up to 16 ps after the earliest register within
33 um (run R22). A metal-only fix can add no hold cell, so a short path
into the register is lengthened with a spare ``BUFx4`` or a pair of
inverters.

Register budget
~~~~~~~~~~~~~~~

The spares are counted in the cell area that the specification's goal
bounds, and apart from the planned cell count.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Spares
     - Count
     - Area (um\ :sup:`2`)
     - Share of logic cells
   * - Gate clusters
     - 91 of 16 cells
     - 132.7
     -
   * - Register groups
     - 35 of 4 cells
     - 20.4
     -
   * - Total
     - 1,596 cells
     - 153.1
     - 1.82% placed, 1.77% final

The floorplan check holds the share on the placed design, whose 8,407
um\ :sup:`2` of logic cells allow 168 um\ :sup:`2` of spares, and again on the
final one (8,654 um\ :sup:`2`, run R22). A cluster of 17 cells, with a third
``NOR3``, took 2.00% of the placed logic and was cut back. One register
group in each of the 91 clusters would take 53.1 um\ :sup:`2`, and the
spares 186 um\ :sup:`2`, over both that share and the cell-area goal's
headroom.

The spare flip-flops are clocked in every cycle, and their ``D`` never
changes. At TT on the sustained workload their clock pins draw 0.044 mW at
1 GHz and 0.040 mW at 900 MHz, the 10 buffers beside them 0.072 and
0.065 mW, and the tied gates 0.001 mW of leakage. The stubs of the other 25
on their leaf nets, about 46 fF with the pins, add an estimated 0.02 mW.
In all the spares take about 0.14 mW at 1 GHz and 0.13 mW at 900 MHz, about
1.2% and 1.3% of the headroom to the two grades' power goals (run R24).

Reach and pitch
~~~~~~~~~~~~~~~

A fix wires a spare into a path, so the path gains a detour to the spare and
back. At 1 GHz at SS, 98% of the functional endpoints of release 2.0's
layout keep at least 124.7 ps of setup slack (run R13). A fix of release
1.1's kind adds two levels of x1 gates, about 25 ps each at SS with a
fanout of two, which leaves 75 ps. The detour may take 40 ps of that, and
35 ps stays for the difference between the estimate and the routed fix.

An ECO's short wires take M2 and M3, which have 46.2 and 36.3 ohm/um and
0.185 and 0.154 fF/um in the flow's settings, 41.3 ohm/um and 0.169 fF/um
on average. An x1 gate at SS drives with about 5.1 kohm (the rising
delay's slope over load in the Liberty tables of ``NAND2x1`` and
``INVx1``). A detour of d um each way, driven by the path's gate out and
by the spare back, then adds

  2 x 5.1 kohm x 0.169 fF/um x d + 0.0413 kohm/um x 0.169 fF/um x d\ :sup:`2`
  = 1.72 d + 0.0070 d\ :sup:`2` ps,

which is 39.3 ps at d = 21 um. Every logic cell must therefore lie within
21 um (Manhattan, between cell centres) of a spare of each kind.

Release 3.1's layout has less slack in that tail. 98% of its functional
endpoints keep 92.7 ps at 1 GHz (run R22), so a two-level fix at 21 um on
such an endpoint leaves 3.4 ps for the estimate rather than 35. The gates'
reach stays at 21 um in release 3.2, whose clusters keep their sites. A fix
on one of the worst 2% of endpoints is judged on its own path's slack, as
release 2.2's was, and at 900 MHz every path has 111 ps more.

Clusters are placed on the rows outside the macros' halos and the notch,
not only where the logic lies at the time, because the clock tree, repair
and hold repair add cells later. The flow bins the rows by 2 um and covers
every bin within 16 um of a cluster's site, which leaves 2 um for the bin
and 3 um for the spread of the cluster's cells about its site. The cells
stand four to a row in four rows. Six to a row, as in release 2.1, spread
3.4 um once legalized on the placement of release 2.2's RTL, and three
logic cells then lay 21.2 to 21.4 um from a kind. The flow
places clusters where the rows need them, the bins that fewest sites can
reach first, and then drops every cluster whose bins all have another. The
narrow channels beside the banks, the tag macros' channel, the band
between the bank groups and the strips along the notch and the AXI band
each get a line of clusters, and the lower band a looser field. Release
2.1's placement takes 91 clusters, 1,456 cells and 148.6 um\ :sup:`2`,
1.71% of the 8,703 um\ :sup:`2` of its logic cells (run R14), within the
2% that the spares may take.

Keep-outs
~~~~~~~~~

* A cluster's site keeps 6 um from every macro, 2 um outside its halo, so
  that the rows at the macros' pins stay free for their logic and hold
  buffers. No spare cell lies inside a halo.
* A site keeps 3.5 um from the core's edges, the notch edges included, where
  the ports' buffers stand at the pins. No spare cell lies within 2 um of
  them.
* No site lies in the lower half of the AXI port registers' band. A
  cluster sited in the band's upper half joins the band's placement group,
  since the legalizer keeps other cells out of the band. Outside the group,
  such clusters were pushed up to 5 um out of the band, and a logic cell in
  the band's bottom row then lay 22.0 um from a kind (release 3.0's first
  placement).

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` places the clusters after the first global placement,
before the scan chains are stitched and before the timing-driven placement.
It legalizes them with the logic and fixes them there, so the timing-driven
placement works round them, and marks every spare cell but the flip-flops,
and every tie net, don't-touch, so no repair, tree step, hold repair or ECO
step sizes, moves, buffers or removes them. A flip-flop held don't-touch
stops the tree builder, so the spare flip-flops are only held in place, and
the flow's list of cells that repair may not choose keeps them ``SDFHx1``.
The spare gates are combinational and tied, so they draw no switching power
and add no timing path. The spare flip-flops hang on the ``clk`` tree's
leaf nets and are links of the scan chains, and their ``D`` is tied, so
they add shift paths and no functional path. ``flow/spare_cluster.csv``
lists the cluster and the register group, and the flow and the floorplan
check both read it.

``tests/check_floorplan.py`` holds the placed design to this plan on every
landing: every cluster has each gate in its count and the register groups
have each of their cells, all held in place; every spare input is on its
cluster's tie cell and every output free, except the flip-flops', whose
clock is on ``clk`` through buffers only, scan enable on ``scan_en``, and
``SI`` and ``QN`` links of a chain; no spare cell lies in a halo or near the
core's edges; the farthest logic cell from each gate kind is within 21 um and from
each register kind within 33 um; and the spare cells take at most 2% of the
logic cells' area. ``make check-spares-bad`` removes the cluster in the
channel between banks 4 and 5 and sees the reach rule fail.
``make check-spares-register-bad`` removes a register group and sees the
register reach fail, and ``make check-spares-clock-bad`` moves a spare
flip-flop's clock onto its tie net and sees the connection rule fail. On a
layout with a metal-only fix the check takes the change list's spares as
used, holds each to driving the logic and the rest to their ties, and
``make check-spares-used-bad`` sees that rule fail on release 2.1's idle
spares.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on the spares is made on the base release's own layout. Release 2.2,
the first, is made on release 2.1: ``make base`` rebuilds release 2.1 from
its commit and holds its final DEF to the checksum of run R14's, the change
list rewires spares and existing nets of that layout, and no cell, fill or
tap is added, removed, resized or moved.

The change is routed on M2 to M4. Its nets are short, except the one from
each pipe's T stage to the store buffer (up to 140 um), which has over
200 ps of slack on M2 to M4. A net that the change rewires is routed
anew, so it must lie on M1 to M4 already, and the change list picks its
nets so. The router of the flow moves neighbouring wires to make way, so
the changed nets are routed with every other net held as fixed shapes
(``eco/hold_route.py``), and only their wiring enters the layout. The
change then redraws M1 to M4 and the vias V1 to V3, and V4, M5, V5, M6,
V6 and M7 keep release 2.1's masks, which sign-off's ``[frozen]`` table
holds.

Release 2.2's change list was derived from the RTL difference by
``eco/spare_changes.py`` (see ``eco/README.rst``). Each gate of that fix
took the nearest free spare that could serve: a NAND2, or an OAI21 or a
NAND3 with its spare inputs tied or joined; an inverter, or a NOR2, NOR3
or AOI21 with its other inputs tied low. Release 3.2's clusters have no
OAI21 or AOI21. A NAND2 function is served by a NAND2 or a NAND3 with two
inputs joined, a NOR2 function by a NOR2 or a NOR3 with one input left
tied low, and an inverter by an INV, NOR2 or NOR3 with the other inputs
tied low. A change list assigns the spares by a matching over the whole
fix (see `Cluster`_).

From release 3.2 a fix can add a register. It takes the nearest register
group, cuts the flip-flop's ``D`` from the tie net onto the ``AO22``'s
output, and wires the ``AO22`` as the load-enable multiplexer: the new value
and the enable on one AND pair, and ``Q`` (``QN`` through one of the
group's inverters) and the enable inverted by the other on the second.
``QN`` or the group's ``Q`` then drives the new loads. The flip-flop's
clock, scan enable and chain links stay as placed.

Release 2.2's fix takes 38 spares of six clusters: for each pipe and byte a
NAND2 and an inverter, which gate one input of the gate that forms
``~|writers`` in the store buffer, and for each pipe a BUFx4 that carries
``no_error`` to the store buffer. Pipe 0's ``no_error`` is formed again
beside its T stage from the ``t_q`` registers, since the pipe's own OR3
output is wired up to M6. The gates lie up to 32.1 um from their loads,
beyond the plan's 21 um, where the nearest clusters had run out of a kind,
and the worst setup path lost 19.7 ps to the fix (run R16). 66 nets are
routed anew, the 64 that the change list names and two held nets that the
router's check named, all on M1 to M4.

Throughput estimate
-------------------

The sustained workload offers a request on both ports every cycle, 70% loads,
on random aligned addresses in 16 KB of cached lines. No line misses, so no
fills, beats or bubbles take slots. The losses per cycle, with X the accepted
requests per cycle, are:

* load-to-load bank conflicts: both ports carry loads in 0.7 x 0.7 = 49% of
  cycles, and one bank in eight is shared, so 0.49 / 8 = 0.061 slots a cycle
  (same-word pairs, which share the read, are 1 in 256 of these),
* drain writes, which win over the pipes: 0.3 X stores drain a cycle, each
  taking one bank of eight, and 0.7 X loads meet them, so 0.7 X x 0.3 X / 8
  slots a cycle,
* urgent drain reads: a bank has a load at T in about 0.7 X / 8 = 16% of
  cycles, so a drain read is held back two cycles in a row in about
  0.16\ :sup:`2` = 2.6% of cases and then takes its bank from a load. The
  0.3 X x 3/4 stores a cycle of fewer than eight bytes give
  0.225 X x 0.026 = 0.006 X slots a cycle.

Each loss is one replay, which takes a later slot of one port. Other drain
reads take idle bank cycles and cost nothing. With one slot lost per
conflict, X = 2 - 0.061 - 0.026 X\ :sup:`2` - 0.006 X gives X = 1.84, above
the 1.70 target. If a conflict cost two slots, X would be about 1.71, so the
ready rule that looks at the state after the current cycle is needed for the
margin. The store buffer must also start one drain a cycle, since stores
arrive at 0.3 x 1.84 = 0.55 a cycle.

The testbench's workload run (``+test=workload``) measured 1,809 accesses
per 1,000 cycles, 1.7% below the estimate and 6.4% above the target.
