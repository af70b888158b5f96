Argentino-LSU interface
=======================

The load-store unit (``lsu``) serves one eight-thread core of the
control-plane processor. It takes up to two loads or stores a cycle from the
thread scheduler, looks them up in a 32 KB write-back data cache, and returns
load data on two return ports. Misses of all threads share one miss table,
which reads lines from the L2 over a 128-bit AXI4 master and writes dirty
lines back over the same port. An APB slave sets a miss quota for each thread
and reports AXI errors.

This document gives what you see at the ports and registers. The structure
behind it is in the `design specification <plan.rst>`_.

.. list-table:: Organization
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Cache
     - 32 KB, 4 ways, 128 sets, 64-byte lines, write-back, write-allocate
   * - Address fields
     - tag ``addr[39:13]``, set ``addr[12:6]``, bank ``addr[5:3]``, byte ``addr[2:0]``
   * - Byte order
     - little-endian (the byte at the lowest address is in bits [7:0])
   * - Miss table
     - ``MISS_ENTRIES`` entries (12 in this release), shared by all threads
   * - Load buffers
     - four entries for each thread
   * - Wait queue
     - eight entries shared by all threads, for loads whose thread's load
       buffer is full
   * - Store buffer
     - eight entries shared by all threads
   * - Write-back buffers
     - two

The unit treats every address as ordinary memory. It has no uncached path, no
fence and no coherence with other cores' units, and it assumes that the L2 copy
of a line changes only through its own write-backs while it may hold the line.

Ports
-----

The request, return and AXI ports are synchronous to ``clk``. The APB ports
are synchronous to ``pclk``. Port N stands for port 0 and port 1, which are
identical. The read ID is as wide as the base-2 logarithm of
``MISS_ENTRIES``, rounded up, which is 4 bits in this release.

Clock and reset
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 1.111 ns (900 MHz) in operation, or 1.000 ns (1 GHz) in
       the 1 GHz grade of every release from 2.0 on, and 10 ns in scan
       shift.
   * - ``rst_n``
     - 1
     - in
     - async
     - Reset of the clk domain, active low. It takes effect at once and is
       released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 10 ns (100 MHz), asynchronous to ``clk``.
   * - ``presetn``
     - 1
     - in
     - async
     - Reset of the pclk domain, active low, released through a two-stage
       synchronizer on ``pclk``.

Request ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``reqN_valid``
     - 1
     - in
     - clk
     - A request is on the port.
   * - ``reqN_ready``
     - 1
     - out
     - clk
     - The unit takes the request at the next rising edge. Driven from a
       flip-flop.
   * - ``reqN_thread``
     - 3
     - in
     - clk
     - Thread, 0 to 7.
   * - ``reqN_store``
     - 1
     - in
     - clk
     - 1 for a store, 0 for a load.
   * - ``reqN_size``
     - 2
     - in
     - clk
     - Base-2 logarithm of the size: 0, 1, 2, 3 for 1, 2, 4, 8 bytes.
   * - ``reqN_addr``
     - 40
     - in
     - clk
     - Physical byte address, a multiple of the size.
   * - ``reqN_wdata``
     - 64
     - in
     - clk
     - Store data in the low bytes. Not used for loads.
   * - ``reqN_tag``
     - 6
     - in
     - clk
     - Destination tag, returned with the load's data. Not used for stores.

Return ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``retN_valid``
     - 1
     - out
     - clk
     - A load returns in this cycle. The port has no ready, so you must take
       the return at the next rising edge.
   * - ``retN_data``
     - 64
     - out
     - clk
     - Load data, right-aligned and zero-extended.
   * - ``retN_thread``
     - 3
     - out
     - clk
     - The load's thread.
   * - ``retN_tag``
     - 6
     - out
     - clk
     - The load's tag.

AXI4 master
~~~~~~~~~~~

