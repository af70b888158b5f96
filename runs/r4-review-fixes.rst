Run R4: the second review's fixes
=================================

R4 took the RTL of commit 2a5813d, which discards the stores of a failed
fill (S8) and adds a reset synchronizer on ``pclk`` for ``rst_n`` (S11),
through synthesis, the whole flow and the whole sign-off. The floorplan,
constraints and flow scripts are those of R3. Synthesis and every stage ran
on eight threads: placement in 1 minute, clock tree to the final database in
3.5 minutes. The sign-off took 44 minutes with ``-j 8`` and ended in
``SIGNOFF PASS lsu: 28 passed`` (all lines in ``runs/r4-signoff.txt``); it
was run with ``--record``, so ``runs/signoff.csv`` now holds R4's figures.

What changed
------------

The RTL gained 101 cells and 4 flip-flops over R3: two discard flags in the
drain pipeline and the two flip-flops of the third reset synchronizer, whose
select adds four kept gates. The synthesis estimate fell from +45.7 ps to
-2.6 ps with ideal clocks, on a drain-read path from the store buffer's
``start`` pointer to a data macro's chip enable, which the change does not
touch. Placement repair took it back::

    Placed timing, slow corner, ideal clocks, placement parasitics
    WNS 16.9 ps
        16.9   u_store_buffer.start[2]$_SDFFE_PP0P_/QN   u_load_buffer.queue_tag[3]$_DFFE_PP_/D
        42.2   u_store_buffer.start[2]$_SDFFE_PP0P_/QN   g_bank[3].u_bank.u_sram_way01.u_macro/ce_in

Global routing ended without overflow at -14.3 ps, and the routed database
at +24.4 ps in the flow's own report. Sign-off, with its extraction, read
+49.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Synthesized cells, flip-flops
     - 48,611, 10,306
     - 48,712, 10,310
   * - Setup slack, func, SS / TT / FF (ps)
     - +47.5 / +219.8 / +275.7
     - +49.3 / +215.3 / +268.1
   * - Hold slack, func, SS / TT / FF (ps)
     - +33.3 / +16.7 / +7.5
     - +28.7 / +13.7 / +4.8
   * - Setup slack, shift, SS (ps)
     - +232.4
     - +268.7
   * - Clock latency and skew, clk, SS (ps)
     - 187 and 35
     - 198 and 41
   * - Port register offset from the mean arrival, worst of both modes (ps)
     - 23.2
     - 30.1 in shift, against 500; 17.3 in func, against 55.6
   * - Static drop, worst rail
     - 12.4 mV, 1.77%
     - 12.3 mV, 1.76%
   * - Power at the workload, SS
     - 130.0 mW
     - 129.5 mW
   * - Placed cells, cell area
     - 61,456, 8,933 um2
     - 62,417, 8,977 um2
   * - Strap share of tracks, M6 and M7
     - 16.2% and 7.2%
     - 16.2% and 7.2%
   * - SLVT share of cells
     - 3.8%
     - 3.2%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 100% and 99.4%
     - 100% and 99.7%

The worst hold path at FF is now an AXI read-data input into its pin
register (``m_axi_rdata[81]`` to ``u_miss_table.r_data_q[81]``, +4.8 ps),
where R3's was +7.5 ps. It passes, with a margin about the 4 to 6 ps that
hold inside a block can lose in a top level's flat timing.

Left out or unchecked: the macros' timing and power rest on typical-only
views with a 10% derate, so every path through a macro and the drop figure
are estimates. The deck ran on 112 of the die's 560 windows. The router's
own checker still marks the 772 notch-edge pins, and sign-off's routing
check finds none. Mutant survivors 18 to 21, 98, 103 and 104 remain.
