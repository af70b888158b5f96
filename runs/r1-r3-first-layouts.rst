First layouts and the first sign-off
====================================

Runs R1 to R3 took the 12-entry RTL with the bounded drain wait through
clock tree, routing and GDS, and R2 and R3 through the whole sign-off in both
modes. Each stage reran in about 12 minutes on four threads.

R1: AXI output path
-------------------

The first placement missed setup on the AXI write data::

    WNS -60.9 ps
    slack ps  delay ps  start                             end
       -60.9     391.6  u_writeback.m_axi_wdata[13]       m_axi_wdata[13]
         3.4     419.8  m_axi_wready                      u_writeback.m_axi_wdata[77]

The placer had put the write-data registers beside the write-back buffers,
up to 230 um from their pins, and the output path has 471 ps after the L2's
610 ps. ``flow/port_registers.tcl`` now holds every register that drives or
takes an AXI pin, found through the pin's net and any buffer or inverter on
it, in a region 12 um high along the bottom edge under the AXI pins. The first
version followed only the pin nets and found 136 registers, because each
QN-output register drives its pin through an inverter; the path then got
worse (-130.7 ps). Following one buffer or inverter found all 358.

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed WNS (ps)
     - Routed setup (ps)
     - Routed hold (ps)
   * - registers free
     - -60.9
     - not routed
     -
   * - registers held under the pins
     - +56.0
     - +80.8
     - +12.0

R2: sign-off on the netlist
---------------------------

Sign-off could not read R1's final netlist: the scan-enable buffers and
their nets had the same names, and the parasitics reader took net nodes for
buffer pins. The nets are now named apart. Sign-off's electrical check also
wants a buffer at every switching port, so placement now runs
``buffer_ports``; the routed setup slack fell from +80.8 to +11.9 ps with the
port buffers in the paths. R2's sign-off then showed three faults:

- ``structure``: the fixed AXI fields and four unused response and enable
  bits were not listed. They are now, with their reasons.
- ``crossings``: ``rst_n`` reached 1,805 clk registers in functional mode.
  The reset synchronizer's test-mode multiplexer had been mapped to one OA222
  with a consensus term, so holding ``test_mode`` low did not cut the pin's
  timing arc. The select is now two AND gates and an OR instantiated in the
  wrapper and kept through synthesis.
- ``power`` and ``ir``: the workload failed on the final netlist because the
  bench judged ``scan_out`` in operation, where after stitching it shows the
  last flip-flop of each chain. The bench no longer judges it.

R3: the full sign-off
---------------------

Every check but ``record`` passed (``SIGNOFF FAIL ... failed: record``), and
``record`` needs only a run with ``--record``. The same layout, run again with
``--record``, ended in ``SIGNOFF PASS lsu: 28 passed``, and its figures are in
``runs/signoff.csv`` (all lines in ``runs/r3-signoff.txt``). Lines from the
report::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: 55236 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.047469 hold_slack_ns=0.007454 power_mw=129.96
             ir_drop_pct=1.77 clock_skew_ns=0.0346 port_skew_ns=0.0232

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
   * - Setup slack, func, SS / TT / FF (ps)
     - +47.5 / +219.8 / +275.7
   * - Hold slack, func, SS / TT / FF (ps)
     - +33.3 / +16.7 / +7.5
   * - Setup slack, shift, SS (ps)
     - +232.4
   * - Clock latency and skew, clk, SS (ps)
     - 187 and 35
   * - Router violations, deck markers outside stock rules
     - 0 and 0
   * - Static drop, worst rail
     - 12.4 mV, 1.77% of 0.7 V
   * - Power at the workload, SS
     - 130.0 mW, of which 107.3 mW are the macros' estimates
   * - Placed cells, cell area, utilization over the box
     - 61,456, 8,933 um2, 41.8%
   * - Strap share of tracks, M6 and M7
     - 16.2% and 7.2%
   * - SLVT share of cells
     - 3.8%

Left out or unchecked: the macros' timing and power rest on typical-only
views with a 10% derate, so every path through a macro and the drop figure
are estimates. The router's own checker marks the 772 notch-edge pins
against the notch obstruction; sign-off's routing check, which the project
uses, finds none, and the deck finds no marker outside the stock rules.
Mutant survivors 18 to 21, 98, 103 and 104 remain (26 of 30 and 17 of 20
caught, within the bars).