Every read is a line fill and every write a line write-back, both as a
four-beat INCR burst of 16-byte beats on a line-aligned address. Beat k
carries bytes 16k to 16k+15 of the line, the lowest byte in bits [7:0]. The
signals of AXI4 that are not listed (lock, cache, prot, QoS, region, user) are
not driven by the unit.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Width
     - Dir
     - Clock
     - Value or meaning
   * - ``m_axi_arvalid``
     - 1
     - out
     - clk
     - Read address valid.
   * - ``m_axi_arready``
     - 1
     - in
     - clk
     - Read address ready.
   * - ``m_axi_arid``
     - 4
     - out
     - clk
     - Miss-table entry, 0 to ``MISS_ENTRIES`` - 1.
   * - ``m_axi_araddr``
     - 40
     - out
     - clk
     - Line address, bits [5:0] zero.
   * - ``m_axi_arlen``
     - 8
     - out
     - clk
     - 3 (four beats).
   * - ``m_axi_arsize``
     - 3
     - out
     - clk
     - 4 (16 bytes).
   * - ``m_axi_arburst``
     - 2
     - out
     - clk
     - 1 (INCR).
   * - ``m_axi_rvalid``
     - 1
     - in
     - clk
     - Read data valid.
   * - ``m_axi_rready``
     - 1
     - out
     - clk
     - High whenever the clk domain is out of reset.
   * - ``m_axi_rid``
     - 4
     - in
     - clk
     - Entry of the read.
   * - ``m_axi_rdata``
     - 128
     - in
     - clk
     - Read data beat.
   * - ``m_axi_rresp``
     - 2
     - in
     - clk
     - See `AXI error responses`_.
   * - ``m_axi_rlast``
     - 1
     - in
     - clk
     - Expected on the fourth beat of each read. The unit counts the beats
       of each ID and does not use it.
   * - ``m_axi_awvalid``
     - 1
     - out
     - clk
     - Write address valid.
   * - ``m_axi_awready``
     - 1
     - in
     - clk
     - Write address ready.
   * - ``m_axi_awid``
     - 1
     - out
     - clk
     - Write-back buffer, 0 or 1.
   * - ``m_axi_awaddr``
     - 40
     - out
     - clk
     - Line address, bits [5:0] zero.
   * - ``m_axi_awlen``
     - 8
     - out
     - clk
     - 3 (four beats).
   * - ``m_axi_awsize``
     - 3
     - out
     - clk
     - 4 (16 bytes).
   * - ``m_axi_awburst``
     - 2
     - out
     - clk
     - 1 (INCR).
   * - ``m_axi_wvalid``
     - 1
     - out
     - clk
     - Write data valid.
   * - ``m_axi_wready``
     - 1
     - in
     - clk
     - Write data ready.
   * - ``m_axi_wdata``
     - 128
     - out
     - clk
     - Write data beat.
   * - ``m_axi_wstrb``
     - 16
     - out
     - clk
     - All ones.
   * - ``m_axi_wlast``
     - 1
     - out
     - clk
     - High on the fourth beat.
   * - ``m_axi_bvalid``
     - 1
     - in
     - clk
     - Write response valid.
   * - ``m_axi_bready``
     - 1
     - out
     - clk
     - High whenever the clk domain is out of reset.
   * - ``m_axi_bid``
     - 1
     - in
     - clk
     - Write-back buffer of the write.
   * - ``m_axi_bresp``
     - 2
     - in
     - clk
     - See `AXI error responses`_.

APB slave
~~~~~~~~~

The APB slave has the usual APB signals without ``PPROT`` and ``PSTRB``. It
inserts wait states, as described under `Registers`_.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - Select.
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - Access phase.
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - 1 for a write.
   * - ``apb_paddr``
     - 8
     - in
     - pclk
     - Byte address of a 32-bit register.
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - Read data. Zero except in the cycle that completes a read without error.
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - The access completes at the next rising edge of ``pclk``.
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - The access failed. It changed nothing, except for an access that
       meets a clk reset (see `Resets`_). Valid while ``apb_pready`` is
       high.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``test_mode``
     - 1
     - in
     - static
     - 0 in operation. 1 in scan, where the three reset synchronizers are
       bypassed and the reset pins act directly.
   * - ``scan_en``
     - 1
     - in
     - clk, pclk
     - 0 in operation, 1 to shift. It also enables all clock gates.
   * - ``scan_in``
     - 17
     - in
     - clk, pclk
     - Chain inputs. Chains 0 to 15 are clocked by ``clk`` and chain 16 by
       ``pclk``.
   * - ``scan_out``
     - 17
     - out
     - clk, pclk
     - Chain outputs. The chains are stitched after placement, so in
       operation each output shows the last flip-flop of its chain and
       carries no meaning. The RTL ties them low until then.

