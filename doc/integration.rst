Argentino-LSU integration notes
===============================

The load-store unit is one flat hard block on ASAP7 with M1 to M7 only. Each
of the processor's four cores has one, placed against the core's integer
pipeline, which fills the notch of the block's L outline. This note gives what
you need to place, connect, clock, reset, test and power the block. The ports
and registers are specified in the `interface specification <interface.rst>`_
and the structure, floorplan and budgets in the `design specification
<plan.rst>`_. This note is for release 3.3. It has release 3.2's outline,
pins, macros, clock gates and spare plan, and mends three functional faults
of release 3.2 (the review table, L1 to L3) and the macros' timing check
derate (L4). It was laid out and signed off again, at both 1 GHz and the
specification's 900 MHz. Outside `Earlier releases`_, which says what
differs for releases 1.0 to 3.2, every figure in this note is release
3.3's, from commit ae03b69, and each measured figure names its run: R27,
the release's sign-off, or R28, whose final layout equals R27's byte for
byte. ``runs/`` keeps the records. The abstract is unchanged and the timing
models are new, so a top that was timed with release 3.2's models must be
timed again with those of release 3.3.

Outline and keep-outs
---------------------

The outline is a 1.4:1 box with its upper-right quarter notched. The origin
is the lower-left corner, and the L runs through these vertices (um):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Vertex
     - x
     - y
   * - 1
     - 0.000
     - 0.000
   * - 2
     - 275.184
     - 0.000
   * - 3
     - 275.184
     - 98.280
   * - 4
     - 137.592
     - 98.280
   * - 5
     - 137.592
     - 196.560
   * - 6
     - 0.000
     - 196.560

The bounding box is 275.184 x 196.560 um (54,090 um2) and the notch is
137.592 x 98.280 um. The L itself covers 40,567 um2. Inside a 2.16 um
margin (38,548 um2), the netlist's cells and the macros fill 53.5% of it
at the floorplan (run R28). The notch belongs to the integer
pipeline. The block has no cells, wires, pins or supply shapes in it on any
layer, and its abstract carries an OVERLAP obstruction of the L, so your
placer and router see the notch as free.

Inside the block, every layer from M1 to M7 is taken. The abstract blocks
each layer over the whole L, except for the pins and the M7 supply straps,
so route over the block on nothing and keep your wires to the notch and the
outside. The block keeps its own cells and rows 2.16 um inside its edges,
so your rows may abut the outline.

Pins
----

Pins sit on four edges, each group in the order of ``flow/pin_order.csv``,
which is part of the hand-off. The request and return registers of the
integer pipeline should stand at the notch edges, because the budget below
leaves them 450 ps of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 32 8 10 20

   * - Pins
     - Edge
     - Layer
     - Count
     - Span (um)
   * - ``clk``, ``rst_n``, then request and return port 1
     - notch, horizontal edge (y = 98.280), from the inner corner east
     - M5
     - 2 + 192
     - x 139.752 to 273.024
   * - request and return port 0
     - notch, vertical edge (x = 137.592), from the inner corner north
     - M4
     - 192
     - y 100.440 to 194.400
   * - AXI4 master
     - bottom (y = 0), east of the lower bank group
     - M5
     - 404
     - x 111.048 to 273.024
   * - APB, ``pclk``, ``presetn``, test ports
     - left (x = 0), between the bank groups
     - M4
     - 115
     - y 88.168 to 108.392

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What you provide
   * - ``clk``
     - The core clock, 1.000 ns (1 GHz) or slower, down to the
       specification's 1.111 ns (900 MHz), from the same tree as the integer
       pipeline and the L2 port, since the request, return and AXI ports are
       synchronous to it. 10 ns in scan shift.
   * - ``pclk``
     - The APB clock, 10 ns (100 MHz), with no phase relation to ``clk``.
       10 ns in scan shift.
   * - ``rst_n``
     - The clk domain's reset, active low. It may fall at any time. The
       block synchronizes its release, and ``clk`` must run for two edges
       after release to clear the logic.
   * - ``presetn``
     - The pclk domain's reset, active low, with the same rules on ``pclk``.
   * - ``test_mode``, ``scan_en``
     - Held at 0 in operation. Both 1 in scan shift, with both resets
       released.

