Run R18: release 3.0's clock gates through the flow
===================================================

R18 took release 3.0's RTL (the 16 data-macro gates, the 8 bank read
register gates and the 2 fill beat gates, commit 363994e) through the whole
flow on eight threads, and fixed what each build showed before the release
build. The builds were judged at the tree, on global routes and, since the
flow takes about 12 minutes to its final layout, on the routed layout with
sign-off's ``slack``, ``electrical``, ``clocks`` and ``power`` checks at
1.000 ns.

Gate placement
--------------

In the first build the placer put each data macro's gate by the enable
logic. The gate then drove 41.6 fF of wire and pin with 276 ps of slew, and
the macro was clocked 100 ps after the registers that feed it. Hold repair
put up to seven buffers on each macro input, and the worst setup path at
the tree ran through them:

::

    324.56  clock network delay (propagated) at g_bank[0].u_bank.u_sram_way23.u_macro/clk
    224.51  clock network delay (propagated) at u_store_buffer.stage2_index[2]
     28.40 1090.93 v hold13088/Y (BUFx2_ASAP7_75t_R)        seven in a row
      0.87  slack (MET) at g_bank[0].u_bank.u_sram_way23.u_macro/wd_in[9]

``flow/macro_gates.tcl`` now holds each gate in a 3 x 2.16 um box just
outside the macro's halo at its clock pin, and the tree step hangs the
gate's clock pin on the input net of the nearest leaf buffer. At the tree
the macros' clock pins then saw 122 to 126 ps of slew, and the macros were
clocked 23 ps after the registers. The gates' enable paths had +65.5 to
+89.1 ps at 1.000 ns, and the chip-enable pins +102.4 ps or more, so the
review's finding P1 did not bind.

Spare reach
-----------

The floorplan check failed on the spare reach rule: a repair inverter in
the AXI band's bottom row lay 22.0 um from a ``BUFx4``, against the 21 um
of the plan. The plan had sited ten clusters in the band's upper half,
where the planner allows them, but the legalizer keeps cells that are not
in the band's group out of the band, and pushed those clusters up to 5 um
above it. A cluster sited in a region's box now joins that region's group,
so it stays at its site. The cluster plan is unchanged: 91 clusters, 1,456
cells, 148.6 um2, and the farthest logic cell lay 20.4 um from a kind.

Electrical and port checks
--------------------------

Sign-off's electrical check failed on two counts on the routed layout of
commit 4636b53:

::

    fail slew/func/SS: 6 pins over; worst scan_en_tree_0_213/A 0.3342 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: req0_store

The scan enable tree's upper level now uses ``BUFx8`` in place of
``BUFx4``. Timing repair had restructured the logic behind ``req0_store``
and hung a gate on the port's net, so each port net that carries one buffer
load after ``buffer_ports`` is held don't-touch. Held as well, the net of
``scan_en``, which drives the 19 buffers of its tree's upper level, reached
842 ps of slew, so the rule now skips a port net with more loads. The next
build (commit 487b3a3) passed every check of ``signoff/lsu.toml`` but
three: the committed views and the record, which a new layout moves, and
electrical, where its tree's first level, ``BUFx4``, gave 338 ps of slew at
five of the load buffer's clock gates' ``SE`` pins, so that level is
``BUFx6f`` now (commit 3b6acf7), and the build of that commit passed
sign-off's electrical and slack checks at 1.000 ns.

Routing guard
-------------

The route stage stopped a build before detailed routing when the slack on
global routes was below 5% of the period. On every 3.0 layout that slack
read 54 to 121 ps below the slack on extracted wires after detailed
routing:

.. list-table:: Setup at SS, 1.000 ns (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - On global routes
     - Extracted, first ECO round
     - Final layout
   * - first build with the gates held at the pins
     - -36.8
     - +26.7
     - +48.3
   * - commit 4636b53 (spare reach)
     - -48.1
     - +40.4
     - +39.9
   * - commit 3b1aaec (scan enable, ports)
     - -104.8, stopped
     - +15.9 (routed with the limit lifted)
     - +16.2
   * - commit 487b3a3 (port nets with one buffer load)
     - -30.2
     - +24.0
     - +31.7
   * - commit 3b6acf7 (scan enable's first level), run R19's layout
     - -19.7
     - +62.0
     - +62.0
   * - release 2.1 (run R14)
     - +30.4
     - +50.8
     - +52.6

The limit is now 15% of the period, set after the first three.

The clock tree
--------------

Every 3.0 build had a deeper clock tree than release 2.1's: a path depth of
6 to 8 against 5 to 6, 732 to 851 buffers against 601, and the registers
clocked at 221 to 241 ps against 182 to 201 ps. The gates stayed at 114 to
147 ps, so the tree reached the store buffer's gates 133 to 148 ps before
its last register (R14: 121 ps). The placement spreads the gated payload
registers further than release 2.1's did: a load-buffer slot's 48
registers spanned about 100 x 85 um against 38 x 43 um, and a store-buffer
entry's 112 about 160 x 80 um against 120 x 78 um. Each store-buffer gate
then drives three levels of buffers instead of two. The request ports'
budgets count from the registers' mean arrival, so the paths from
``req0_valid`` and ``req0_store`` to the store buffer's gate enables lost
what the tree gained, and are the worst paths at 1 GHz:

::

    246.88  clock network delay (propagated) at the mean, 450.00 input external delay
     29.32  996.65 ^ u_store_buffer.g_entry[7].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
     97.97  clock network delay (propagated) at u_store_buffer.g_entry[7].u_gate.u_cell/CLK
     16.24  slack (MET)

Trees built on commit 3b1aaec's placement with ``-max_skew 45``, with
``-max_sink_slew 100`` and with ``-clone_clock_gates`` were the same tree
(753 buffers, depth 6 to 8), so the tree's settings stay as they were. The
placement's spread of the gated groups is left open.

Power
-----

On commit 4636b53's routed layout the power at TT at 1.000 ns was
104.52 mW, against 143.63 mW for release 2.2 (run R16), and the data
macros' clock pins took 16.75 mW against 53.80. The release's figures
are in run R19's record.