In operation you hold ``test_mode`` and ``scan_en`` low. In scan shift both
are high, both resets are released and both clocks run at 10 ns.

Requests and returns
--------------------

Handshake
~~~~~~~~~

A request transfers at a rising edge of ``clk`` at which ``reqN_valid`` and
``reqN_ready`` are both high. In this document that edge is the edge at which
the request is accepted. ``reqN_ready`` comes from a flip-flop and does not
depend on ``reqN_valid`` or the request fields in the same cycle. While ready
is low the unit ignores the port, so you may change or withdraw a request that
has not transferred.

Ready is low in these cases, and high otherwise:

* while the clk domain is in reset (see `Resets`_),
* on both ports, while the shared wait queue holds a load (see `Misses and
  full resources`_), from the cycle after the first load enters it until the
  cycle after the last one leaves,
* on one port, in a cycle whose pipeline slot is taken by a replay, which the
  unit schedules for the two ports in turn,
* on both ports, in a cycle whose slots are taken by a fill or eviction
  bubble,
* on both ports, when fewer than two store-buffer entries will be free after
  the current cycle's acceptances.

The exact cycles in which ready is low depend on the unit's state, and your
logic must not assume them. Ready always rises again once the cause clears,
provided the L2 answers all reads and writes.

The thread scheduler should keep each thread at no more than four loads
outstanding, offering a load of a thread only while fewer than four of that
thread's loads are outstanding. A load counts from the cycle in which it is
first offered until the edge at which you take its return. A load offered
under this rule that has to wait always finds a free entry in its thread's
four-entry load buffer, so no load enters the wait queue and ready never
falls for it. A scheduler that
lets a thread go beyond four is still served correctly, but a fifth load
that must wait holds both ports low until its thread frees an entry, which
for a miss takes an L2 round trip, and every other thread's hits wait with
it.

A load returns once, on either return port, with its thread and tag. A store
has no return and is complete for its own thread once it is accepted. When
both ports carry the same thread in one cycle, the request on port 0 is the
older. Returns carry only the thread and tag, so give two outstanding loads of
one thread different tags if you need to tell them apart.

Timing
~~~~~~

For a load accepted at edge n that hits and meets no contention (no bank
conflict, no drain write, urgent drain read or fill beat in its bank in its T
cycle, and no older load of its thread waiting for its line or held in the
wait queue), the return register is loaded at edge n + 5.
``retN_valid`` is then high in the cycle after edge n + 5, on the return port
with the number of the request port, and you take the return at edge n + 6.

The hit latency figure counts the edges from acceptance to the edge at which
you take the return. For an uncontended hit it is six, which is the
specification's limit of six cycles, with no cycle to spare. Store forwarding
adds no latency. A load that loses its bank, misses or waits returns later, and
its return cycle is not specified.

Each return port carries at most one return a cycle, and both may carry one in
the same cycle. A load that replays after a miss or a wait may return on
either port.

Sizes and alignment
~~~~~~~~~~~~~~~~~~~

Every access is naturally aligned: ``reqN_addr`` is a multiple of
2\ :sup:`size`, so an access never crosses a word or a line. The outcome of a
misaligned request is not specified.

A load of 2\ :sup:`size` bytes returns the byte at ``reqN_addr`` in
``retN_data[7:0]``, the next byte in ``[15:8]`` and so on, and zero in all
bits above 8 x 2\ :sup:`size`. A store writes ``reqN_wdata[7:0]`` to the byte at
``reqN_addr``, ``[15:8]`` to the next byte and so on, for 2\ :sup:`size` bytes.
The higher bytes of ``reqN_wdata`` are ignored.

Ordering and load values
~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps two orders:

* A thread's program order is its acceptance order. Port 0 is older than
  port 1 within a cycle.
* All stores, of all threads, take effect in acceptance order, with port 0
  before port 1 within a cycle. The unit holds one copy of each line, so a
  store becomes visible to every other thread at the same time.

The history of a byte is its value in the L2 when the unit first reads its
line, followed by the values written to it by stores, in acceptance order.
For each byte it reads, a load returns one value from that history. The value
is no older than each of these:

* the value of the youngest store to the byte by the load's own thread that is
  older than the load,
