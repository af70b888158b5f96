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
`protocol model check <model_check.rst>`_.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C. AXI is synchronous to it.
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
     - about 50,000 placed cells and 20 SRAM macros, an estimate until trial
       synthesis
   * - Outline
     - an L, 53% starting utilization, M1 to M7 only
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - Power grid
     - static drop at most 3% of 0.7 V per rail, straps within 20% of M6 and
       30% of M7 tracks

Units
-----

``MISS_ENTRIES`` is 16. The specification accepts 12 to 24, and the count
from trial synthesis sets it, since each entry costs about 1,200 cells. The
cell counts below are this document's estimates. Trial synthesis replaces them
with measured counts, which the run records in ``runs/`` hold.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Module
     - Contents
     - Cells (estimate)
   * - ``lsu_miss_table``
     - ``MISS_ENTRIES`` entries, each with line address, state, victim way,
       victim line address, owner thread, wake list and a 512-bit line buffer
       written by beat. AR issue, R collection and quota counts.
     - 19,000
   * - ``lsu_writeback``
     - two 512-bit write-back buffers, AW and W issue, B collection
     - 1,500
   * - ``lsu_pipe`` (two)
     - injection, retry queue, tag compare, hit and miss decisions,
       alignment, forwarding merge, return register
     - 2 x 2,500
   * - ``lsu_bank`` (eight)
     - two 256x64 macros, write-data and address select, bank read register
     - 8 x 300
   * - ``lsu_bank_arbiter``
     - bank grants for both pipes, fill and eviction bubbles, drain slots
     - 800
   * - ``lsu_tag_array`` (two)
     - two 128x64 macros for each request port
     - small
   * - ``lsu_line_state``
     - valid and dirty bits in flip-flops (128 sets x 4 ways), replacement
       state
     - 3,500
   * - ``lsu_store_buffer``
     - eight entries, forwarding compare, drain pipeline
     - 4,500
   * - ``lsu_load_buffer``
     - eight threads x four entries, wait reasons, wake and replay selection
     - 4,000
   * - ``lsu_apb_regs``, ``lsu_quota_regs``
     - APB slave on ``pclk``, quota and status registers on ``clk``, the
       handshake between them
     - 600
   * - wrappers
     - ``lsu_sram_256x64``, ``lsu_sram_128x64``, ``lsu_clock_gate``,
       ``lsu_sync``, ``lsu_reset_sync``
     -

The estimate totals about 42,000 synthesized cells, of which about 16,000 are
flip-flops, and about 50,000 after placement, clock tree and repair.

The miss table follows the usual miss-status holding design, with allocation,
merging of same-line misses and completion that wakes all waiters
(*Non-blocking cache and MSHR design*, sections 3.2 and 4.1). Hits go on under
outstanding misses, and misses under misses, as in section 3.1 of that
document.

Pipeline
--------

Each request port has a pipe of five stages. A request accepted at edge
n is held in the port register, and its stages end at the edges below.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Stage
     - Work
     - Ends at edge
   * - I (issue)
     - injection select, tag macro and valid-bit read by set index,
       miss-table line match, store-buffer match
     - n + 1
   * - T (tag)
     - tag compare, way select, bank arbitration, data macro address and
       chip enable, hit and miss decision
     - n + 2
   * - D (data)
     - data macro read, way-half select into the bank read register
     - n + 3
   * - X (crossbar)
     - eight-to-one bank select for this pipe
     - n + 4
   * - R (return)
     - byte extraction, store-forwarding merge, return register
     - n + 5

The return register drives the return port in the cycle after edge n + 5, so
the receiver takes an uncontended hit at edge n + 6. That is six cycles from
acceptance, the specification's limit, and no stage can be added to this path.

A line spreads over all eight banks, one 64-bit word in each, and the bank is
``addr[5:3]``. Within a bank, way bit 1 selects the macro (``u_sram_way01`` or
``u_sram_way23``) and the macro address is ``{set[6:0], way[0]}``. A tag macro
word holds two ways of 27 tag bits, ways 0 and 1 in ``u_sram_way01`` and ways
2 and 3 in ``u_sram_way23``, addressed by ``set[6:0]``. Each port has a
pair of tag macros (``u_tag_array0``, ``u_tag_array1``), and each tag write
goes to both pairs. Valid and dirty bits are flip-flops, so a reset clears the
cache in one cycle.

