Run R12: the store buffer's selects and the hold buffers on port paths
======================================================================

R12 took the two causes that run R11 found into the RTL and the flow, one
at a time, and judged each at placement and then on the routed layout. All
builds ran on eight threads from the same constraints as R11.

Drain start
-----------

In R11, 393 endpoints failed from the drain pointer ``start``, whose
entry muxes came ahead of the compares. Each entry of the store buffer now
forms its drain terms side by side (ready to drain, discarded, full, in
flight, in the replayed load's bank), and a one-hot decode of ``start``
picks them in one AND-OR level after the compares. The start entry's bank,
set and way are picked the same way. With this change alone, the placed
design had:

::

    WNS -60.1 ps
    TNS -2360.4 ps
    store-buffer drain start   -11.8 ps, 1 endpoint below zero (R11: -90.4 ps, 393)
    load buffer                -60.1 ps, 122 (R11: -48.9 ps, 231)

The tree's repair reached +37.4 ps on placement parasitics, but on global
routes setup fell to -56.6 ps and the flow stopped before detailed routing.
The path was the store-buffer forward, which R11 had at +3.2 ps:

::

    253.81  clock network delay (propagated) at match_q[7]
     47.03  901.01 v u_store_buffer._14432_/SN (FAx1_ASAP7_75t_L)   head added back
     41.73 1203.67 ^ hold15682/Y (BUFx4_ASAP7_75t_R)
     26.04 1229.71 ^ hold16271/Y (BUFx2_ASAP7_75t_R)
    -56.63  slack (VIOLATED) at g_pipe[0].u_pipe.d_q[44]

Forwarded bytes
---------------

For each byte, the forward rotated the writers by the head pointer, picked
the youngest, added the head back and muxed the data by the sum. Each byte
now picks its youngest older writer one-hot, against a matrix of which
entries are younger than which, which depends on the head alone and so
settles while the writers are formed. With no writer the head's byte is
taken, as before, so the output is the same in every case.

Neither change adds a register or moves a cycle. The equivalence check
proved the netlist synthesized from the release 1.1 RTL equal to the new
RTL (``EQUIVALENT (exit 0)``, registers free, scan_en held at 0), and the
bench, coverage and mutant checks passed (30 of 30 mutants, 18 of 20 in
control logic; see the README on survivor 102). Synthesis gave 49,679
cells, 759 more than R11.

.. list-table:: Placed, SS, ideal clocks
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - R11 (ps, below 0)
     - Drain start only
     - Both changes
   * - AXI ports
     - -0.1, 1
     - -34.5, 7
     - +48.3, 0
   * - request and return ports
     - +24.1, 0
     - +65.3, 0
     - +16.2, 0
   * - hit path into the data macros
     - +19.7, 0
     - -2.7, 1
     - +80.2, 0
   * - miss-table match
     - +52.2, 0
     - +46.4, 0
     - +39.2, 0
   * - fill write into the banks
     - +62.4, 0
     - +150.7, 0
     - +57.5, 0
   * - read crossbars
     - -2.5, 2
     - +100.0, 0
     - +154.9, 0
   * - store-buffer forward
     - +3.2, 0
     - not measured
     - -24.8, 2
   * - store-buffer drain start
     - -90.4, 393
     - -11.8, 1
     - -4.3, 1
   * - load buffer
     - -48.9, 231
     - -60.1, 122
     - -43.4, 36
   * - all: WNS, endpoints, TNS
     - -90.4, 420, -8,419
     - -60.1, 146, -2,360
     - -43.4, 36, -376

The forward class counts every path from the store entries, ``match_q``
and ``head`` to any pipe register. With both changes its two failing
endpoints are the pipes' ``ready_q`` from an entry's address, the store
room test, not the forwarded data, whose worst path had +38.0 ps. The
remaining failures all end at ``ready_q`` or the store buffer's blocked
slots and start at the load buffer's staged replay, which crosses the drain
start, the bank arbiter and the load buffer's queue in one cycle. The
flow's repair after the tree closed them (+31.5 ps), and global routes gave
+8.9 ps.

Hold buffers on port paths
--------------------------

After the ECO stage the layout had +21.6 ps of setup and +13.1 ps of hold
at FF. Every class but the AXI ports had 71 ps or more. The worst path,
``m_axi_arready`` to ``u_miss_table.ar_valid_q``, carried three hold
buffers (85 ps at SS) that hold repair before routing had put there, while
on extracted wires its hold slack at FF was +47.8 ps:

::

    44.1  1008.2 ^ u_miss_table._15651_/Y (AO21x1_ASAP7_75t_R)
    28.7  1050.5 v hold14255/Y (BUFx2_ASAP7_75t_R)
    28.3  1078.8 v hold14256/Y (BUFx2_ASAP7_75t_R)
    28.2  1107.0 v hold14510/Y (BUFx2_ASAP7_75t_R)
    21.1  slack (MET)

Of 1,543 hold buffers, four sat on setup paths below 50 ps. The ECO stage
now takes back such buffers once the margins hold, where each corner keeps
the 10 ps hold margin and 5 ps more; the buffers on one endpoint's worst
hold path share that budget. It took back three (two of the three on
``ar_valid_q``, and one on ``m_axi_wdata[73]``), routed their nets again,
and timed the result on a new extraction:

::

    eco: round 2, setup slack 21.6 ps, hold slack 32.2 ps slow and 13.1 ps fast
    eco: hold14255 on a setup path of 21.6 ps is taken back
    eco: hold14256 on a setup path of 21.6 ps is taken back
    eco: hold14643 on a setup path of 28.9 ps is taken back
    eco: round 3, setup slack 36.1 ps, hold slack 32.2 ps slow and 13.1 ps fast

.. list-table:: Routed and extracted, SS, after the ECO stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - R11 flow (ps)
     - Both changes (ps)
     - And hold recovery (ps)
   * - AXI ports
     - +32.9
     - +21.1
     - +35.5
   * - request and return ports
     - +33.6
     - +71.1
     - +71.1
   * - hit path into the data macros
     - +109.7
     - +84.3
     - +84.3
   * - miss-table match
     - +32.9
     - +21.1
     - +77.3
   * - store-buffer forward
     - +90.8
     - +121.2
     - +121.2
   * - store-buffer drain start
     - +104.3
     - +125.0
     - +125.0
   * - load buffer
     - +58.2
     - +116.5
     - +116.5
   * - setup, hold at FF
     - +33.0, +12.7
     - +21.6, +13.1
     - +36.1, +13.1
   * - placed cells, SLVT
     - 59,501, 12.3%
     - 58,383, 13.1%
     - 58,380, 13.1%

The miss-table class includes the ``m_axi_arready`` paths, which is why it
follows the AXI class. The worst path is now ``m_axi_wready`` into the
write-data registers: the input arrives 610 ps into the cycle and fans out
to the 128 data registers, the last beat and the valid, and 57 such
endpoints lie between +35 and +80 ps. The logic between the pin and the
registers is one OR, one AND and the data mux; the rest is the fan-out
tree and the clock derates on a path that shares no clock branch with its
launch.

What was not tried: moving the write-data registers' clocks later within
the 50 ps that sign-off allows a port register, and a second W register
that would take ``m_axi_wready`` off the data registers' enables, which
would change when the W beats are loaded and so needs a review first.