* the value that an older load of the same thread returned for that byte,
* for each load of the same thread that returned before this load was
  accepted and returned a value written by another thread's store S, the
  value of the youngest store to the byte accepted no later than S,
* the value of every store to the byte that was written into the cache
  before the load was accepted.

The value is no younger than the last store to the byte accepted before the
edge at which you take the return, and it is never a value written by a store
of the load's own thread that is younger than the load. The first rule is
store-to-load forwarding, the second keeps one thread's loads of one address
in program order, the third makes stores visible in acceptance order, and
the fourth limits how long a store can stay unseen. Within these bounds, any
value may be returned.

A store becomes visible to other threads when it is written into the cache, in
acceptance order. A store that is not discarded is written before the store
eight places younger in acceptance order is accepted, and before any load of
another thread returns its value. A store of fewer than eight bytes first
reads its word, merges its bytes and writes the word two cycles later. Once a
store is the oldest that has not started and it may start, loads delay its
start by at most 2 cycles. In the third cycle its read is urgent and takes the
bank, and the load at T in that bank replays. Fill beats, victim read-outs and
the writes of earlier drains can still delay the start. A thread that polls a
word therefore can't keep back the store that it waits for.

Loads and stores to different addresses may complete in any order, and the
return order of loads is free. A line that had a read error follows the rules
under `AXI error responses`_ instead, and after a reset of the clk domain each
history starts again from the L2's copy.

Memory traffic
--------------

A load or store that misses allocates a miss-table entry, or joins the entry
that already reads its line, and the entry issues one read on AR with its
index as ID. A store that misses reads its line like a load, even when it
writes all eight bytes of a word. When the line that the fill replaces is
dirty, the AR is issued only after that line has been read out of the cache
into a write-back buffer. Up to ``MISS_ENTRIES`` reads are outstanding,
no two with the same ID, and the order in which ready entries issue AR is not
specified. R beats of different IDs may interleave and come in any order
between IDs, and the unit takes each beat in the cycle it arrives.

The way that a fill replaces is chosen at random among the ways that the rules
of the design specification allow, so you must not predict which line is
evicted. A clean victim is dropped. A dirty victim is written back as AW and
four W beats, with the index of its write-back buffer as ID, so at most two
writes are outstanding and never two with one ID. W beats follow AXI4 rules:
they keep the order of the AWs and the beats of two writes never interleave.

A written-back line holds the line's data with every store to it up to some
store in acceptance order and none after it. Stores to the line that are still
in the store buffer at that point reach the L2 with a later write-back of the
line.

The unit holds ``arvalid``, ``awvalid`` and ``wvalid`` and their payloads
stable until the handshake, except that reset takes them low at once.

Registers
---------

The registers are 32 bits wide at the byte addresses below. Bits not listed
read as zero and are ignored on writes. The quota, status and error registers
live in the clk domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Register
     - Access
     - Reset
     - Bits
   * - 0x00 + 4t
     - ``QUOTA[t]``, t = 0 to 7
     - RW
     - ``MISS_ENTRIES``
     - [4:0]: the most miss-table entries that thread t may hold, 1 to
       ``MISS_ENTRIES``.
   * - 0x20
     - ``STATUS``
     - RW1C
     - 0
     - [0]: a read error was seen. [1]: a write error was seen. Both are
       sticky, and writing 1 clears a bit.
   * - 0x24
     - ``ERROR_ADDRESS_LOW``
     - RO
     - 0
     - [31:6]: address bits [31:6] of the line of the captured read error.
       [5:0] read zero.
   * - 0x28
     - ``ERROR_ADDRESS_HIGH``
     - RO
     - 0
     - [7:0]: address bits [39:32] of the same line.
   * - 0x2C
     - ``CONFIG``
     - RO
     - ``MISS_ENTRIES``
     - [4:0]: ``MISS_ENTRIES``.

The error address is captured by a read error that finds ``STATUS`` bit 0
clear, and it holds until the next capture. A read error in the cycle in which
a write clears bit 0 sets the bit again and is captured. A quota counts the
entries that the thread has allocated. Joining another entry's line does not
count. Lowering a quota below the thread's current count frees nothing, and
the thread allocates again once its count is below the new quota. The quotas
need not add up to ``MISS_ENTRIES``.