Injection and retry
~~~~~~~~~~~~~~~~~~~

Injection at I takes, in priority order, a scheduled fill or eviction bubble,
the head of the pipe's retry queue, a woken replay from a load buffer, and a
new request from the port register.

A request goes to its pipe's retry queue when it loses its bank at T, when it
must wait and its thread's load buffer is full, or when it sits in I or the
port register behind such a request. The queue keeps order and has three
places, one for each request that can be in T, in I or at the port when the
first of them fails, so it never overflows. A request that waits for a
load-buffer entry is parked at the head and is not injected again until its
thread frees an entry. Replays, which free entries, therefore keep moving.

``reqN_ready`` comes from a flip-flop and is gated by the clk domain's
synchronized reset, so that it falls as soon as ``rst_n`` is asserted. The
flip-flop's next value is low when

* the retry queue will not be empty after this cycle's injection,
* a replay or a bubble takes the next slot of the pipe, or
* fewer than two store-buffer entries will be free after this cycle's
  acceptances and drains.

Ready is computed from the state after the current cycle, not from the
current state, because each cycle of late rise costs a slot. With it, a bank
conflict costs one slot, and the throughput estimate below depends on that.

Bank arbitration
~~~~~~~~~~~~~~~~

Both pipes arbitrate for banks at T, in parallel with the tag compare. A
drain's write slot wins over both pipes, and the slots of fills and evictions
are bubbles, so no pipe asks for a bank in them. Between the pipes:

* two loads of one word share the read,
* otherwise the older request of one thread wins,
* between threads the priority alternates from one conflict to the next.

The loser goes to its retry queue. Stores use T for their tag lookup only and
take no bank at T.

State read at I is one cycle old at T. Every decision at T therefore also
compares against what T changed in the previous cycle in both pipes, and
against the other pipe's decision in the same cycle: lines allocated, ways
reserved, victims cleared and tag words claimed. When both pipes allocate in
one set, entry pool or quota in one cycle, pipe 1 excludes what pipe 0 took.
Pipe 1's allocation is therefore decided after pipe 0's in the same cycle,
which the T-stage budget below allows for.

Misses, fills and evictions
---------------------------

A load that misses at T joins the miss-table entry for its line, or
allocates a free entry if its thread is under its quota, or waits in its
thread's load buffer. When both pipes miss on one line in one cycle, one entry
is allocated and the other access joins it. A load keeps its load-buffer entry
from the miss until it returns, and a woken replay that loses its bank or
misses again goes back to that entry. Woken loads of one thread to one line
replay oldest first.

A load also waits when an older load of its thread to the same line is in a
load buffer or a retry queue, or is ahead of it in I or T of the other pipe.
One thread's loads of one address therefore read the cache in program order
and return values in program order. The rule includes an older load that
lost its bank while a younger one of its thread, on the other port, reads the
same word.

A waiting access records why it waits: no free entry, its quota, no eligible
way, a write-back of its line that has not had its B response, or an older
load of its thread. The condition is checked again each cycle. A freed entry
is held for the oldest waiter, so no thread starves. A time-out that frees a
busy entry, the remedy for miss-table deadlock in *Non-blocking cache and MSHR
design* (section 6.2), is not used, because it would drop a miss.

Per-thread quotas keep one thread from taking the whole miss table from the
others, the problem of shared resources among threads that *Study on
Last-Level Cache Management Strategy of the Chip Multi-Processor* describes
(sections 1 and 3.1). A quota caps the entries that a thread has allocated,
and joining an entry does not count.

Allocation chooses the victim at T. It takes an invalid way that no entry has
reserved, else a pseudo-random eligible way. It never takes a way reserved by
another entry, a way that a store lookup still in I or T may hit, or a line
whose woken loads have not all replayed. At most one fill per tag word (set
and way pair) is outstanding, so the neighbour way's tag, read at allocation,
is still current when the fill writes the whole tag word. The victim's valid
bit is cleared at allocation. If the victim is dirty, the entry records its
line address from that cycle, so that a miss to it waits for the write's B
response, because AXI gives no order between a write and a later read with
another ID.