The block's clock tree starts at the ``clk`` pin. Your tree must balance the
pin against the integer pipeline's and the L2 port's registers by the
insertion delay below, measured from the pin to the block's registers on
the routed block (run R28). The spare flip-flops are among the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS, mean (min to max)
     - TT, mean
     - FF, mean (min to max)
   * - ``clk`` to registers
     - 201.2 ps (186.2 to 220.1)
     - 149.0 ps
     - 119.6 ps (110.0 to 132.4)
   * - ``clk`` to macros
     - 215.4 ps (203.3 to 223.7)
     - 159.4 ps
     - 127.8 ps (118.4 to 133.8)
   * - ``pclk`` to registers
     - 109.8 ps (109.1 to 112.9)
     - 81.3 ps
     - 65.5 ps (64.8 to 68.2)

The macros are balanced with the registers. Each data macro is clocked
through its own clock gate, which is a sink of the tree as the registers'
gates are. At SS the 20 macros are clocked from 2.1 to 22.5 ps after the
registers' mean, the four tag macros from 2.1 to 10.3 ps and the 16 data
macros from 7.4 to 22.5 ps (run R28; the design specification, Clocking).
Both are inside the block and are not your tree's concern.

Each reset alone
~~~~~~~~~~~~~~~~

The two resets are independent. ``rst_n`` alone empties the cache, the
buffers and the miss table, drops every load that has not returned, and
returns the quotas to ``MISS_ENTRIES`` and the status to zero. The APB side
keeps working during it, and its accesses complete with PSLVERR. ``presetn``
alone returns the APB side to idle and abandons an access in progress, while
the cache, the buffers, the quotas and the request, return and AXI ports
keep working. The interface specification gives the full table, with the
ports during each reset.

Reset at power-up
~~~~~~~~~~~~~~~~~

#. Hold ``rst_n`` and ``presetn`` low, and the L2 port's ``ARESETn`` with
   ``rst_n``, while the supplies and both clocks settle.
#. Run ``clk`` and ``pclk`` for at least two edges each with the resets
   low, so that the synchronizers' stages hold reset.
#. Release ``presetn`` and ``rst_n`` in either order. Each is synchronized
   in the block, so neither needs to meet a clock edge.

The first request may be offered in the first ``clk`` cycle after the clk
domain leaves reset (the second rising edge at which ``rst_n`` is high).
Both readys are high then, and it is accepted at the end of that cycle.

The first APB access may start in the first ``pclk`` cycle after the pclk
domain leaves reset. It completes with PSLVERR, however, until the APB side
has seen the clk domain leave reset, which takes three or four ``pclk``
edges after that. At power-up, wait four ``pclk`` cycles after both resets
have ended before the first access that must succeed, or repeat an access
that ends with PSLVERR.

Reset the L2 port with ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave port of the L2 that faces the block must be reset whenever
``rst_n`` is, using ``rst_n`` or a copy of it as its ``ARESETn``. A reset of
the block forgets every outstanding read and write. If the L2 kept them, an R
beat of an old read would complete the new miss-table entry that reuses its
ID, and a B response would release a write-back buffer that holds a new line.
The block takes its AXI valids and readys low as soon as ``rst_n`` falls, so
the L2 sees no transfer from the edge where the reset arrives.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of
``clk`` (or ``pclk``) at the block's registers. The budgets are the same at
1 GHz and at 900 MHz, so at 1 GHz the block's side has 111 ps less. The block keeps its port
registers within 5% of the period of that mean, and your side must meet the
same figure against the same reference.

.. list-table::
   :header-rows: 1
   :widths: 26 20 22 32

   * - Ports
     - Outside, in and out
     - Clock
     - Driver and load assumed
   * - ``req*``, ``ret*``
     - 450 ps
     - ``clk``
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``m_axi_*``
     - 610 ps
     - ``clk``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``apb_*``
     - 5 ns
     - ``pclk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - every port in scan shift
     - 4 ns
     - its domain's clock
     - ``BUFx2_ASAP7_75t_L``, 10 fF

