Argentino-LSU design review
===========================

Before design work, the unit's first plan was checked against the
requirements alone. Concrete cases were worked through it cycle by cycle, and
its area, pin and timing budgets were recomputed. Fourteen faults were found,
each with a failing case. The first table gives them with their fixes as the
design now builds them, in the `design specification <plan.rst>`_ and the
`interface specification <interface.rst>`_. No requirement was eased.

The column of tests names the run in which each failing case is exercised. It
records where a finding is tested, not that the test passes. The results of
the runs are in ``runs/``. Bench runs are the top-level testbench with the
plusargs shown, and ``make model`` runs the protocol models.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 28 8 37 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Test or run
   * - R1
     - A load in I while an earlier load to its line allocates at T matches
       the old table, allocates a second entry, and leaves the line valid in
       two ways.
     - high
     - The line match, the dirty-victim match and the reserved tag words,
       found at I, are corrected at T for the previous cycle's allocation.
       The valid and dirty bits are corrected for the last two cycles' victim
       clears and the last cycle's dirty mark. One allocation a cycle (C2)
       removes the same-cycle case.
     - ``+test=miss`` (loads of one line on consecutive cycles, one port and
       both, one AR), ``make model``
   * - R2
     - Both ports miss on different lines of one set in one cycle and take
       the same invalid way, both ways of one tag word, the last entry or a
       thread's last quota slot, so one fill overwrites the other.
     - high
     - One allocation a cycle, the older request first (C2). A tag word with
       a valid miss-table entry is not eligible, so no two fills share one.
     - ``+test=miss`` (two misses to one set in one cycle and one cycle
       apart, the last free entry, the last quota slot), ``make model``
   * - R3
     - A load of a dirty victim just after its valid bit is cleared finds no
       record of the line and reads it from the L2 before its write.
     - high
     - The entry records its dirty victim's tag from allocation. A miss to
       that line waits while the entry has not read it out, and then, through
       the write-back buffer's line match, until the write's B response.
     - ``+test=evict`` (a load of the victim one to three cycles after the
       allocating miss, from every miss-table entry with a dirty victim),
       ``+test=full`` (a load of the victim while its B is held)
   * - R4
     - A replay takes the slot ahead of the single retry register while
       another request loses its bank, and a request is lost. Two parked
       misses re-enter I in turn and the fill bubble never runs.
     - high
     - There are no per-pipe retry registers. Injection takes a bubble, then
       the one replay staged for the pipe, then a new request. A bank-conflict
       loser waits in its thread's load buffer. A load that must wait while
       that buffer is full goes to one shared eight-entry queue, and both
       readys stay low while the queue holds a load (C3). The queue's head is
       injected again when its thread has a free entry or on the 16-cycle
       tick (C8).
     - ``+test=full`` (full load buffers with bank conflicts and fills),
       ``make model``
   * - R5
     - Two loads of one thread to one word on both ports: the younger reads
       first, another thread's store lands, and the older returns the newer
       value.
     - high
     - Loads of one word share the read, and the older load of a thread wins
       the bank. A load waits while an older load of its thread to its line
       is in the load buffer, and every new load of a thread waits while that
       thread has a load in the shared queue. In the buffer a load replays
       only after the older loads of its line have read the cache.
     - ``+test=conflict`` (same-thread same-word loads on both ports against
       a polling store, same-line loads of one thread around a fill)
   * - R6
     - A drain's late write lets a load of its thread read the old word after
       its record bit clears, and two drains can write out of order.
     - high
     - The drain reads in a bank cycle that no load at T, write or victim
       read-out uses, and writes two cycles later in a fixed slot that wins
       over the pipes. Drain starts are held off in a bubble's pending cycle
       and when a fill beat will take the write slot's bank. Record bits clear
       at the write edge, the entry is reused only after it, and forwarded
       bytes are picked at T (C7).
     - ``+test=forward`` (loads of a word while its store drains, with the
       bank busy)
   * - R7
     - A head store that misses and can't allocate sits behind younger stores
       that hit every way of its set, so the buffer fills and both readys stay
       low.
     - high
     - A store miss allocates or joins like a load, else waits and is checked
       again when an entry frees, when a B arrives and on the 16-cycle tick.
       A way held by buffered stores is a victim only for the oldest store not
       yet draining, and the younger stores that held it look up again. A way
       held by a store whose drain has started is never a victim.
     - ``+test=full`` (five stores from two threads to one set with the
       table full), ``make model``
   * - R8
     - A load that waits for an entry while the table is empty, or for a B
       response, is never woken.
     - high
     - A waiting access records its reason, which is checked again when an
       entry frees, when a B arrives and on the 16-cycle tick. While a load
       waits for a free entry, new misses do not allocate, and waiting loads
       replay round-robin by thread. This stands in for holding a freed entry
       for the oldest waiter.
     - ``+test=full`` (each wait reason), ``make model``
   * - R9
     - A load that joins a filling line in the bubble's I cycle is left off a
       wake list that closed earlier, and a store given the way before the
       data write merges into the victim's word.
     - medium
     - The beats write the line's data before the bubble (C1). The tag word,
       the valid bit and the wake list close in the bubble's I cycle, and
       waiting stores get the way in its T cycle.
     - ``+test=miss`` (loads of a filling line around the fill),
       ``make model``
   * - R10
     - ``rst_n`` falls just before an edge with valid and ready high, so the
       request transfers and is lost. AXI valids stay high into the L2's
       reset, and quotas that reset to 0 block every miss.
     - high
     - The readys, return valids and AXI valids and readys are gated by the
       reset synchronizer's output, which asserts with ``rst_n``. The ready
       flip-flops reset high (C6). Quotas reset to ``MISS_ENTRIES`` (12).
     - ``+test=reset_core`` (``rst_n`` asserted between edges with traffic
       and with both return valids high, an access in the first cycle after
       the reset)
   * - R11
     - An entry writes back twice with its own index as ID before the first
       B, which then releases both, and a miss reads the L2 before the second
       write.
     - medium
     - The write ID is the write-back buffer's index, and a buffer is
       released only by its B response.
     - ``+test=evict`` (B delayed past a second write-back, write IDs with a
       reused entry)
   * - R12
     - A read error installs undefined data as a valid line, a store dirties
       it, and its eviction overwrites the L2's good copy.
     - high
     - The failed fill installs nothing (C4). Its loads return undefined
       data, the error is held in ``STATUS`` and the error address, waiting
       stores look up again, and the next access reads the line again.
     - ``+test=axi_error`` (the line is not written back and is read again)
   * - R13
     - A ready rule that reserves room for every store in flight is estimated
       at 1.49 to 1.61 accesses a cycle, under the 1.7 target.
     - medium
     - Ready counts the entries free after the cycle's acceptances and drain
       and needs two, full 8-byte stores skip the drain read, and the drain
       starts one store a cycle.
     - ``+test=workload`` (``accesses_per_kcycle``), ``+test=forward``
       (nearly full store buffer)
   * - R14
     - Flip-flops alone take 5,800 of an 8,000 um\ :sup:`2` cell estimate,
       the AXI output path has about 410 of 471 ps with the clock insertion
       counted, and the tag macro's Liberty was taken to be missing.
     - low
     - Trial synthesis replaced the estimates. At 12 entries the design has
       48,720 synthesized cells (7,779 um\ :sup:`2` with scan flip-flops) on
       a 275.2 x 196.6 um die. The AXI registers must stand at the pins. T2
       missed by 54.5 ps where the write-data registers were placed away from
       them, and no placement constraint holds them there yet. The kit's
       Liberty is used for both macros.
     - trial synthesis record T1 to T3 (``runs/``), the first placed timing
       report