The miss table issues AR with the entry index as ID, a four-beat INCR burst of
16-byte beats. ``m_axi_rready`` and ``m_axi_bready`` are high whenever the clk
domain is out of reset, since each beat has a place in its entry's line
buffer. Beats of different IDs may interleave.

A dirty victim is read out of all eight banks in one cycle, in a bubble of
both pipes, into one of the two write-back buffers. It is sent as AW and four
W beats with the buffer's index as ID, so that two outstanding writes never
share an ID. When both buffers wait for B, the next dirty victim waits.

A fill waits until all four beats have arrived and the victim has been read
out. It then takes one bubble in both pipes.

* In the bubble's I cycle the tag word is written into both ports' tag
  macros, the valid bit is set, and the entry closes its wake list at the end
  of the cycle, so that a load that joins at T in that cycle is woken too.
* In its T cycle the 512-bit line is written into the way's macro in all
  eight banks. Only then is the way given to waiting stores.

Woken loads replay through the pipes, and the entry frees when all of them
have replayed.

An error response on R still completes the fill, so that no access waits
forever. Its loads return undefined data, ``STATUS`` bit 0 and the error
address are set, and the line is invalidated when its entry frees, so it is
never written back. Stores waiting on that entry look up again. An error on B
sets ``STATUS`` bit 1 and releases the buffer as usual.

Store buffer and ordering
-------------------------

The store buffer has eight entries in acceptance order, shared by all
threads. A store takes an entry at acceptance with its address, bytes and
thread, so that a port 1 load of its thread in the same cycle already sees it.
Its tag lookup at T records the hit way, or the miss-table entry whose fill
will give the way. A store that misses allocates or joins an entry like a load
and counts against its thread's quota. If it can't, it waits in its entry,
checks its condition every cycle and looks up again through a pipe once the
condition clears.

A load records at acceptance which entries hold older stores of its thread.
At R it takes each byte from the youngest of them that writes it, else from
the cache.

The head store drains once its way is known and no load of its thread to the
same line is pending anywhere in the unit, from I onwards. The drain reads its
word in a cycle when no pipe, fill or eviction uses that bank, through the bank
read register, merges the bytes, and writes the word two cycles later in a
fixed slot that wins over the pipes. A full 8-byte store skips the read. The
drain pipeline starts up to one store a cycle and holds a later store to a
word still in it. Since each write takes its fixed slot, writes happen in
buffer order. A load's record bit for the store is cleared at the write edge,
and the entry is reused only after that edge.

A line that holds buffered stores may be chosen as a victim only for the
oldest store in the buffer. The younger stores to that line then lose their
recorded way and look up again. This removes the deadlock in which younger
stores pin all ways of the head store's set.

Stores become visible to other threads in acceptance order. Accesses of one
thread to one address keep program order. Accesses to different lines may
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
synchronized reset synchronously. The clk domain's synchronized reset also
crosses to the pclk side through ``lsu_sync``, so that APB accesses during a
clk reset complete at once with PSLVERR.

A reset of the clk domain alone empties the pipes, buffers and miss table,
clears all valid bits, and returns the quotas to ``MISS_ENTRIES`` and the
status to zero. The ready outputs, the return valids and the AXI valids and
readys are gated by the synchronizer's output, which asserts with ``rst_n``
without waiting for a clock edge, so no transfer completes on the edge where
reset arrives. The L2 port must be reset with ``rst_n``, as its ``ARESETn``,
because beats of an older read would match a new entry with the same ID. The
clk side acts only on a request that it sees rise after its own reset has
ended.

A reset of the pclk domain alone returns the APB side to idle. A request in
flight is abandoned, and the clk side still completes its half of the
handshake and acts at most once on it. The cache keeps working.

Scan and clock gating
---------------------

Every flip-flop except those of the two reset synchronizers is a scan
flip-flop without an asynchronous reset. The kit's scan flip-flop
(``SDFH``) has only an inverted output, so synthesis keeps register
polarity and the flip-flops are swapped to their scan versions after the
floorplan. The chains never cross clock domains. There are 16 chains on
``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``pclk``
(``scan_in[16]`` to ``scan_out[16]``), stitched by location after a first
global placement, and no chain ends on a synchronizer's first stage. With
about 16,000 flip-flops the clk chains hold about 1,000 each, which take
10 us to load at 100 MHz.

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both resets are
released, by case analysis. ``test_mode`` bypasses the reset synchronizers so
that the reset pins act directly.