The port registers' clock arrivals measured at sign-off of release 3.3
(run R27) lie within 18.9 ps of the mean at SS. The bound is 50 ps in mode
``func`` at 1 GHz, 55.6 ps at 900 MHz and 500 ps in mode ``shift``.

The return ports have no ready, so your logic must take up to two returns in
each cycle. ``reqN_ready`` comes from a flip-flop and is valid early in the
cycle, but it can be low in any cycle.

The scheduler's load rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Keep each thread at no more than four loads outstanding. Offer a load of a
thread only while fewer than four of that thread's loads are outstanding,
counting each load from the cycle in which you first offer it until the edge
at which you take its return. Each thread has four load-buffer entries, so a
load that has to wait then always finds one free, and ready never falls for
the shared wait queue. If a thread goes beyond four, a fifth load that must
wait holds both ports low until its thread frees an entry, which for a miss
takes an L2 round trip, and every other thread's hits wait with it (finding
S4 of the review table).

With two threads streaming misses and six hitting, on an L2 that answers in
20 to 30 cycles, the hitting threads got 1,151 accesses per 1,000 cycles
under this rule and 492 without it at 900 MHz, and 1,160 and 502 at 1 GHz
(the ``miss_mix`` case of the bench's ``hazard`` run, in the sign-off of
run R27). Under the rule both readys were low only for the one-cycle bubble
of each fill.

Scan
----

Every flip-flop except the six of the three reset synchronizers is a scan
flip-flop. There are 17 chains, and none crosses a clock domain (lengths
from the floorplan check of run R28):

.. list-table::
   :header-rows: 1
   :widths: 24 24 18 34

   * - Chains
     - Ports
     - Clock
     - Length
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 642 (even chains) or 643 (odd chains) flip-flops
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 84 flip-flops

Shift at 100 MHz (10 ns) on both clocks, with ``scan_en`` and ``test_mode``
at 1 and both resets released. ``test_mode`` bypasses the reset
synchronizers so that the reset pins act directly, and ``scan_en`` opens
every clock gate. The kit's scan flip-flop has only an inverted output, so
each chain inverts the data from flip-flop to flip-flop. Loading the
longest chain takes 643 x 10 ns = 6.43 us. For capture, set ``scan_en`` to 0
and keep ``test_mode`` at 1.

Power
-----

The block's power grid tops out in vertical M7 straps, 0.544 um wide, which
are its supply pins in the abstract. There are 13 VDD and 14 VSS straps.
Each rail's straps are 19.968 um apart, and the two rails 9.984 um apart.
Connect your grid to them with feed points no more than 20 um apart along
each strap, which is what the block's drop below assumes. The straps take
16.2% of the M6 tracks and 7.2% of the M7 tracks (run R28; limits 20% and
30%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run R28)
     - At 1 GHz
     - At 900 MHz
   * - Static drop, fed every 20 um on the straps, VDD
     - 1.89% (13.2 mV)
     - 1.70% (11.9 mV)
   * - Static drop, VSS
     - 1.80% (12.6 mV)
     - 1.62% (11.4 mV)
   * - Power at TT, sustained workload
     - 103.5 mW
     - 93.3 mW
   * - of which leakage
     - 2.67 mW
     - 2.67 mW
   * - of which the 20 macros
     - 81.9 mW
     - 73.8 mW

The drop takes each macro's power as 3.34 mW (256x64) and 2.23 mW
(128x64) at 1 GHz, and 3 mW and 2 mW at 900 MHz, and the power rests on the
macros' typical-only views, so all these figures are estimates. The views
charge 1.345 pJ on each edge of a macro's clock, and the saving of the
data macros' clock gates is mostly that charge on the edges that the gates
stop. A real SRAM's power on a clock edge while it is deselected differs.
In a hierarchy the drops of the levels add. The specification allows 3% of
0.7 V (21 mV) per rail. At 1 GHz the block takes 1.89% (13.2 mV) of it on
VDD, 63% of the budget, so your grid from the bumps to the block's straps
must drop no more than 1.11% (7.8 mV) at the same activity.

Spare cells
-----------

