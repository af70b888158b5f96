Run R6: the ECO stage and fast-corner hold
==========================================

R6 took the RTL of commit 07e1293, which guards the miss-table index
reads, through synthesis and the flow twice on four threads. The first
layout was made with the flow as R5 had it, with the last repair inside
routing. The second was made with the ECO stage (``flow/eco.tcl``) between
routing and finishing. Both layouts were judged by sign-off's timing
checks alone (``--only slack``). In R5 the flow stated a 10 ps hold margin
while sign-off read +4.5 ps at FF on ``m_axi_rdata[64]``. The first R6
layout showed the same kind of gap on another path.

Cause
-----

On the first layout the flow's final report gave +11.4 ps of hold at the
fast corner and sign-off gave +8.7 ps, both on the scan path from
``u_writeback.m_axi_wdata[83]`` to ``u_miss_table.r_data_q[72]/SI``. The
two reports agree stage by stage except in the wire loads:

.. list-table::
   :header-rows: 1

   * - Stage, FF, func (ps)
     - Flow
     - Sign-off
   * - Launch clock at ``m_axi_wdata[83]/CLK``
     - 107.57
     - 106.35
   * - ``CLK`` to ``QN`` (load 5.64 fF in the flow, 5.02 fF in sign-off)
     - 42.63
     - 40.94
   * - Wire to ``r_data_q[72]/SI``
     - 0.86
     - 0.90
   * - Data arrival
     - 151.07
     - 148.19
   * - Capture clock at ``r_data_q[72]/CLK``
     - 127.44
     - 127.22
   * - Uncertainty, reconvergence pessimism, library hold
     - 8.00, -2.27, 6.54
     - 8.00, -2.24, 6.54
   * - Slack
     - 11.36
     - 8.67

The sign-off column was timed by the flow's timer on sign-off's
parasitics, and gives sign-off's +8.66 ps to within 0.01 ps. Derates (5%
early and late on cells and nets, 10% on the macros), uncertainty, the
libraries and the constraints are the same files in both, so the whole
2.7 ps comes from the parasitics. The router's extraction, with the kit's
rules, put 132.6 pF on all nets where sign-off's extraction puts 117.8 pF,
a quarter more on the median net (6.78 against 5.79 fF on the leaf clock
net ``clknet_leaf_15_clk``). Heavier wires make the early data later, so the
flow read hold too well. Resistances differed by 2%. Neither the router's
older extraction versions nor its context and coupling options came within
6% of sign-off's total.

Input ports had a second cause. The port budgets count from the register
whose clock arrival is nearest the mean, and that register is chosen when
the constraints are read. The routing and finishing scripts read them
before any parasitics existed, so the chosen register lay several
picoseconds off the mean on the extracted wires, and every input's hold
moved by that much. On the first layout it made the flow pessimistic on
``m_axi_rdata[64]`` to ``r_data_q[64]/D``: the flow read +27.27 ps with its
reference register clocked at 108.08 ps, while the flow's timer with the
constraints read after sign-off's parasitics read +30.74 ps (reference at
111.97 ps) and sign-off +30.31 ps. The register can fall anywhere within the
108 to 139 ps spread of clock arrivals at FF, so the error can go either
way. In R5 it is the likely reason why the same port read 4.5 ps in sign-off
under a stated 10 ps.

A third difference showed on setup once the parasitics matched. The
router's timer times the inputs of a gate that carry one signal as
switching together. It read the path from ``u_miss_table.entry_valid[11]``
to ``u_load_buffer.staged[0]`` at +57.63 ps where sign-off read +73.37 ps.
Timed one input at a time it reads +73.39 ps.

Fix
---

The ECO stage reads ``4_route.odb``, applies the change list, writes a DEF
and extracts it with OpenROAD's extractor, the kit's rules and the via
resistances of the kit's RC set-up (``flow/extract.tcl``), which is how
sign-off extracts. It reads that file at both corners, then reads the
constraints, so that the reference registers are chosen on extracted
wires. It times gate inputs one at a time (a hook in ``tools/``). It then
repairs setup in the functional mode and hold at both corners with
``scan_en`` free to 10 ps, routes the new and changed nets, extracts again
and repeats until both margins hold. Finishing extracts and reads the
constraints in the same order. Its SPEF file of the second layout is the
file that sign-off extracted, line for line below the header. The
post-route repair left ``flow/route.tcl``.