Clock gates sit behind ``lsu_clock_gate`` (one ``ICGx2_ASAP7_75t_L`` each) on
the line-buffer beats, the write-back buffers, the store-buffer and
load-buffer entries, the bank read registers and the stage registers. Their
test enable is ``scan_en``, so all gates are open during shift.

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
model ORs its writes, so the project keeps models of both in
``sim/``. Both are characterized at the typical corner only. Timing takes them
with a 10% derate, and the figures that rest on them (clock-to-output, setup,
power) is an estimate.

The macro area is 16 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 11,236 + 1,445 =
12,680 um\ :sup:`2`.

Layer stack
-----------

M8 and M9 are removed for mask cost. A build-time script writes a copy of the
kit's technology LEF and routing set-up without M8, M9, V7, V8 and the vias
that use them, and changes nothing else, so the kit's decks still apply.
Signals and power share M1 to M7, pins are on M4 and M5, and the GDS holds no
shape above M7.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a 1.4:1 rectangle with its upper-right quarter notched
for the core's integer pipeline. The L's area is three quarters of the box.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Derivation
   * - Flip-flop area (estimate)
     - 16,000 x 0.3645 um\ :sup:`2` (``SDFHx1``) = 5,832 um\ :sup:`2`
   * - Cell area (estimate)
     - 5,800 of flip-flops + about 3,200 of logic (26,000 cells at about
       0.12 um\ :sup:`2`) = 9,000 um\ :sup:`2`
   * - Core area at 53%
     - (9,000 + 12,680) / 0.53 = 40,906 um\ :sup:`2`
   * - Die
     - The core is the L inset by a 2.16 um margin, so
       (1.4 H - 4.32)(H - 4.32) - 0.35 H\ :sup:`2` = 40,906. That gives
       H = 202.3 um and W = 283.3 um (276.3 x 197.4 um without the margin).
   * - Notch
     - W/2 x H/2 = 141.6 x 101.2 um
   * - Core arms
     - the upper arm is 137.3 x 101.2 um, the lower band 279.0 x 97.0 um

Utilization counts cells, taps and macros over the L. Trial synthesis sets the
final cell area and so the outline, and the run records in ``runs/`` hold the
figures of each run. The figures in this section are this document's
estimates until then.

The notch is blocked for cells, wires and pins on all layers.

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. A load reads a tag macro at I and drives
one data macro's address at T, the longest single-cycle path in the block. A
fill writes all eight banks in one cycle from the miss table's line buffers,
and both read crossbars gather from all eight banks.

* The eight banks stand as two-macro stacks (84 um tall) in facing pairs,
  pins toward a logic channel between them. Banks 0 to 3 fill the west side
  of the upper arm and banks 4 to 7 the west side of the lower band.
* The four tag macros sit at the inner corner of the L, the point closest to
  all banks and to both notch edges. They stand as two stacks of two (43.2 um),
  one for each port, facing each other across a 20 um channel that is centred
  under the notch's vertical edge, 10 um below the corner. The bank arbiter
  and both pipes' tag compare sit in that channel.
* Each pipe's I and R stages sit along its notch edge.
* The miss table's line buffers and the write-back buffers fill the lower
  band between the banks and the AXI pins, so that the 512-bit fill bus and
  the AXI registers are short.
* The APB slave and its synchronizers sit in the channel between the two bank
  groups at the middle of the west edge, next to the APB pins.

A bank stack is 2 x 42.0 = 84.0 um of macros and 2 x 4 um of halo, 92.0 um in
all. That leaves 9.2 um in the upper arm and 5.0 um in the lower band. Flush
with the top and bottom of the core, the two groups leave 198.0 - 2 x 84.0 =
30.0 um between macro edges, or 22.0 um outside the halos, for the channel at
the west edge. Across each arm, two facing pairs with 20 um channels take
4 x 16.72 + 2 x 20 = 106.9 um. In the upper arm that leaves 30.4 um east of
bank 3 for pipe 0's stages along the notch edge, the most crowded part of the
block. Each channel has 12 um of rows between the halos, for the logic at the
macro pins and the hold buffers that the macros' inputs need (about 50 ps at
each corner).

