Argentino-LSU integration notes
===============================

The load-store unit is one flat hard block on ASAP7 with M1 to M7 only. Each
of the processor's four cores has one, placed against the core's integer
pipeline, which fills the notch of the block's L outline. This note gives what
you need to place, connect, reset and program the block. The ports and
registers are specified in the `interface specification <interface.rst>`_ and
the structure, floorplan and budgets in the `design specification
<plan.rst>`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What you provide
   * - ``clk``
     - The core clock, 1.111 ns (900 MHz), from the same tree as the integer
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

The two resets are independent. What each one clears, and what the ports do
during it, is in the interface specification.

Reset the L2 port with ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave port of the L2 that faces the block must be reset whenever
``rst_n`` is, using ``rst_n`` or a copy of it as its ``ARESETn``. A reset of
the block forgets every outstanding read and write. If the L2 kept them, an R
beat of an old read would complete the new miss-table entry that reuses its
ID, and a B response would release a write-back buffer that holds a new line.
The block takes its AXI valids and readys low as soon as ``rst_n`` falls, so
the L2 sees no transfer from the edge where the reset arrives.

Outline and pins
----------------

The outline is a 1.4:1 box with its upper-right quarter notched. The die is
275.184 x 196.560 um with a 137.592 x 98.280 um notch, and the cells and
macros fill 53.1% of the L inside a 2.16 um margin. The abstract carries the
L as its boundary. The notch is outside the block, with no cells, wires or
pins of the block on any layer. The origin is the lower-left corner, so the
notch's edges are at x = 137.592 um and y = 98.280 um.

.. list-table::
   :header-rows: 1
   :widths: 30 32 8 10 20

   * - Pins
     - Edge
     - Layer
     - Count
     - Span (um)
   * - ``clk``, ``rst_n``, then request and return port 1
     - notch, horizontal edge, from the inner corner east
     - M5
     - 2 + 192
     - x 139.752 to 273.024
   * - request and return port 0
     - notch, vertical edge, from the inner corner north
     - M4
     - 192
     - y 100.440 to 194.400
   * - AXI4 master
     - bottom, east of the lower bank group
     - M5
     - 404
     - x 111.048 to 273.024
   * - APB, ``pclk``, ``presetn``, test ports
     - left, between the bank groups
     - M4
     - 115
     - y 88.168 to 108.392

The pin order within each edge is the flow's pin order file, which is part of
the hand-off. The integer pipeline's request and return registers should stand
at the notch edges, because the budget below leaves them 450 ps of the
cycle.

The block's power grid tops out in vertical M7 straps, 0.544 um wide, which
are its supply pins. There are 13 VDD and 14 VSS straps. Each rail's straps
are 19.968 um apart, and the two rails 9.984 um apart. Connect your grid to
them with feed points no more than 20 um apart along each strap. That is what
the block's static drop of at most 3% assumes, and the drop of your grid comes
on top of it.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of
``clk`` (or ``pclk``) at the block's registers. The block keeps its port
registers within 30 ps of that mean, so your side must meet the same figure
against the same reference.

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

The return ports have no ready, so your logic must take up to two returns in
each cycle. ``reqN_ready`` comes from a flip-flop and is valid early in the
cycle, but it can be low in any cycle.

Programming the quotas
----------------------

The miss table has ``MISS_ENTRIES`` = 12 entries. Every thread's quota resets
to 12, so by default any thread may hold the whole miss table. A quota is a cap and reserves nothing. To keep a
thread from being starved of misses by the others, lower the others' quotas
so that their sum leaves room for it.

#. Read ``CONFIG`` (0x2C) for ``MISS_ENTRIES``, which reads 12.
#. Write each ``QUOTA[t]`` (0x00 + 4t) with a value from 1 to 12. A value
   outside that range gets PSLVERR and changes nothing.
#. Read the quotas back if you need to confirm them.

For example, quotas of 2 for threads 0 and 1 and 1 for threads 2 to 7 sum to
10 and keep two entries free for whichever thread misses next. A quota can be changed while the block runs. Lowering it below a
thread's current count frees nothing, and the thread allocates again once it
is under the new value. A clk-domain reset returns every quota to 12, so
program them again after it.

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

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views/``, and ``make signoff`` rebuilds everything from a clean
checkout first. Nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Notes
   * - GDS
     - ``lsu.gds``
     - merged with the macros' layouts, no shape above M7
   * - LEF
     - ``lsu.lef``
     - abstract with the L boundary and pins on M4 and M5
   * - Liberty
     - ``lsu_slow.lib``, ``lsu_fast.lib``
     - one per sign-off corner, each written in a session of its own
   * - netlist
     - ``lsu.v``
     - routed netlist with the scan chains stitched, without fill and tap
       cells
   * - SPEF
     - ``lsu_slow.spef``, ``lsu_fast.spef``
     - extracted parasitics of the routed block at each corner
   * - SDC
     - ``lsu.sdc``
     - the block's functional-mode constraints, written from the routed
       database. The shift-mode constraints are
       ``constraints/lsu_shift.sdc`` in the repository.

Estimates
---------

Trial synthesis measured the cell counts and the cell area, and the outline
above follows from them (the trial synthesis record in ``runs/``). The first
full sign-off (the first layouts record in ``runs/``) measured the routed
block. The drop and the power are taken at the sustained workload's
activity.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Measured
   * - Setup slack, functional mode, SS
     - +47.5 ps
   * - Hold slack, worst corner (FF)
     - +7.5 ps
   * - Static drop, worst rail
     - 12.4 mV, 1.77% of 0.7 V
   * - Power, SS
     - 130.0 mW, of which 107.3 mW are the macros' estimates

The testbench's workload run measured 1,809 accesses per 1,000 cycles
against the 1,700 of the specification.

Every figure that rests on the SRAM macros stays an estimate through
sign-off, because their models are typical-only. That covers their
clock-to-output and setup, the 3 mW and 2 mW power of each macro, and the
drop and power above, which include them.

The Liberty views carry the macros' typical-only arcs, so your timing of paths
that end inside the block near a macro is an estimate too.