Every access crosses into the clk domain through a four-phase handshake.
``apb_pready`` stays low in the access phase until the clk side has performed
the access and acknowledged it. The number of wait states depends on the phase
of the two clocks. While both clocks run at their nominal periods, an access
completes within 16 ``pclk`` cycles of its setup phase.

An access completes with ``apb_pslverr`` high and changes nothing when

* its address is not one of the registers above, including each address with
  ``apb_paddr[1:0]`` not zero,
* it writes a ``QUOTA`` register with ``apb_pwdata``, read as a 32-bit
  unsigned number, outside 1 to ``MISS_ENTRIES``,
* it writes ``ERROR_ADDRESS_LOW``, ``ERROR_ADDRESS_HIGH`` or ``CONFIG``,
* the clk domain is in reset as the APB side sees it when it begins the
  access. Such an access completes without the handshake (see `Resets`_).

Writes to ``STATUS`` are always legal.

When requests meet
------------------

The tables give the outcome wherever two requests, or a request and the
unit's own traffic, meet on one address or resource. Where the order is free,
the value still follows the rules in `Ordering and load values`_.

Both ports in one cycle
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two loads of one word, same thread or different threads
     - One bank read serves both, and both return the same value for the
       bytes they share. Uncontended, both return in the same cycle.
   * - Two loads of different words in one bank, same thread
     - Port 0's load, the older, takes the bank. Port 1's load waits in its
       thread's load buffer, replays and returns later. If that buffer is
       full, the load goes to the wait queue and both readys fall until the
       queue is empty.
   * - Two loads of different words in one bank, different threads
     - One takes the bank, and the other waits and replays as above. A
       replayed load wins over a new load. Between two new loads the priority
       alternates from one conflict to the next, so neither port is held back
       for long. Which port wins a given conflict is not specified.
   * - Store on port 0, load on port 1, same thread, overlapping bytes
     - The load is younger and returns the store's bytes.
   * - Load on port 0, store on port 1, same thread, overlapping bytes
     - The load is older and does not see the store.
   * - Load and store of different threads, overlapping bytes
     - The load returns the value before or after the store. The order is
       free.
   * - Two stores to overlapping bytes
     - Port 1's store is the later. The bytes end with port 1's data, and
       another thread may or may not see port 0's value in between.

Accesses over time
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Load after a store of its own thread
     - For each byte, the load returns the data of the youngest older store
       of its thread that writes it, else the cached value. This holds for
       every size and overlap, for a store on port 0 and a load on port 1 in
       one cycle, and while the store waits in the store buffer for a miss.
   * - Load of a word whose store is draining into the cache
     - A load of the store's own thread returns the store's bytes whether it
       reads before or after the write. Another thread's load returns the old
       or the new value. Once a thread has seen the new value, its later
       loads do not return the old one.
   * - Loads of one address by one thread
     - Values in program order, byte by byte. The return order is free. A
       load of a line for which an older load of its thread is still waiting
       also waits, and so does every load of a thread that has a load in the
       wait queue.
   * - Stores seen by other threads
     - In acceptance order, and by all other threads at the same time.
   * - Accesses to different addresses
     - Order free.
   * - Load and a fill beat, drain write or urgent drain read in one bank in
       one cycle
     - The beat, the write or the read takes the bank, and the load waits in
       its thread's load buffer and replays. Only the load's latency changes.
       A drain read is urgent once loads have delayed its start by 2 cycles
       (see `Ordering and load values`_). Eviction read-outs and the fill's
       tag write take the slots of both ports, so no load meets them.