The ECO stage took 1 minute 58 seconds, of which each of its two
extractions took about 50 seconds::

    eco: 0 changes from flow/eco_changes.txt
    eco: round 1, setup slack 61.2 ps, hold slack 21.4 ps slow and 8.3 ps fast
    eco: round 2, setup slack 61.2 ps, hold slack 29.2 ps slow and 11.9 ps fast
    eco: 0 wiring faults

Round 1 found 19 endpoints under the 10 ps margin, which took 1,621 hold
buffers and 449 resized cells. The route stage's own repair on the first
layout had added 1,589 hold buffers and resized 405 cells. Routing the
changed nets again took 4.4 seconds of detailed routing.

Before and after
----------------

Slack in ps. The flow's figures are its final report, in the functional
mode; the hold margin stated by the ECO stage, with ``scan_en`` free,
covers the shift paths and reads the same at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout, flow
     - First layout, sign-off
     - ECO stage, flow
     - ECO stage, sign-off
   * - Setup, func, SS
     - +47.1
     - +59.1
     - +61.2
     - +59.1
   * - Setup, shift, SS
     -
     - +215.7
     -
     - +215.6
   * - Hold, func, SS
     - +33.2
     - +33.9
     - +29.2
     - +29.3
   * - Hold, func, TT
     -
     - +19.3
     -
     - +21.0
   * - Hold, func, FF
     - +11.4
     - +8.7
     - +11.9
     - +11.9
   * - Hold, shift, FF
     -
     - +8.7
     -
     - +11.9
   * - Placed cells without taps and fill, cell area
     - 63,901, 9,095 um2
     -
     - 63,933, 9,098 um2
     -

Sign-off's figures on the two layouts::

    figures: period_ns=1.111 setup_slack_ns=0.059137 hold_slack_ns=0.008661
    figures: period_ns=1.111 setup_slack_ns=0.059098 hold_slack_ns=0.011939

Setup at SS stays where the first layout had it. R5's +72.3 ps came from
another synthesized netlist. After the ECO stage, the worst hold path at FF
runs from ``u_miss_table.r_data_q[55]`` to ``r_data_q[34]/SI`` in both
reports (flow +11.94 ps). Endpoint by endpoint, over the 1,203 worst hold
endpoints at FF the flow reads at most 0.08 ps above sign-off, and up to
5.6 ps below it on the APB outputs. Over the 1,356 worst setup endpoints at
SS it reads at most 2.2 ps above sign-off, on input ports, and up to 29 ps
below it on the AXI write-data outputs.

Unchecked and open
------------------

- Only sign-off's timing checks ran on both layouts; the whole sign-off is
  left for the release run. The final netlist of the second layout
  (``build/flow/5_final/lsu.v``) was proved equal to the RTL by the
  equivalence target in 21 seconds, with ``scan_en`` held at 0.
- Input ports still differ by up to 2.2 ps. One reference register serves
  both corners in the flow's session, and sign-off chooses one at each
  corner. Both sit at the mean, but their early and late arrivals spread
  differently: on ``req1_valid`` at SS the flow read +61.2 ps of setup and
  sign-off +59.1 ps. The flow's stated setup is therefore 2.1 ps above
  sign-off's on this layout, while its stated hold at FF is sign-off's.
- The flow reads output-port setup at SS up to 29 ps below sign-off
  (``m_axi_wdata``). This is on the safe side and was not traced.
- The flow does not time the TT corner, which sign-off does.
- The change list was tried on a copy of the routed database: a swap, a
  buffer, a new cell with a new net, and a metal-only rewiring routed with
  no wiring fault. A swap under ``ECO_METAL_ONLY=1`` and an unknown command
  stopped the stage with the file's line number, and a database with the
  wires of one net removed stopped it with one wiring fault, as it must.
- The router still marks the 772 notch-edge pins.