The block carries clusters of spare cells in its base layers, so that a
logic fix found after the base masks are made can be wired in metal only. In
release 3.3 (run R28) each of the 91 clusters holds five ``NAND2x1``, three
``NOR2x1``, one ``NAND3x1``, two ``NOR3x1``, three ``INVx1`` and a
``BUFx4``, all LVT, and a ``TIELOx1`` that ties every input. The clusters
cover the rows, so every logic cell lies within 21 um of a spare gate of
each kind. 35 of the clusters also hold a register group: an ``SDFHx1``, an
``AO22x1`` that serves as its load-enable multiplexer, and two ``INVx1``.
Every logic cell lies within 33 um of a register group. The cells are named
``spare_NN_KIND_I`` and their tie net ``spare_NN_low_1``.

Every input of a spare gate is on the tie net and every output is free, so
the gates are on no scan chain and no clock net and draw no switching
power. The spare flip-flop is different. Its ``D`` is tied low, but its
clock pin hangs on a leaf net of the ``clk`` tree (or on a buffer of its
own beside a leaf buffer), its ``SE`` is on ``scan_en``, and it is a link
of a scan chain. It is clocked in every cycle and counted in the block's
clock and sequential power, and your scan patterns shift through it like
any other register. The spares are included in the netlist, the SPEF and
the GDS of the hand-off and in the block's power.

The spares are 1,596 cells of 153.1 um2, 1.77% of the 8,629 um2 of logic
cells in the final layout (1.82% of the 8,416 um2 of the placed design).
Every logic cell lies within 19.8 um of a spare gate of each kind and
30.8 um of each kind of the register group, in the placed and the final
layout (run R28). Release 2.2's fix took 38 of release 2.1's spares. A fix
that adds a register was made in metal on a copy of release 3.2's layout,
whose spare plan release 3.3 keeps, and not released (run R23). Releases
3.0 and 3.1 had the 1,456 tied spare gates of release 2.1's plan and no
spare flip-flop.

Programming the quotas
----------------------

The miss table has ``MISS_ENTRIES`` entries, 12 in this release. Every
thread's quota resets to ``MISS_ENTRIES``, so by default any thread may hold
the whole miss table. A quota is a cap and reserves nothing. To keep a
thread from being starved of misses by the others, lower the others' quotas
so that their sum leaves room for it.

#. Read ``CONFIG`` (0x2C) for ``MISS_ENTRIES``.
#. Write each ``QUOTA[t]`` (0x00 + 4t) with a value from 1 to
   ``MISS_ENTRIES``. A value outside that range gets PSLVERR and changes
   nothing.
#. Read the quotas back if you need to confirm them.

For example, quotas of 2 for threads 0 and 1 and 1 for threads 2 to 7 sum to
10 and keep the other two entries free for whichever thread misses next. A
quota can be changed while the block runs. Lowering it below a thread's
current count frees nothing, and the thread allocates again once it is under
the new value. A clk-domain reset returns every quota to ``MISS_ENTRIES``,
so program them again after it.

After an AXI error, read ``STATUS`` (0x20). If bit 0 is set, read
``ERROR_ADDRESS_LOW`` (0x24) and ``ERROR_ADDRESS_HIGH`` (0x28) for the line,
then write 1 to bit 0 so that the next read error is captured. Bit 1 reports
write errors, which carry no address.

Coherence
---------

The block keeps no coherence with the other cores' units. It assumes that
the L2 copy of a line it caches changes only through its own write-backs.
Data that two cores write must therefore stay out of memory that their units
cache, or be handed over by software that knows this.

Known limits
------------

These limits stand at hand-off, each with its figure in the run named
above.

- A thread scheduler that lets one thread go beyond four loads outstanding
  can hold both request ports low for an L2 round trip (finding S4, see
  `The scheduler's load rule`_).
- The worst hold slack of the block is +11.3 ps at FF, against the flow's
  stated margin of 10 ps. Flat timing of a top level can read hold inside a
  block 4 to 6 ps worse than the block alone, so time the block flat with
  its SPEF at the top's sign-off.
- The SRAM macros have typical views only, and the kit has no layout of
  them, so the GDS holds them as empty black boxes (see `Estimates`_).
- The router's own check marks each of the 386 pins on the notch edges as
  touching the obstruction that covers the notch, 772 markers in all.
  Sign-off's routing check and the DRC deck find nothing there. Your
  router may mark the same pins when it reads the abstract.
