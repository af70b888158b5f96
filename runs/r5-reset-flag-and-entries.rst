Run R5: the APB reset flag and the waiting-load rule
====================================================

R5 took the RTL of commit 8fbe47f through synthesis, the whole flow and the
whole sign-off. Against R4 it has two RTL changes, each named by the case that
called for it:

* S11: the APB side's core-reset flag is sampled in one flip-flop before the
  state machine reads it, and the clk side no longer answers a request left
  high across its reset.
* ``no_entry_order``: a load refused for want of a miss-table entry counts
  as waiting until its replay is judged again, so a new miss can't take the
  entry that freed for it. The case failed at 3 of its 16 offsets on R4's
  RTL.

The bench gained six hazard cases for the surviving mutants, among them
``no_entry_order``.

The flow also changed: the floorplan now holds the outline fixed at RTL
freeze. A first R5 netlist, with only the S11 change, had 7,831 um2 of cells
and the area formula gave a 275.940 x 197.100 um die. With the outline held,
R5 keeps 275.184 x 196.560 um at 53.1% utilization.

Synthesis draws a different netlist for each text change. The first S11
netlist placed at -41.2 ps and routed at +10.9 ps in the flow's report. The
final one placed at -12.8 ps, on a replay staging path in the load buffer,
and routed at +53.8 ps::

    Placed timing, slow corner, ideal clocks, placement parasitics
    WNS -12.8 ps
       -12.8   u_load_buffer.ready_q[18]$_SDFF_PP0_/QN   u_load_buffer.staged[18]$_SDFF_PP0_/D

    route: on global routes setup slack 8.2 ps, hold slack 10.1 ps
    route: routed, setup slack 53.8 ps in the functional mode, hold slack 11.4 ps with scan_en free

The sign-off, with ``--record``, read +72.3 ps on a request-port path
(``req1_valid`` to the store buffer's count). Its lines are in
``runs/r5-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Synthesized cells, flip-flops
     - 48,712, 10,310
     - 48,684, 10,311
   * - Setup slack, func, SS / TT / FF (ps)
     - +49.3 / +215.3 / +268.1
     - +72.3 / +204.6 / +261.3
   * - Hold slack, func, SS / TT / FF (ps)
     - +28.7 / +13.7 / +4.8
     - +28.0 / +12.2 / +4.5
   * - Setup slack, shift, SS (ps)
     - +268.7
     - +353.4
   * - Accesses per 1,000 cycles (workload run)
     - 1,809
     - 1,806
   * - Placed cells, cell area
     - 62,417, 8,977 um2
     - 62,493, 9,017 um2
   * - Utilization over the L at the floorplan
     - 53.1%
     - 53.1%
   * - Clock latency and skew, clk, SS (ps)
     - 198 and 41
     - 189 and 47
   * - Port register offset from the mean arrival, func and shift, SS (ps)
     - 17.3 and 30.1
     - 14.7 and 21.3
   * - Static drop, worst rail
     - 12.3 mV, 1.76%
     - 12.3 mV, 1.76%
   * - Power at the workload, SS
     - 129.5 mW
     - 129.6 mW
   * - SLVT share of cells
     - 3.2%
     - 1.7%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - Line and branch coverage
     - 100% and 99.7%
     - 100% and 99.7%

The worst hold path at FF is again an AXI read-data pin register
(``m_axi_rdata[64]``, +4.5 ps).

Left out or unchecked: the macros' timing and power rest on typical-only
views with a 10% derate, so every path through a macro and the drop figure
are estimates. The router's own checker still marks the 772 notch-edge pins,
and sign-off's routing check finds none. Mutant 104 can't be caught at the
ports: inverting one bank's half select swaps its two macros for reads and
writes alike.
