Argentino-LSU design review
===========================

Before design work, the unit's first plan was checked against the
requirements alone. Concrete cases were worked through it cycle by cycle, and its area,
pin and timing budgets were recomputed. Fourteen faults were found, each with
a failing case, and every fix is part of the `design specification
<plan.rst>`_ and the `interface specification <interface.rst>`_. No
requirement was eased.

The last column names the test or run in which each failing case is
exercised. It records where a finding is tested, not that the test passes.
The results of the runs are in ``runs/``. Bench runs are the top-level testbench with the
plusargs shown, and ``make model`` runs the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A load in I while an earlier load to its line allocates at T matches
       the old table, allocates a second entry, and leaves the line valid in
       two ways.
     - high
     - Every decision at T also compares against what T changed in the
       previous cycle in both pipes (lines allocated, ways reserved, victims
       cleared, tag words claimed).
     - ``+test=miss`` (loads of one line on consecutive cycles, one port and
       both, one AR), ``make model``
   * - R2
     - Both ports miss on different lines of one set in one cycle and take
       the same invalid way, both ways of one tag word, the last entry or a
       thread's last quota slot, so one fill overwrites the other.
     - high
     - When both pipes allocate in one set, entry pool or quota in one cycle,
       pipe 1 excludes what pipe 0 took.
     - ``+test=miss`` (two misses to one set in one cycle and one cycle
       apart), ``make model``
   * - R3
     - A load of a dirty victim just after its valid bit is cleared finds no
       record of the line and reads it from the L2 before its write.
     - high
     - The entry records its dirty victim's address from allocation, and a
       miss to it waits for the write's B response.
     - ``+test=evict`` (a load of the victim one to three cycles after the
       allocating miss)
   * - R4
     - A replay takes the slot ahead of the single retry register while
       another request loses its bank, and a request is lost. Two parked
       misses re-enter I in turn and the fill bubble never runs.
     - high
     - A three-place retry queue a pipe, injection priority bubble, retry,
       replay, new, and a request that waits for a load-buffer entry is
       parked until its thread frees one.
     - ``+test=full`` (full load buffers with bank conflicts and fills),
       ``make model``
   * - R5
     - Two loads of one thread to one word on both ports: the younger reads
       first, another thread's store lands, and the older returns the newer
       value.
     - high
     - Loads of one word share the read, the older load of a thread wins the
       bank, and a load waits while an older load of its thread to its line
       waits, is retried or is ahead of it in the other pipe.
     - ``+test=conflict`` (same-thread same-word loads on both ports against
       a polling store)
   * - R6
     - A drain's late write lets a load of its thread read the old word after
       its record bit clears, and two drains can write out of order.
     - high
     - The drain reads in an idle bank cycle and writes two cycles later in
       a fixed slot that wins over the pipes. Record bits clear at the write
       edge, the entry is reused only after it, and the start check includes
       loads in I.
     - ``+test=forward`` (a load of the draining word one cycle after the
       drain starts, message passing with a polling thread)
   * - R7
     - A head store that misses and can't allocate sits behind younger stores
       that hit every way of its set, so the buffer fills and both readys stay
       low.
     - high
     - A store miss allocates or joins like a load, else waits and checks
       again every cycle. A line with buffered stores may be a victim only for
       the oldest store, and younger stores to it look up again.
     - ``+test=full`` (five stores from two threads to one set with the
       table full), ``make model``
   * - R8
     - A load that waits for an entry while the table is empty, or for a B
       response, is never woken.
     - high
     - A waiting access records its reason, which is checked every cycle,
       and a freed entry is held for the oldest waiter.
     - ``+test=full`` (each wait reason), ``make model``
   * - R9
     - A load that joins a filling line in the bubble's I cycle is left off a
       wake list that closed earlier, and a store given the way before the
       data write merges into the victim's word.
     - medium
     - Tag, valid bit and wake list close in the bubble's I cycle, the data
       is written in its T cycle, and the way goes to stores after that.
     - ``+test=miss`` (a load of the filling line one cycle before the
       bubble), ``make model``
   * - R10
     - ``rst_n`` falls just before an edge with valid and ready high, so the
       request transfers and is lost. AXI valids stay high into the L2's
       reset, and quotas that reset to 0 block every miss.
     - high
     - The readys, return valids and AXI valids are gated by the reset
       synchronizer's output, which asserts with ``rst_n``. Quotas reset to
       ``MISS_ENTRIES``.
     - ``+test=reset_core`` (reset between edges with traffic, an access in
       the first cycle after it)
   * - R11
     - An entry writes back twice with its own index as ID before the first
       B, which then releases both, and a miss reads the L2 before the second
       write.
     - medium
     - The write ID is the write-back buffer's index.
     - ``+test=evict`` (B delayed past a second write-back)
   * - R12
     - A read error installs undefined data as a valid line, a store dirties
       it, and its eviction overwrites the L2's good copy.
     - high
     - The fill completes so that its loads return, the error is held in
       ``STATUS`` and the error address, and the line is invalidated when its
       entry frees. Waiting stores look up again.
     - ``+test=axi_error`` (the line is not written back and is read again)
   * - R13
     - A ready rule that reserves room for every store in flight is estimated
       at 1.49 to 1.61 accesses a cycle, under the 1.7 target.
     - medium
     - Ready counts the entries free after the cycle's acceptances and needs
       two, full 8-byte stores skip the drain read, and the drain starts one
       store a cycle.
     - ``+test=workload`` (``accesses_per_kcycle``), ``+test=forward``
       (nearly full store buffer)
   * - R14
     - Flip-flops alone take 5,800 of an 8,000 um\ :sup:`2` cell estimate,
       the AXI output path has about 410 of 471 ps with the clock insertion
       counted, and the tag macro's Liberty was taken to be missing.
     - low
     - 9,000 um\ :sup:`2` of cells and a 276 x 197 um box, AXI registers at
       the pins, and the kit's Liberty for both macros.
     - trial synthesis and the first placed timing report (``runs/``)

The runs ``+test=latency``, ``+test=reset_apb`` and ``+test=random +seed=1``
check the interface as a whole and belong to no single finding.