- The abstract's OVERLAP obstruction needs a layer of type OVERLAP in the
  top's technology LEF (see `Hand-off views`_).

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views/``, and ``make signoff`` rebuilds everything from a clean
checkout first. The abstract and the two timing models are also committed in
``views/``, and the sign-off proves them equal to a fresh build. GDS,
netlist, SPEF and SDC stay build products.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Notes
   * - GDS
     - ``lsu.gds``
     - merged with the kit's cell layouts, no shape above M7. The kit has
       no layout of the SRAM macros, so their 20 instances are empty
       black boxes that your merge must fill.
   * - LEF
     - ``lsu.lef`` (committed)
     - abstract with ``SIZE`` the bounding box, the L as an OVERLAP
       obstruction, each layer blocked over the L, the signal pins on M4
       and M5 in the pin order and the supply pins on the M7 straps
   * - Liberty
     - ``lsu_slow.lib``, ``lsu_fast.lib`` (committed)
     - one per sign-off corner, each written in a session of its own from
       the functional constraints without driving cells
   * - netlist
     - ``lsu.v``
     - routed netlist with the scan chains stitched, without fill and tap
       cells
   * - SPEF
     - ``lsu_slow.spef``, ``lsu_fast.spef``
     - extracted parasitics of the routed block at each corner
   * - SDC
     - ``lsu_func.sdc``, ``lsu_shift.sdc``
     - each mode's constraints as the routed database reads them, with
       the reference pins of the port budgets named

The abstract's OVERLAP obstruction needs a layer of type OVERLAP in your
technology LEF. The kit's technology LEF has that definition commented out,
so add it to the copy that your top reads. ``make views-check`` reads the
abstract into the router in a small top, places it and lists its pins by
edge and layer against the pin order, and reads both timing models into
the timer.

The same target compares each model with flat timing of the routed block on
the same constraints and the finishing stage's parasitics, which are
extracted as sign-off extracts them. Flat timing is OpenSTA's. Figures are
flat, model and model minus flat, in ps, at the worst port of each kind,
from the views check of run R28:

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - Corner
     - Figure
     - ``clk``: flat, model, difference
     - ``pclk``: flat, model, difference
   * - SS
     - input setup
     - 241.1, 243.0, +1.9
     - 368.8, 369.9, +1.1
   * - SS
     - input hold
     - 141.4, 147.8, +6.5
     - 46.0, 46.0, 0.0
   * - SS
     - latest output
     - 564.5, 565.2, +0.7
     - 584.7, 584.8, +0.1
   * - SS
     - earliest output
     - 284.9, 284.9, 0.0
     - 191.3, 191.3, 0.0
   * - FF
     - input setup
     - 133.4, 138.0, +4.6
     - 166.6, 167.4, +0.8
   * - FF
     - input hold
     - 86.6, 86.8, +0.2
     - 32.6, 35.9, +3.3
   * - FF
     - latest output
     - 340.9, 340.5, -0.4
     - 319.3, 319.0, -0.3
   * - FF
     - earliest output
     - 162.4, 162.3, -0.1
     - 107.0, 107.0, 0.0

At every port the model is at most 1.2 ps optimistic against either flat
timing, at the slow corner, and the views check allows 2 ps. It is more
pessimistic than OpenSTA's flat timing on some inputs, up to 17.0 ps on
setup (``req1_wdata[25]``) and 34.8 ps on hold (``req1_wdata[39]``), both
at SS. Against the router's own flat timing, whose timer writes the model,
every port is within 1.2 ps, so those gaps lie between the two timers. Ports
whose flat paths are maximum-delay bounds (``rst_n``, ``presetn``,
``scan_in``, ``scan_out``) are left out of the table, because the model
turns them into clock checks.

Earlier releases
----------------