Misses and full resources
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Miss to a line that an entry is reading
     - The access joins the entry and no second AR is issued. This holds up to
       and including the cycle in which the fill writes the line's tag. Loads
       return after the fill, and stores drain after it.
   * - Loads of one line on consecutive cycles, on one port or on both
     - One entry and one AR for the line.
   * - Two misses to one line in one cycle
     - The unit allocates one entry a cycle. The older access (port 0's if
       both are new) allocates, and the other replays and joins its entry.
       One AR.
   * - Two misses to one set in one cycle
     - The older access allocates. The other replays and then allocates a
       way of the set's other tag word, or waits until one can be taken. No
       two outstanding fills share a tag word (two ways), so they never take
       the same way.
   * - Two misses that need the last free entry, or the last quota slot of
       one thread, in one cycle
     - The older access takes it, and the other waits until an entry frees
       or the thread is under its quota again.
   * - Miss to a line whose dirty copy is being written back
     - The AR for the line is issued after the B response of that write. This
       holds from the cycle in which the line is chosen as a victim.
   * - Miss whose victim is dirty while both write-back buffers wait for B
     - The victim is read out once a B response frees a buffer, and the AR
       for the missed line waits until then.
   * - Full miss table
     - Loads that need a new entry wait in their thread's load buffer, or in
       the wait queue, and stores in the store buffer. Hits go on, and no
       request is dropped. While a load waits for a free entry, new misses do
       not allocate, so a freed entry goes to an access that was already
       waiting. Waiting loads are tried round-robin by thread.
   * - Thread at its quota
     - As for a full table, for that thread alone. With only thread t
       missing, at most ``QUOTA[t]`` reads are outstanding.
   * - Full load buffer (four of the thread's loads waiting)
     - The thread's next load that must wait goes to the wait queue, and so
       do the thread's loads that follow it. Both readys are low while the
       queue holds a load, so the other port does not go on either. The
       queue's head is tried again when its thread has a free load-buffer
       entry, and on a tick every 16 cycles. A load from the queue that hits
       returns without taking an entry. A scheduler that keeps the rule
       under `Handshake`_ never meets this case.
   * - Full store buffer
     - Both readys are low while fewer than two entries will be free, and
       rise as stores drain.

AXI error responses
-------------------

A read beat with ``m_axi_rresp[1]`` set (SLVERR or DECERR) is an error for its
whole line. EXOKAY is not expected, since the unit issues no exclusive
accesses, and is taken as OKAY. After a read error on line X:

* the fill completes, and each load waiting for X returns once. From
  release 2.2 on, its bytes come from store-to-load forwarding alone: a
  byte written by a store of the load's own thread that is older than the
  load, and that is still in the store buffer (neither written to the cache
  nor discarded), holds the youngest such store's value, and every other
  byte of the access is zero. A store that waited for the failed fill is
  discarded with it (see below), so it gives nothing. Releases 1.0 to 2.1
  return the bytes of way 0 of the load's set in place of the zero bytes,
  which may be another thread's data,
* ``STATUS`` bit 0 is set, and the error address is captured as described
  under `Registers`_,
* X is not installed in the cache, so it is never written back from that
  fill,
* each store to X that waited for that fill is discarded. It leaves the store
  buffer in its turn without writing, and no load that reads after the fill
  takes its bytes. A store to X accepted after the error beat may still join
  the failed fill and be discarded with it,
* the next access to X misses and reads X again, and later loads of X take
  their data from that read or a later one.

Stores are discarded rather than tried again, because a line whose every read
fails (an unmapped address) would keep its store at the head of the store
buffer, which serves all threads in order, and the unit would stop. You find
the lost stores' line in the error address.

A write response with ``m_axi_bresp[1]`` set sets ``STATUS`` bit 1. The
write-back buffer is released as on OKAY, and a miss that waited for that B
goes ahead. The L2's copy of the line is then undefined.

Stray read beats
----------------

A read beat is awaited when its ID names a miss-table entry that holds a miss,
has raised ``m_axi_arvalid`` for that miss's AR, at the latest at the edge at
which the beat transfers, and has received fewer than four beats. A beat that
is not awaited (a stray beat) can come only from an L2 that breaks the AXI
protocol, or from a read that was in flight when ``rst_n`` fell on a system
that does not reset the L2 with the unit (see `Resets`_). From release 1.1
on, the unit accepts a stray beat, since ``m_axi_rready`` stays high, and
drops it. No bank, tag, valid or dirty bit, miss-table entry, load buffer,
store buffer or return port changes, and its ``m_axi_rresp`` is ignored.
Release 1.0 writes stray beats into the cache, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Stray beat
     - From release 1.1 on
     - Release 1.0
   * - ID ``MISS_ENTRIES`` or above
     - Dropped.
     - Written over bytes 0 to 15 of the line in set 0, way 0.
   * - ID of an entry that holds no miss
     - Dropped.
     - Written into the set and way of the entry's last miss, at the 16-byte
       position of its beat count, and counted. The count starts again when
       the entry is next allocated.
   * - ID of an entry that has not raised ``m_axi_arvalid`` for its AR
     - Dropped.
     - Written into the entry's reserved way and counted, so the fill
       completes one beat early with wrong data.
   * - Fifth or later beat of an entry
     - Dropped.
     - Written over bytes 0 to 15 of the entry's line and counted past four.
       If the fill was not yet scheduled, it never is, and the entry and the
       loads that wait for it hang.

Nothing reports a dropped beat. ``STATUS`` reports the errors that the L2
signals in its responses, while a stray beat is a fault of the L2 itself,
which the L2 side must detect, and release 1.1 keeps the register map of
release 1.0 so that its software runs unchanged. The unit cannot tell a
stray beat whose ID names an awaited entry from a real one, and counts it.

A stray beat can hold back the start of a store-buffer drain into the bank
pair that it names by one cycle, as an awaited beat does, because the drain
start sees the beat before its ID is checked. This changes no data and no
order of accesses.

Resets
------

Each clock domain has a separate reset. The clk domain enters reset as soon as
``rst_n`` falls, without a clock edge. It leaves reset at the second rising
edge of ``clk`` at which ``rst_n`` is high, or the third if ``rst_n`` rises
within the recovery window of an edge. The first cycle after reset is the
cycle after that edge. The pclk domain follows ``presetn`` and ``pclk`` in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Effect
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Lost
     - Every accepted load that has not returned (it never returns), every
       buffered store, every miss-table entry and write-back buffer, and the
       whole cache contents, dirty lines included. Quotas return to
       ``MISS_ENTRIES``, and
       ``STATUS`` and the error address to zero.
     - An APB access in progress is abandoned. It may or may not have taken
       effect.
   * - Kept
     - The APB side. Accesses during the reset complete with PSLVERR.
     - The cache, the buffers, the quotas and the status. The request,
       return and AXI ports keep working.
   * - Ports during reset
     - ``reqN_ready``, ``retN_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` fall as soon
       as ``rst_n`` falls, so no transfer completes at the edge where reset
       arrives or during it.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
   * - First cycle after reset
     - Both readys are high, and a request offered in this cycle is accepted
       at its end.
     - An access whose setup phase is in this cycle completes normally.

The AXI slave must be reset together with ``rst_n`` (``ARESETn`` on the same
net or a copy of it), because R beats of a read issued before the reset would
otherwise complete a new entry with the same ID. From release 1.1 on, the
unit drops such beats while no entry awaits their ID (see `Stray read
beats`_).

The pclk side learns of the clk domain's reset at the first ``pclk`` edge
after ``rst_n`` falls, however short the pulse, and of its end three or four
``pclk`` edges after the clk domain leaves reset. An APB access whose setup
phase starts at or after the first of these edges, and before the second,
completes with PSLVERR without the handshake. It completes in its first
access cycle when at least two idle ``pclk`` cycles separate it from the
previous access. Otherwise the APB side first waits for the clk side to
withdraw its answer to the previous access, if it gave one. The access then
completes in its second or third access cycle when it follows the previous
access back to back, and in its first or second after one idle cycle. If
the pclk side learns of the end of the reset before it rejects the access,
the access instead completes normally and is performed after the reset.

An access whose setup phase contains the fall of ``rst_n``, or whose request
is waiting for the clk side when ``rst_n`` falls, completes with PSLVERR at
the third or fourth ``pclk`` edge after the fall, or normally if the clk side
answered first. An access that meets a clk reset in this way can have taken
effect even when it completes with PSLVERR. This happens when a short pulse
of ``rst_n`` ends before the clk side sees the request. An access that the
clk side performed before its reset is undone by the reset. The clk side
acts only on a request that rises after its own reset has ended, so a
request pending across the reset is not performed after it. The APB bus
never waits for ``presetn`` to recover from a clk reset.

Performance
-----------

The unit accepts up to two requests a cycle. On the sustained workload it
accepts at least 1,700 requests per 1,000 cycles, which is the specification's
figure. The workload has eight threads, 70% loads and sizes of 1, 2, 4 and 8
bytes at random, on random aligned addresses in a 16 KB region that is loaded
into the cache beforehand, with a request offered on both ports in each cycle.