Macros block M1 to M4, so horizontal routes over them use M6 only. The
floorplan script places the macros by these rules and reports their
coordinates.

Keep-outs
~~~~~~~~~

* The notch holds no cells, wires or pins on any layer.
* Every macro has a 4 um halo free of cells.
* Macros stand flush with the core edges where the rows beside them would be
  too short for well taps, and each cell lies within 30 um of a tap.

Pins
~~~~

All pins are on M4 (on vertical edges) or M5 (on horizontal edges). The table
takes four tracks (0.192 um) a pin to show the length each group needs.

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 10 34

   * - Pins
     - Edge
     - Layer
     - Count
     - Length at 0.192 um
   * - ``req0_*``, ``ret0_*``
     - notch, vertical edge (101.2 um)
     - M4
     - 192
     - 36.9 um
   * - ``req1_*``, ``ret1_*``
     - notch, horizontal edge (141.6 um)
     - M5
     - 192
     - 36.9 um
   * - ``clk``, ``rst_n``
     - notch, next to the inner corner
     - M5
     - 2
     -
   * - ``m_axi_*``
     - bottom, east of the lower bank group
     - M5
     - 404
     - 77.6 um
   * - ``apb_*``, ``pclk``, ``presetn``, test ports
     - left, middle
     - M4
     - 79 + 36
     - 22.1 um

The 115 pins on the left edge fit the 30.0 um between the bank groups. The
905 pins in all follow the pin order file of the flow.

Power grid
----------

M1 rails, strapped on M2, join vertical M5 straps that also cross the
macros' M4 supply pins. Horizontal M6 straps join the M5 straps to vertical
M7 straps. M7 is the top layer. The grid's feed points sit on the M7 straps
every 20 um, and signoff reads them as the power sources.

Strap sizes
~~~~~~~~~~~

M6 and M7 both have a 0.064 um track pitch in the kit's technology LEF, and
the widths that its width table allows go up to 0.544 um. Next to a wire
wider than 0.032 um the spacing is 0.072 um, so a strap of width w blocks
the tracks whose centres lie within w/2 + 0.016 + 0.072 um of the strap's
centre. A 0.544 um strap blocks 11 tracks of M6 or M7, a 0.288 um strap
7 tracks, and a 0.12 um strap blocks 5 tracks of M5 (0.048 um pitch).

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Layer
     - Straps
     - Track share
     - Limit
   * - M7
     - 0.544 um, each rail every 20 um
     - 2 x 11 / (20 / 0.064) = 7.0%
     - 30%
   * - M6
     - 0.288 um, each rail every 5.4 um
     - 2 x 7 / (5.4 / 0.064) = 16.6%
     - 20%
   * - M5
     - 0.12 um, each rail every 5.4 um
     - 2 x 5 / (5.4 / 0.048) = 8.9%
     -
   * - M1, M2
     - 0.018 um rails on each row edge
     -
     -

Counted by width alone the shares are 5.4% (M7) and 10.7% (M6). The flow's
strap report measures the shares on the built grid. M6 is the only horizontal
layer over the macros, and it keeps 83% of its tracks for signals. The M6
straps are narrower and closer than the M7 straps so that the M5 segments
between them stay short (5.4 um).

IR drop
~~~~~~~