Releases 2.0 to 3.3 keep the outline, the pins and their order, so their
abstract is the same file as that of releases 1.0 and 1.1,
``views/lsu.lef``, and the block drops into a floorplan made for them.
Releases 2.0, 2.1 and 3.0 to 3.3 were each laid out anew, and release 2.2
changes release 2.1's wiring on M1 to M4. Each release's netlist,
parasitics and timing models are therefore its own, and a top that was
timed with an earlier release's models must be timed again with those of
release 3.3. Release 3.2 has the faults L1 to L3 of the review table, which
release 3.3 mends, and its macros' timing checks took no derate (L4).
Releases 1.0 to 2.2 clock every macro in every cycle. At TT
on the sustained workload they draw 129.4 to 129.75 mW at 900 MHz, and
releases 2.0 to 2.2 143.6 to 143.9 mW at 1 GHz (estimates). Release 3.0
draws 94.2 mW at 900 MHz and 104.5 mW at 1 GHz, and releases 3.1 to 3.3
draw 93.3 mW and 103.5 mW. Release 3.0's placement was spread (run R20), and
its layout has 9,144.4 um2 of standard cells and 744,096 um of wire, where
release 3.1's has 8,793.8 um2 and 680,927 um, release 3.2's 8,807.3 um2 and
690,803 um, and release 3.3's 8,782.3 um2 and 671,140 um (run R27).

.. list-table::
   :header-rows: 1
   :widths: 9 11 11 11 11 11 12 12 12

   * - Item
     - 1.0 (R8, commit c73cbf9)
     - 1.1 (R10, commit b69c2ae)
     - 2.0 (R13, commit 4cef891)
     - 2.1 (R14, commit 1980d1e)
     - 2.2 (R16, commit cd10500)
     - 3.0 (R19, commit ad97078)
     - 3.1 (R21, commit 9e5a3d7)
     - 3.2 (R24, commit f71673b)
   * - Core clock signed off
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns, and 1.111 ns
     - 1.000 ns, and 1.111 ns
     - 1.000 ns, and 1.111 ns
     - 1.000 ns, and 1.111 ns
     - 1.000 ns, and 1.111 ns
     - 1.000 ns, and 1.111 ns
   * - Stray R beats
     - written into the cache
     - dropped (interface specification, Stray read beats)
     - dropped, as 1.1
     - dropped, as 1.1
     - dropped, as 1.1
     - dropped, as 1.1
     - dropped, as 1.1
     - dropped, as 1.1
   * - A load after a failed fill
     - returns way 0 of its set
     - as 1.0
     - as 1.0
     - as 1.0
     - its own buffered stores' bytes, zero elsewhere (interface
       specification, AXI error responses)
     - as 2.2
     - as 2.2
     - as 2.2
   * - Data macros' clocks
     - every cycle
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - gated, and clocked 48 to 74 ps after the registers' mean at SS
     - gated, and clocked 2.8 to 19.0 ps after the registers' mean at SS
     - gated, and clocked 1.5 to 12.7 ps after the registers' mean at SS
   * - ``clk`` mean arrival at SS
     - 194.3 ps
     - 194.3 ps
     - 187.7 ps
     - 178.7 ps
     - 178.7 ps, release 2.1's tree
     - 219.0 ps
     - 196.5 ps
     - 194.0 ps
   * - Spare cells
     - none
     - none
     - none
     - 91 clusters (`Spare cells`_)
     - as 2.1, 38 spares taken by the fix
     - as 2.1, all tied
     - as 2.1, all tied
     - 91 clusters, 35 of them with a register group
   * - Timing models
     - ``views/`` at its commit
     - ``views/1.1/`` at its commit
     - ``views/`` at its commit
     - ``views/`` at its commit
     - ``views/`` at its commit
     - ``views/`` at its commit
     - ``views/`` at its commit
     - ``views/`` at its commit

Release 1.1 was release 1.0 with one functional ECO in the miss table, and
every later release has the same fix in its RTL. The rule under `Reset the
L2 port with rst_n`_ stands for all of them: a beat is dropped only while no
entry awaits its ID, and a beat of an old read that names an entry which
has raised ``m_axi_arvalid`` for a new AR is taken as that read's.

Estimates
---------

The SRAM macros have typical views only, so every figure that rests on them
stays an estimate through sign-off. That covers their clock-to-output,
setup and hold, the 3 mW and 2 mW of each macro, and the drop and power
above, which include them. Sign-off derates their arcs by 10% at both
corners. The Liberty views carry these arcs, so your timing of a path that
ends inside the block at a macro, or starts at one, is an estimate too.