The runs ``+test=latency``, ``+test=reset_apb`` and ``+test=random +seed=1``
check the interface as a whole and belong to no single finding of the first
review.

Changes after the first review
------------------------------

Writing the RTL and the trial syntheses changed the design in the ways below.
C3 and C5 to C8 also correct faults of the plan that the first review had
missed, which were found while the RTL was written. Each row gives the case
that the plan got wrong or could not meet, and the fix now in both
specifications. The last column names the findings of the second review
(see `Second review findings`_) that concern each change.

.. list-table:: Changes after the first review
   :header-rows: 1
   :widths: 5 24 7 30 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Second review
   * - C1
     - Fill path. T1, with a 512-bit line buffer in each of 16 entries,
       synthesized 61,750 cells and placed 69,655, 40% over the plan's
       42,000 synthesized cells. The line buffers held 8,192 of the 18,129
       flip-flops.
     - high
     - No line buffers. AR goes out after a dirty victim has been read out.
       Each R beat is written two cycles after the pin register into its two
       banks of the reserved, invalid way, and wins them over pipe loads and
       drain reads. Drain starts that would write there are held off, and a
       victim read-out that meets a beat write is redone. The bubble writes
       only the tag word and valid bit and wakes the loads. ``m_axi_rready``
       stays high out of reset.
     - ``+test=miss`` (out-of-order fills with interleaved beats),
       ``+test=evict``, ``+test=random +seed=1``, trial synthesis record
       T1 to T3
     - No finding. Beat writes against drain writes and victim read-outs, and
       interleaved beats, were worked through.
   * - C2
     - One allocation a cycle. Under R2's fix, pipe 1's allocation follows
       pipe 0's within T, a chain of two choices of entry, quota and way with
       one exclusion case for each.
     - medium
     - One allocation a cycle, the older request first. The other waits,
       replays, then joins the new entry or allocates. This covers R2 and the
       same-cycle part of R1 without exclusions.
     - ``+test=miss`` (two misses to one set, for the last free entry and for
       a thread's last quota slot in one cycle), ``make model``
     - S1 (case b), S6. One allocation a cycle itself was worked through
       without a finding.
   * - C3
     - Shared wait queue. With a retry queue in each pipe, a younger load of
       a thread in one pipe's queue or T stage reads a line before an older
       load of that thread and line parked in the other pipe's queue, so the
       two return values out of program order.
     - high
     - Bank-conflict losers wait in their thread's load buffer and replay.
       One shared queue of eight, in age order, takes a load that must wait
       while its thread's buffer is full, and every later new load of that
       thread. Both readys are low while it holds a load, so at most six
       loads reach it and it never overflows.
     - ``+test=conflict``, ``+test=full`` (full load buffers with bank
       conflicts and fills), ``make model``
     - S1 (cases a, c and d), S4, S6. The queue bound of six was worked
       through without a finding.
   * - C4
     - Read error. Under R12's fix the failed line is valid from its fill
       until its entry frees. A store that hits it in that time drains into
       undefined data and is lost when the line is invalidated.
     - medium
     - The failed fill takes its bubble and wakes its loads, which return
       undefined data, but writes neither the tag nor the valid bit. Stores
       waiting for the entry look up again, and the next access reads the
       line again.
     - ``+test=axi_error`` (read error under three merged loads, a store to
       the failed line, a clean re-read)
     - S2
   * - C5
     - Store re-lookup. A port 0 load fails at T in the cycle in which a
       younger port 1 store of its thread to the same line looks up. The
       store's check finds the load in no buffer yet, the store drains, and
       the load then returns the younger store's value.
     - high
     - A store looks up again whenever the other pipe holds an older load of
       its thread and line at T in the same cycle.
     - ``+test=forward`` (load on port 0 with a same-thread store on
       port 1), ``+test=random +seed=1``
     - No finding as written. S1 case c has the store one cycle behind.
   * - C6
     - Ready reset. With the ready flip-flop reset to 0, both readys are low
       in the first cycle after a clk reset, and a request offered in that
       cycle is not accepted.
     - medium
     - The ready flip-flop resets high and stays gated by the synchronized
       reset.
     - ``+test=reset_core`` (an access in the first cycle after the reset)
     - No finding
   * - C7
     - Forwarding at R. A load reads its word, the store that it should
       forward drains just after the read, and the store's entry is reused by
       a new store before the load reaches R, so the load takes the new
       store's bytes.
     - high
     - Forwarded bytes are picked at T and carried down the pipe.
     - ``+test=forward`` (loads of a word while its store drains, with the
       bank busy)
     - No finding
   * - C8
     - Parked load. Thread t's four load-buffer entries hold loads that can't
       allocate, because younger stores hold every way of their set. An older
       load of t is parked until t frees an entry, and the head store, to the
       parked load's line, waits for it. Nothing moves.
     - high
     - The queue's head is also injected again on a tick every 16 cycles,
       and a re-injected load that hits needs no entry. Waiting loads and
       stores are rechecked on the same tick.
     - ``+test=random +seed=1``. No directed run reaches this case.
     - S5. No deadlock was found in the variants worked through.

Second review findings
----------------------

The changes C1 to C8 were checked against the requirements, the design
specification and the interface specification, in the same way as the first
plan. There are six findings. Their fixes are checked in the protocol
models, as the `protocol model check <model_check.rst>`_ describes. The
review read only the plan, and the RTL already held the fixes of S1 and S2.
The directed cases of the bench run ``+test=hazard`` show this, since they
pass on the RTL as it was at the review.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - S1
     - The load-buffer line match and the flag of a thread with a load in the
       wait queue are found at I and not corrected at T, so one thread's
       loads of one word return values out of program order. Case a: the
       older load loses its bank to a drain write one cycle ahead of the
       younger one. Case b: both loads of the pair fail in one cycle. Case c:
       the thread's store one cycle behind drains before the older load
       reads. Case d: a replay and a new load of one line record each other,
       and both readys stay low for good.
     - high
     - The fix corrects the match, the flag and a store's list of older
       loads at T. It adds the thread's loads of the line that failed at T in
       the previous cycle or enter the buffer or queue in this cycle, and the
       older load of the other pipe when both fail. It drops the loads that
       read the cache in the previous or this cycle. The protocol models have
       the fix (``FIX_PREVIOUS``, ``FIX_SAME_CYCLE``, ``FIX_CLEARS`` and
       ``FIX_STORE_LIST``). The RTL already had it. Its load buffer adds the
       loads placed or queued at the previous edge, drops through the
       entries' valid bits the loads that have read, and clears a record bit
       in the cycle in which it is written. Two loads of one word in one
       cycle share one read, so they read or fail together. Two further
       corrections, for loads of different words of one line on both ports
       in one cycle, were tried and left out, because the interface orders
       loads of one address only and neither changes a value at the ports.
     - ``+test=hazard`` (``order_fail_ahead``, ``order_same_cycle``,
       ``order_store_behind``, ``order_record_clear``,
       ``order_drain_ahead``), ``make model``
   * - S2
     - A failed fill's entry stays in the miss-table line match after its
       bubble. An access to the line joins it and is never woken, or a store
       keeps its binding and drains into the line that reuses the entry.
     - high
     - The fix takes the entry out of the line match at the end of its
       bubble's I cycle and keeps it only for its tag-word reservation and its
       bindings, so the next miss allocates a new entry. The protocol models
       have the fix (``FIX_LINE_MATCH``), and the RTL already had it. The
       store half of the case now follows S8, so the store is discarded.
     - ``+test=hazard`` (``error_rejoin_load``, ``error_rejoin_store``),
       ``make model``
   * - S3
     - A drain read never won over a load at T, so threads polling a flag
       word in every cycle held back the store that sets it, and every store
       behind it.
     - medium
     - Fixed in the RTL. Once loads have held back the start of the store
       that may start for two cycles, its read takes the bank in the third
       and the load there replays. The interface states the bound.
     - ``+test=forward`` (message passing with a polled flag)
   * - S4
     - A thread's fifth waiting load enters the wait queue, and both readys
       stay low until that thread frees a load-buffer entry, which for a
       missed line takes an L2 round trip. No thread's hits are accepted
       meanwhile.
     - medium
     - No RTL change. A scheduler that keeps each thread at four loads
       outstanding, the rule that the interface specification now states,
       never fills a load buffer. Two threads streamed misses and six hit,
       on an L2 that answers in 20 to 30 cycles. Under the rule both readys
       were low only for fill bubbles (421 cycles of a 3,000-cycle window,
       with 421 fills), and the hitting threads got 1,143 accesses per 1,000
       cycles. The finding stays open for a scheduler without the rule. On
       the same mix both readys were then low in 1,785 cycles of the window,
       with 395 fills, and the hitting threads got 514.
     - ``+test=hazard`` (``miss_mix``)
   * - S5
     - The C8 deadlock (a load parked in the wait queue, the head store
       waiting for it, and the thread's four load-buffer entries unable to
       allocate) has no directed run.
     - low
     - Fixed by a directed case in which the tick is the only way out. The
       parked load returned 149 cycles after its line's read was released.
     - ``+test=hazard`` (``parked_load_tick``), ``+test=random +seed=1``
   * - S6
     - The protocol models checked the plan before the changes (per-pipe
       retry queues, a fill written in its bubble, a failed line kept
       valid), although the table above gave ``make model`` for C2 and C3.
       The model rules whose loss caused S1 and S2 were not carried over.
     - medium
     - Fixed. The models follow the design as built, with the shared wait
       queue and the tick, one allocation a cycle, fill beats written as they
       arrive and a failed fill that installs nothing. Each S1 and S2 fix has
       a constant that turns it off.
     - ``make model``

Further cases of the second review
----------------------------------

A later pass over the same plan gave five more cases, worked from the plan
and the requirements without running anything. Each became a directed case
of ``+test=hazard`` and was run on the RTL as it stood. Three of the cases
hold for the design as built and two do not. S8 and S11 failed and are fixed
in the RTL. S7, S9 and S10 passed, and the design was left as it was.

.. list-table:: Further findings of the second review
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - S7
     - A thread stores to an absent line X (S1), then to the four cached
       lines of a set s, which queue behind S1. It loads four other lines of
       s, which wait for a way and fill its load buffer, and then loads X,
       which is parked. The plan case has S1 wait for that load, the load
       for an entry, the entries for ways, the ways for the stores and the
       stores for S1.
     - high
     - No fault as built. A store waits only for older loads of its thread
       and line, listed at its lookup, so the younger parked load does not
       hold S1. S1 drains once X is filled, then the stores to s, and the
       loads of s get ways. Every load returned within 90 cycles of the
       release of X's read, against the case's bound of 200.
     - ``+test=hazard`` (``parked_load``)
   * - S8
     - A store to a line whose every read fails (an unmapped address) is
       sent back to look up again after each failed fill, misses again and
       never drains. The store buffer drains in order, so once fewer than two
       entries are free both readys stay low and every thread hangs.
     - high
     - Fixed. Stores that wait for a failed fill are discarded in the
       bubble's T cycle, leave the buffer in their turn without writing, and
       are left out of the word match, so no load forwards their bytes. The
       error status and address report the line. Both protocol models find
       the hang without the fix (``FIX_ERROR_DISCARD``).
     - ``+test=hazard`` (``error_store_unmapped``, ``error_rejoin_store``),
       ``make model`` (``lsu_messages_unmapped``, ``lsu_pipeline_unmapped``)
   * - S9
     - Load A of a word loses its bank to a drain write and waits. Load B of
       the same thread and word, one cycle behind, wins the bank and reads
       the old value, and A reads the new one after the write, so the older
       load returns the newer value.
     - high
     - No fault as built. A waits in its thread's load buffer, not in a
       per-pipe queue, and B's match is corrected at T for the entry that A
       took at the previous edge (S1), so B waits behind A.
     - ``+test=hazard`` (``order_drain_ahead``, ``order_fail_ahead``)
   * - S10
     - A failed fill writes the tag and valid bit, and a store that hits the
       line before the entry frees keeps that way. After the line is
       invalidated, a miss to another line Z takes the way, and the store
       drains into Z.
     - high
     - No fault as built. A failed fill writes neither the tag nor the valid
       bit (C4), so no store can hit the line. A store to the line misses,
       joins the entry up to its bubble's I cycle and is discarded (S8), or
       allocates a new entry after it.
     - ``+test=hazard`` (``error_store_live``)
   * - S11
     - During an APB access, ``rst_n`` is pulsed low for 3 ns. The clk
       domain's reset ends between two ``pclk`` edges, so the pclk side's
       two-stage copy of it never rises, while the clk side loses the
       request and then ignores it as stale. PREADY stays low until
       ``presetn``.
     - medium
     - Fixed. A third reset synchronizer on ``pclk``, asserted by ``rst_n``,
       joins the copy of the clk reset in the pclk side's core-reset flag, so
       the waiting access ends with PSLVERR at the second or third ``pclk``
       edge after the fall. The flag is sampled in one flip-flop before the
       APB state machine reads it, so that a fall near an edge can't reach
       its registers on different sides of that edge. The clk side keeps its
       acknowledge data through the reset and no longer answers a request
       left high across it, so an acknowledge still seen on ``pclk`` carries
       the data that went with it.
     - ``+test=hazard`` (``apb_core_pulse``, 3 ns pulses at 12 positions)

Findings after release 1.0
--------------------------

Release 1.0 was read again after its sign-off. One fault was found by
reasoning over the RTL of the miss table. Its fix is release 1.1, a
functional ECO on the routed release 1.0 layout, and its run is recorded in
``runs/``.

.. list-table:: Findings after release 1.0
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - E1
     - The unit takes every R beat by its ID alone. Twelve reads are lost to
       a clk reset while the L2 keeps them, and their beats then arrive for
       idle entries. A beat with ID 12 to 15, for an idle entry, for an entry
       that has not issued its AR, or beyond the fourth is written into the
       cache over a line that loads then read. A fifth beat before the fill
       is scheduled hangs the entry and its loads. On release 1.0 the case
       stops with wrong load data at edge 1108.
     - high
     - Fixed in release 1.1. A beat is counted and written only when its
       entry is valid, has issued its AR and has fewer than four beats, and
       any other beat is dropped (see the interface specification, Stray
       read beats). The change is 28 cells on the routed layout.
     - ``+test=stray``, and ``+test=axi_error +stray`` in release 1.1's
       bench

Changes for release 2.0
-----------------------

Release 2.0 builds the block for the 1 GHz grade. Its RTL changes restructure
logic inside one cycle. None of them moves a pipeline stage, adds a
register or changes when a port's handshake takes effect, so none was
reviewed before its RTL. Each is proven by the equivalence check of the
netlist synthesized from release 1.1's RTL against the new RTL, with the
registers free, and the bench, coverage and mutant checks ran on it.

.. list-table:: RTL changes of release 2.0
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Path that asked for it
     - Change
     - Proof and run
   * - G1
     - The store buffer's drain start, from the ``start`` pointer through
       its entry muxes into ``started``, the banks' enables and addresses
       and the load buffer's wait queue: -90.4 ps and 393 endpoints below
       zero after placement at 1 GHz.
     - Each entry forms its drain terms side by side, and a one-hot
       ``start`` picks them after the compares.
     - Equivalence check, run R12
   * - G2
     - The store buffer's forwarded bytes, from ``head`` and ``match_q``
       through a rotate, a priority pick and an add into the pipes' D
       registers: -56.6 ps on global routes once G1 was in.
     - Each byte picks its youngest older writer one-hot against an age
       matrix of the head.
     - Equivalence check, run R12

Surviving mutant
----------------

One mutant of the sign-off's draw survives every bench run: the half select
of bank 1 (``half`` in ``rtl/lsu_bank.sv``) inverted. No port sequence can
tell it from the design. The select alone chooses between the bank's two
macros. It drives both chip enables, both write enables and the flip-flop
that steers the bank read register, and the macro address does not depend on
it. Inverted, it sends every read and every write of a way to the same
address in the other macro, which amounts to the top bit of the bank's
512-word address inverted at every access. The mutant therefore behaves as
the design does with the two macros' contents exchanged and that flip-flop
inverted. Neither is reset and the macros power up with unknown contents, so
for every starting state of the design the mutant has one (contents
exchanged, flip-flop inverted) from which every input sequence gives the
same outputs in every cycle, and the reverse. This covers reads of words
that were never written since power-up, the read and write of a partial
store, which pass
through the same select, and every access after a reset, which clears
neither. Both macros use one simulation model. The scan chains are not in
the RTL, whose scan outputs are tied low. On a netlist the inverted
flip-flop would appear in a shifted-out chain, but the chains carry no
meaning at the ports in operation. No test is added for it.

The draw on release 2.0's RTL (run R12) had a second survivor, 102: the
write strobe ``written`` of load-buffer slot 0 stuck at 1 in the logic of
that slot's ``no_entry`` flag. The flag then follows the outcome of the
pipe that the slot's fields select in every cycle, not only when a load is
written into the slot, so a load in slot 0 that waits for a free miss entry
can lose its place in ``no_entry_waiters``, which holds new misses back
from a freed entry, and a new miss can take the entry first. The case
``no_entry_handover`` of ``+test=hazard`` (release 2.1's bench) makes a
load of thread 0 or 3 wait for an entry in each place of its load buffer,
frees one entry at every phase of the 16-cycle retry tick, and offers a new
miss 0 to 11 cycles after the fill's bubble. At the AR port it checks the
interface specification's rule (When requests meet, Full miss table): the
freed entry goes to an access that was already waiting. The mutant fails it
in slot 0, and the sign-off's mutant run on release 2.1 counts 102 as
caught by ``+test=hazard``.

The draw on release 2.2's RTL had a new survivor, 25: in the logic of
pipe 1's forwarded data, the no-writer term of one store-buffer entry's
pick (``~|writers & ~t_error[p]``) stuck at 1. The head entry's bytes are
then ORed into the youngest writer's, but only while the head sits in that
entry and a load of port 1 forwards from another store, which no bench run
did. The phase ``forward_behind_miss`` of ``+test=forward`` holds an L2
fill, so that another thread's missing store stays at the head, moves the
head through all eight entries, and checks every value that port 0 and
port 1 forward behind it. On the mutant it returns ``b690f2dc3e18ff54``
where the store wrote ``b690f2dc3e187a54``, and the mutant run of run R16
counts 25 as caught.

A third mutant, not in the sign-off's draws, makes the miss table take an
R beat with ID 12 to 15 as one of its 12 entries' (``r_id_known`` held at 1
in ``rtl/lsu_miss_table.sv``). The design reads 0 for such an ID from the
awaiting bits, beat counts, sets and ways. In the two-state simulator every
one of those indexed reads has its own bounds check that returns 0 past the
12 entries, so the mutant equals the design in every cycle from every state,
and no case can tell them apart there. The four-state simulator reads past
the entries as unknown, and ``+test=axi_error +stray`` fails on the mutant
there (``ret0_valid`` unknown at edge 2985). A case with stray beats of IDs
12 to 15 while all 12 entries await their lines was tried and passed on the
mutant in both simulators, so it was not added. The sign-off's mutant
netlist maps the same reads to constant 0 as well.

Changes for release 2.1
-----------------------

Release 2.1 is release 2.0 with spare cells in its base layers, for fixes
in metal only (the specification, Spare cells). The RTL is unchanged. The
spares are tied and unconnected, so they add no path and change no
function, and the sign-off's equivalence and RTL checks compare the layout
with the unchanged RTL. The release's review findings and what was done:

.. list-table:: Findings for release 2.1
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - F1
     - The README's layout picture of release 2.0 was 1.87 MB at
       1400 x 1000 px, and its M6 and M7 wiring hid the floorplan.
     - low
     - ``flow/final_image.tcl`` draws the macros, the placed cells and the
       spare clusters at about 800 px, with the wiring hidden.
     - run R14, ``doc/layout.png``
   * - F2
     - Mutant 102 survived every bench run: the bench did not check which
       waiting access takes a freed miss entry.
     - medium
     - Case ``no_entry_handover`` in ``+test=hazard``.
     - mutant run of run R14
   * - F3
     - A mutant that takes IDs 12 to 15 as known escapes the two-state
       simulator.
     - low
     - Stays listed: equal to the design under two-state semantics, caught
       by the four-state simulator (see `Surviving mutant`_).
     - ``+test=axi_error +stray`` in the four-state simulator
   * - F4
     - A spare flip-flop off the clock tree has a tied clock pin, and
       sign-off's constraint check fails a register that no clock reaches.
     - medium
     - No spare flip-flop. A fix that adds a register needs the base
       layers (the specification, Spare cells).
     - early sign-off of a trial placement, run R14

Changes for release 2.2
-----------------------

Release 2.2 fixes one fault found after release 2.1's base layers were
made. The fix is a metal-only change on release 2.1's layout, with its
spare cells (run R16).

.. list-table:: Findings for release 2.2
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - G3
     - Thread 1 writes four lines of set 40, which fill all four ways.
       Thread 2 then loads line X of set 40, and the L2 answers X with
       SLVERR. The load replays as a hit on way 0 of the set and returns
       thread 1's bytes (``a3a2a1a0a3a2a1a0``), so an L2 error shows one
       thread's data to another.
     - high
     - A load after a failed fill takes every byte from the forwarding
       path: its own thread's older buffered stores where they write, zero
       elsewhere (interface specification, AXI error responses). The
       store buffer forces ``forward_valid`` and drops the head's byte for
       such a load. Made in metal with 38 spare cells.
     - Phase ``error_beside_other_thread`` of ``+test=axi_error``, which
       fails on release 2.1's RTL; every error load of ``+test=axi_error``
       is checked for its value; run R16
   * - G1
     - The README said that the lock holds release 1.1's bench and that
       ``signoff lock`` fails on four files at the commits of releases 1.0
       and 1.1. It holds the two limits files, and fails there on
       ``signoff/lsu_1ghz.limits.toml`` alone.
     - low
     - README corrected from ``signoff lock`` run at both commits.
     - ``signoff lock`` at c73cbf9 and b69c2ae
   * - G2
     - Run R15's trial configuration of a metal-only change was not
       committed, and its DRC, LVS and grid checks were not run.
     - medium
     - The configurations of release 2.2 carry the ``[frozen]`` table,
       and their whole sign-off runs.
     - run R16

Review of release 3.0's clock gates
-----------------------------------

Release 3.0 gates the clocks of the 16 data macros on their chip enables
and of the bank read and fill beat registers on their loads (the design
specification, Power and Scan and clock gating). Before the RTL was
written, the change was reviewed against the two specifications and the
change's own description alone. The review worked a fill over all eight
banks, a bank conflict and its replay, a store drain beside loads into its
bank, scan shift and capture, a reset of ``clk`` alone in mid-traffic, the
gates' enable timing at 1 GHz, hold at the macros' inputs at FF and the
port registers' offset. It found no functional fault in the first five
cases. Its findings are below, with the run that measures each.

.. list-table:: Findings for release 3.0
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - P1
     - A data macro's gate is clocked one leaf buffer before the registers
       and needs about 56 ps of setup on its enable, so at 1 GHz the
       chip-enable path that had +71.8 ps at the macro could fall to
       between +45 and -17 ps at the gate, depending on the leaf buffer.
       A missed enable drops the macro's clock edge, so a read returns
       the word before it and a write is lost.
     - high
     - Measured instead of widened. The gate stands at the macro's clock
       pin and is hung on the input net of the leaf buffer nearest to it.
       The 16 gates' enable paths have +95.6 to +132.7 ps at 1 GHz SS on
       the routed layout (run R19).
     - sign-off's setup check at the 16 gates' enable pins, 1 GHz, run
       R19
   * - P2
     - An ``ICGx2`` driving the 25 fF macro clock pin is slower than the
       buffer it replaces, so the macro's capture edge moves later and
       hold at the macros' inputs at FF loses 5 to 20 ps of release 2.2's
       +18 ps.
     - medium
     - Shown: the data macros are clocked 48 to 74 ps after the
       registers' mean at SS (run R19). The flow's hold repair pads the
       macros' inputs with 251 cells (release 2.1: 96), and hold passes.
       The cell stays ``ICGx2``, the one clock gate that the bench's cell
       models cover, and the testbench is locked for this release. In
       release 3.1 the gates stay on the clock tree as sinks, which clocks
       the data macros 2.8 to 19.0 ps after the mean and takes 25 hold
       cells (run R20).
     - sign-off's hold check at FF, runs R19 and R21
   * - P3
     - The gate's output slew on the macro clock pin could reach the
       macro view's 227 ps limit at about 39 fF of load.
     - low
     - The gate is held in a box at the pin (``flow/macro_gates.tcl``).
       Left to the placer it drove 42 fF and 276 ps (run R18); held
       there, 120 to 123 ps on the routed layout (run R19).
     - sign-off's electrical check, run R19
   * - P4
     - A mutant that holds a new gate open behaves as release 2.2 at the
       ports, so it survives every bench run, and a change that loses the
       saving would go unseen until a power run.
     - medium
     - Not fixed: the testbench is locked for this release. Such a
       survivor changes power alone; the power goals of both
       configurations cover it.
     - sign-off's mutant and power checks
   * - P5
     - The specification still said that the bank read registers load
       every cycle, and named the pipes' R stage as a reader, where the X
       stage takes the register.
     - low
     - Corrected (commit 3f64070).
     - reading of the specification

Two findings of release 2.2's review stay open in release 3.0, whose
testbench is locked and which has no metal-only fix:

.. list-table:: Open from release 2.2
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - H1
     - No case builds a load after a failed fill that forwards from its
       own thread's buffered store, and the reference model allows either
       that store's value or zero, so that half of the rule in the
       interface specification (AXI error responses) is not tested.
     - medium
     - Open. It needs a bench case, and the testbench is locked for
       release 3.0.
     - none
   * - H2
     - Release 2.2's fix took gates up to 32.1 um from their loads, since
       the nearest clusters, with two ``NAND2`` and two inverters each,
       had run out.
     - low
     - Open, for the next base release's spare mix, with F4's lack of a
       spare flip-flop. Release 3.0 keeps the cluster of the
       specification.
     - run R16

Review of release 3.2's spare plan
----------------------------------

Release 3.2 adds spare registers to the clock tree, so the revised Spare
cells section of the design specification was reviewed before the release
build, by a reviewer who had no part in it, with the requirements, the
revised section and the first trial layouts of run R22 at hand. The review
came after those trial builds. Its cases were a fix that adds a
load-enabled register at the worst site, hold on the new sinks, scan, power
at both grades, the area budget and the mix.

.. list-table:: Review of the revised spare plan
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Test or run
   * - R32-1
     - The mix assumed that a fix draws on about five clusters. On the
       trial layout release 2.2's 16 writer gates lie within 21 um of three
       clusters, with 12 NAND2-capable cells, and release 1.1's site of
       two. 44% of the logic cells have two clusters or fewer within
       21 um.
     - high
     - The mix is sized for release 2.2's fix within three clusters, and
       the specification states that release 1.1's fix draws on the next
       ring. ``tests/spares/replay_fixes.py`` replays both fixes on the
       final layout.
     - replay on run R24: 38 of 38 gates within 21 um (release 3.1: 34),
       and 28 of 66 (release 3.1: 20)
   * - R32-2
     - The first revised cluster had four NAND2-capable cells, as release
       2.1's had, though NAND2 was the kind that release 2.2's fix ran
       out of. On release 2.1's layout a matching would have put all its
       gates within 21 um, so the change list's nearest-first order was
       part of the cause of finding H2.
     - medium
     - Five ``NAND2`` and a ``NAND3`` in each cluster. A change list
       assigns its spares by a matching over the whole fix.
     - replay on run R24
   * - R32-3
     - The first trial hung every spare flip-flop directly on its nearest
       leaf net, eight of them 27 to 75.5 um away, and the registers on
       the two leaves with the longest stubs arrived late at FF.
     - medium
     - A flip-flop farther than 20 um from every leaf buffer gets a buffer
       of its own beside that leaf buffer (``flow/cts.tcl``). 10 of the
       35 do in release 3.2, and the longest stub is 18.2 um.
     - run R22, build S3 on; run R24
   * - R32-4
     - One register group lies within 33 um of a fifth of the logic cells,
       so a fix that adds two or more bits of state at such a site can't
       keep them all within reach.
     - medium
     - The specification states that the plan serves one added register
       near any cell, and that a second one is judged on its own paths.
     - none
   * - R32-5
     - The register reach counted one x1 level, but a late enable passes
       the select inverter and the ``AO22``. The new wire also loads the
       captured net, and the gates' 35 ps margin is 3.4 ps on release
       3.1's tail at 1 GHz.
     - low
     - Derivation rewritten: at the 2% tail at 1 GHz the reach would be
       8.6 um, beyond any budget, so the reach is set by the budget and the
       117 ps that a fix at 33 um needs is stated (every endpoint at
       900 MHz, 90% at 1 GHz).
     - run R22 (release 3.1's endpoint slacks)
   * - R32-6
     - The share and the power of the spare registers were left out.
     - low
     - Filled in from run R24.
     - run R24
   * - R32-7
     - Arithmetic slips, and the text called the spares counted apart from
       the block's size figures while the cell-area goal counts them.
     - low
     - Corrected. The spares count in the cell area, not in the planned
       cell count.
     - none
   * - R32-8
     - "98 more clock buffers" was only part of the story: with the
       flip-flops off the tree, the same placement still had 57 more than
       release 3.1.
     - low
     - The specification gives both parts. Release 3.2's tree has 534
       buffers, against release 3.1's 564.
     - run R22, run R24
   * - R32-9
     - A fix's register can be clocked up to 16 ps after the earliest
       register within 33 um, and a metal-only fix can add no hold cell.
     - low
     - The specification states the check and the remedy (a spare
       ``BUFx4`` or an inverter pair in the path).
     - trial run R23 (hold into the new register +34 ps)
   * - R32-10
     - The metal-only section still offered ``OAI21`` and ``AOI21``
       substitutes, and cited run R22 before it was recorded.
     - low
     - Worded as release 2.2's, with release 3.2's substitutes. Run R22 is
       recorded.
     - ``runs/r22-spare-registers.rst``

Findings closed in release 3.2
------------------------------

The testbench is no longer locked, and release 3.2 is a base-layer release.

.. list-table:: Findings closed in release 3.2
   :header-rows: 1
   :widths: 5 45 30 20

   * - ID
     - Finding
     - Status
     - Test or run
   * - H1
     - No case built a load after a failed fill that forwards from its own
       thread's buffered store.
     - Case ``error_forward_store`` of ``+test=hazard`` checks the exact
       bytes that the interface specification gives, in 16 trials across
       the retry tick. The RTL agrees.
     - ``+test=hazard``
   * - P4
     - The bench could not see a clock gate held open.
     - ``tb/lsu_gate_check.sv`` checks in every cycle that each gated
       clock pulses exactly when its enable or test enable is set, for
       every clock gate, data macro and bank read register.
       ``make gate-check-bad`` ties one data macro's chip enable high and
       sees it fail. The check runs in the project's own bench runs, not
       in sign-off's, whose bench may not reference the design's inner
       signals, so sign-off's mutant run does not count it.
     - ``make bench-verilator``, ``make gate-check-bad``
   * - F2, survivor 102
     - Slot 25's ``written`` held at 1 in the ``no_entry`` update survived
       every bench run.
     - ``no_entry_handover`` also makes thread 6 wait, with its second
       place in slot 25. Sign-off's mutant run counts 102 as caught.
     - mutant run of run R24
   * - Survivor 103
     - Bank 1's half select inverted.
     - Stays a listed survivor: no port sequence tells it apart (see
       `Surviving mutant`_). The gate check sees it, since the inverted
       select clocks the other macro, but sign-off's mutant run can't use
       that check.
     - ``make bench-verilator`` on the mutant, run R22
   * - F3
     - A mutant that takes IDs 12 to 15 as known escapes the two-state
       simulator.
     - Stays listed: ``r_id_known`` only selects between a read of the
       12-entry array and zero, and two-state reads past the array return
       zero, so no two-state case can tell it apart.
     - ``+test=axi_error +stray`` in the four-state simulator
   * - F4
     - No spare flip-flop.
     - 35 register groups (the specification, Spare cells). A metal-only
       change that adds a load-enabled register was made on a copy of
       release 3.2's layout and not released.
     - run R23
   * - H2
     - Release 2.2's fix took gates up to 32.1 um from their loads.
     - The new mix serves release 2.2's fix within 21 um (R32-1, R32-2).
     - replay on run R24

Faults found after release 3.2
------------------------------

Three functional faults and one constraint fault of release 3.2 were
reported after its sign-off, each with the traffic that shows it. Release
3.3 mends all four in a new layout.

.. list-table:: Faults mended in release 3.3
   :header-rows: 1
   :widths: 5 45 30 20

   * - ID
     - Finding
     - Fix
     - Test or run
   * - L1
     - A load woken by its fill in a thread's fourth load-buffer entry was
       passed for ever by the thread's lower entries, which a set with both
       tag words reserved refused again on every resource event and tick.
       Its miss entry never freed, so the set's tag words were never
       released and the unit stopped on legal traffic.
     - The replay choice takes a thread's entries round-robin, from the
       entry after the thread's last pick (the design specification,
       Injection and replay).
     - Case ``woken_load_starved`` of ``+test=hazard``
   * - L2
     - An entry that was not waiting for a fill took a wake's error when
       the index of its last fill wait matched, so a load that waited for
       order or for a resource returned zeros after another line's failed
       fill. An entry written with a fill wait took the error of any wake
       in that cycle.
     - A wake counts only in an entry that waits for it, and an entry
       written with a fill wait takes only its own fill's wake (the design
       specification, Read errors). The second fault shows at no port,
       because the entry's own wake later overwrote the flag, so no case
       covers it alone.
     - Case ``error_stale_fill`` of ``+test=hazard``, waits for order and
       for a quota
   * - L3
     - A replay after a failed fill was forced to hit way 0 and shared that
       bank read with a load of the same word in the other pipe, which then
       returned way 0's word.
     - The replay reads no bank, since it takes every byte from
       forwarding.
     - Case ``error_shared_read`` of ``+test=hazard``
   * - L4
     - The macros' setup and hold checks took no derate, since the
       constraints derated their delays alone.
     - The constraints add a 1.10 late and early check derate on both
       macros, which lengthens setup and hold by 10%.
     - sign-off of run R26