The limit is 3% of 0.7 V, 21 mV per rail. The estimate takes one current
density everywhere, that of a bank stack: two macros at 3 mW each over
16.72 x 84 um draw 6 mW / 0.7 V / 1,404 um\ :sup:`2` = 6.1 uA/um\ :sup:`2`,
taken as 6.25. Over the whole L that is 256 mA, more than twice the expected
draw of about 115 mA, so the figure is an upper bound. The expected draw is
56 mW of macros (3 mW per 256x64 and 2 mW per 128x64 macro) and about 25 mW of
logic, both estimates. The logic figure takes 16,000 flip-flops at about 1 fJ
of clock-pin energy a cycle (0.52 fJ rising and 0.43 fJ falling for
``SDFHx1`` in the typical Liberty) at 0.9 GHz, 14 mW before gating, about
7 mW for the clock wires and buffers, and about 5 mW for the logic. Each
segment is fed at both ends and loaded evenly, which gives a drop of I x R / 8.
Sheet resistances are those of the platform's RC set-up.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Element
     - Segment
     - Current
     - Drop
   * - M7 strap
     - 20 um between feed points, 0.737 ohm/um, serving 20 x 20 um
     - 2.5 mA
     - 4.6 mV
   * - V6
     - M6 to M7 crossing, 2 x 4 cuts of 8.2 ohm at a cut pitch of
       0.34 x 0.08 um
     - 0.68 mA
     - 0.7 mV
   * - M6 strap
     - 20 um between M7 straps, 1.318 ohm/um, serving 5.4 x 20 um
     - 0.68 mA
     - 2.2 mV
   * - V5
     - M5 to M6 crossing, at least 4 cuts of 11.8 ohm
     - 0.18 mA
     - 0.5 mV
   * - M5 strap
     - 5.4 um between M6 straps, 3.86 ohm/um, serving 5.4 x 5.4 um
     - 0.18 mA
     - 0.5 mV
   * - V2 to V4
     - one cut each, 46.2 ohm in all
     - 18 uA
     - 0.8 mV
   * - M1 and M2 rails
     - 5.4 um between M5 straps, 27.9 ohm/um together, serving 0.54 x 5.4 um
     - 18 uA
     - 0.3 mV
   * - Total
     -
     -
     - 9.7 mV

The block is flat, so the whole 3% belongs to it. The drop above the M7 feed
points belongs to the chip's grid and is outside this budget. The sum,
9.7 mV, assumes that all worst points lie on one path, which they do not,
and leaves 11.3 mV of the 21 mV. It rests on the macros' power
estimates and an estimated logic power. Signoff computes the drop from the
sustained workload's activity on the routed grid.

Clocking
--------

One ``clk`` tree reaches all registers and the 20 macros' clock pins. The
macros' clock pins are balanced with the registers, not on a separate
tree, so that the T stage's tag-to-data-macro path and the macros' hold checks
see little skew. Port registers on the notch and bottom edges stay within
signoff's bound on their offset from the mean clock arrival (for ASAP7, 5% of
the period or 30 ps). The ``pclk`` tree is small and lies in the west
channel. In shift both trees run at 10 ns, and all clock gates are open.

Timing budgets
--------------

The T stage is the longest path: tag macro, compare, arbitration and the
address of the farthest data macro in one cycle.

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
   * - wire to the farthest bank (bank 0, about 230 um from the tag
       channel), at about 0.5 ps/um with repeaters
     - 115
   * - data macro setup, 50 with 10% derate
     - 55
   * - setup uncertainty
     - 30
   * - 5% derate on the path (325 ps) and on the unshared clock branches
     - 30
   * - Total, of 1,111
     - 680

The remaining 431 ps cover pipe 1's allocation, which is decided after pipe
0's in the same cycle, and the comparisons against the previous cycle's
changes.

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
the pins. The fill path (line buffer, entry select, 512-bit bus to eight banks,
macro setup) is estimated at about 530 ps.

Throughput estimate
-------------------

The sustained workload offers a request on both ports every cycle, 70% loads,
on random aligned addresses in 16 KB of cached lines. The losses per cycle,
with X the accepted requests per cycle, are:

* load-to-load bank conflicts: both ports carry loads in 0.7 x 0.7 = 49% of
  cycles, and one bank in eight is shared, so 0.49 / 8 = 0.061 slots a cycle
  (same-word pairs, which share the read, are 1 in 256 of these),
* drain writes, which win over the pipes: 0.3 X stores drain a cycle, each
  taking one bank of eight, and 0.7 X loads meet them, so 0.7 X x 0.3 X / 8
  slots a cycle.

Drain reads take only idle bank cycles and cost nothing. With one slot lost
per conflict, X = 2 - 0.061 - 0.026 X\ :sup:`2` gives X = 1.85, above the 1.70
target. If a conflict cost two slots, X would be 1.72, so the ready rule that
looks at the state after the current cycle is needed for the margin. The
store buffer must also start one drain a cycle, since stores arrive at
0.3 x 1.85 = 0.55 a cycle. The estimate is arithmetic only. The testbench's
workload run measures the figure.
