Run R11: the deficit at 1 GHz
=============================

R11 measured how far release 1.1 is from the 1 GHz grade before anything
was changed for it. The RTL was release 1.1's, with its miss-table fix
folded into ``rtl/`` (commit fbe8b2e), and the flow and its settings were
release 1.1's: scan flip-flops, clock gates, 5% derates and 30 ps setup
uncertainty. Only the constraints changed, to ``constraints/lsu_func_1ghz.sdc``
(commit fc88be4), which sets the core clock to 1,000 ps and keeps the port
budgets at their absolute figures. Synthesis and placement ran on eight
threads, and ``make path-classes`` timed the placed database at SS with ideal
clocks and placement parasitics.

Deficit at placement
--------------------

Synthesis gave 48,920 cells with 10,311 flip-flops and 6.3% SLVT. Its own
estimate of the layout missed the clock by 1 ps, and before any repair its
slack was -113.9 ps with a TNS of -46.6 ns. After placement, the flow's
report gave:

::

    WNS -90.4 ps
    TNS -8419.1 ps
       -90.4  u_store_buffer.start[1]$_SDFFE_PP0P_/QN  u_store_buffer.started[7]$_SDFFE_PP0P_/D
       -72.2  u_store_buffer.start[1]$_SDFFE_PP0P_/QN  g_bank[1].u_bank.u_sram_way01.u_macro/ce_in

Each class below is a set of ``-from``, ``-through`` and ``-to`` queries in
``flow/path_classes.tcl``. Classes overlap where a path meets two of them,
and the load-buffer class takes every path that starts or ends in the load
buffer, drain-start paths among them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Class
     - Worst (ps)
     - Endpoints below 0
     - Worst path
   * - AXI ports
     - -0.1
     - 1
     - ``m_axi_wready`` to ``u_writeback.m_axi_wdata[76]``
   * - request and return ports
     - +24.1
     - 0
     - ``req0_valid`` to a store entry's address
   * - hit path into the data macros
     - +19.7
     - 0
     - tag macro output to bank 1's ``ce_in``
   * - miss-table match
     - +52.2
     - 0
     - store-buffer valid to an entry's victim tag
   * - fill write into the banks
     - +62.4
     - 0
     - ``u_miss_table.r_id_q[0]`` to bank 1's ``we_in``
   * - read crossbars
     - -2.5
     - 2
     - bank 5's half select to its read register
   * - store-buffer forward
     - +3.2
     - 0
     - ``match_q[11]`` to pipe 1's D register
   * - store-buffer drain start
     - -90.4
     - 393
     - ``start[1]`` to ``started[7]``
   * - load buffer
     - -48.9
     - 231
     - ``start[1]`` to the wait queue's tag
   * - APB and reset
     - +202.0
     - 0
     - quota register to a store entry's state
   * - all
     - -90.4
     - 420
     - TNS -8,419 ps

Cause
-----

All but 27 of the 420 failing endpoints start at the store buffer's drain
pointer ``start``. It indexed every field of the entry to start (valid,
state, started, blocked slots, address, way, bytes) through 8:1 muxes, the
muxed address then fed 37-bit compares against the drain stages and the
fill beat, and the result went through the bank arbiter into the pipes'
grants, the banks' enables and the load buffer's wait queue. The pointer's
three bits drove several hundred mux inputs, so the path spent 250 ps
before its first compare:

::

     69.8   69.8 v u_store_buffer.start[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
     50.3  120.1 ^ u_store_buffer._08816_/Y (INVx1_ASAP7_75t_SL)
     ...
     44.8  251.4 ^ rebuffer3572/Y (BUFx3_ASAP7_75t_SL)          17 loads
     ...
     13.3  596.0 ^ u_store_buffer._15652_/Y (INVx2_ASAP7_75t_SL)  drain read request
     ...
     57.6  990.8 v g_bank[1].u_bank._419_/Y (AO21x2_ASAP7_75t_SL)
      1.4  992.2 v g_bank[1].u_bank.u_sram_way01.u_macro/ce_in

The store-buffer forward path, at +3.2 ps, had the same shape: the writers
of each byte were rotated by the head pointer, the youngest was picked, the
head was added back (a full adder on the path) and the sum selected the
data.

The unchanged flow to the end
-----------------------------

The same database was taken on through the clock tree, routing, the ECO
stage and finishing, to see what the flow's repair makes of the deficit.
The repair after the tree closed it: setup +17.0 ps on placement
parasitics, +10.0 ps on global routes and +33.0 ps after the ECO stage on
extracted wires, with hold +12.7 ps at FF. ``signoff run
signoff/lsu_1ghz.toml --only slack,electrical,clocks`` passed all three
on that layout, with +32.8 ps of setup at SS and +12.7 ps of hold at FF. The repair paid for the
deficit in cells and threshold voltage: 59,501 placed cells (59,382 in
release 1.1) and 12.3% SLVT (1.5%). On the final layout the worst class was
the AXI inputs, at +32.9 ps on ``m_axi_arready``, then the request ports at
+33.6 ps and the load buffer at +58.2 ps.

The deficit is therefore met by the unchanged flow, but at placement it
sits in one unit's structure, and the flow's repair hides it with SLVT and
buffers. Run R12 takes it out of the RTL.
