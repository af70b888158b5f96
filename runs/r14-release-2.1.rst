Run R14: release 2.1, spare cells
=================================

R14 rebuilt release 2.1 from a clean checkout of commit 1980d1e with an
empty ``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which
synthesizes, lays out, writes the views, runs the project's own checks and
signs the layout off with ``signoff/lsu.toml`` (1.111 ns) and
``signoff/lsu_1ghz.toml`` (1.000 ns) in turn. Both ended in SIGNOFF PASS
with 29 checks, and every own check passed, the spare plan's rules among
them. ``signoff run signoff/lsu_1ghz.toml --release`` followed on the same
checkout and passed all 31 checks with nothing open, with the seven own
checks' bad inputs planted as faults, the removed spare cluster among
them. The sign-off lines are in ``r14-signoff.txt``. The final DEF was byte
for byte that of the working build that the trials below ended with.

Release 2.1 is release 2.0's RTL with clusters of spare gates placed by
``flow/spares.tcl`` (the design specification, Spare cells). The bench
gained the case ``no_entry_handover``, which catches mutant 102.

Trials that set the plan
------------------------

Each trial placed the design at 1 GHz with ideal clocks and placement
parasitics. The cover, the keep-outs and the cluster changed from trial to
trial, and the floorplan check measured the reach of each kind.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Trial
     - Clusters
     - Spare area (um2)
     - Farthest logic cell
     - WNS, TNS after placement (ps)
     - Decided
   * - Logic cells binned after the timing-driven placement, 21-cell
       cluster (three NAND2, NOR2 and INV, two NOR3), reach 20 um
     - 86
     - 176.8 (2.03%)
     - not measured
     - not run
     - a smaller cluster
   * - Clusters placed after the first global placement and fixed, sites
       allowed in the AXI port registers' band
     - 85
     - 174.7
     - not measured
     - -188.9, -1,136 (``m_axi_wready`` to the write-data registers)
     - no sites in the band
   * - Band excluded
     - 91
     - 187.1 (2.21%)
     - 55.2 um, repair buffers at the top of a bank channel
     - -38.1, -607
     - cover every bin of the rows, since repair adds cells after the
       clusters are placed
   * - Rows covered, 16-cell cluster, sites in the band's upper half, reach
       20 um
     - 92
     - 150.2
     - over 20 um for seven kinds; spares 4.2 um from a macro
     - -60.3, -91
     - reach 21 um from the 40 ps detour, 3 um for the cluster's spread
   * - Edge keep-out 4.5 um, measured from the notch blockage plus the core
       margin
     - 88
     - 143.7
     - 22.3 um, port buffers near the inner corner of the notch
     - -72.0, -1,683
     - edge keep-out 3.5 um and macro keep-out 6 um, which leaves sites
       between the tag macros and the notch
   * - Final plan
     - 91
     - 148.6 (1.76% of the placed logic)
     - 21.0 um
     - -12.0, -23
     - kept

Release 2.0's placement had -43.4 ps and a TNS of -376 ps (run R12), so the
fixed clusters cost the placement nothing that the later stages had to buy
back. The trial with sites inside the whole AXI band shows how close to its
pins the write-data registers must stay.

An early sign-off run of a trial placement with one spare ``SDFHx1``, its
clock pin tied low, failed the constrained check:

::

    FAIL  constrained  16 of 19 items passed, 145 s
            fail clock/func: 1 register clock pins have no clock: spare_c00_flop/CLK
            fail clock/shift: 1 register clock pins have no clock: spare_c00_flop/CLK
            fail registers: 1 registers are clocked in no mode: spare_c00_flop/CLK

The plan therefore has no spare flip-flop (review finding F4).

Closing
-------

The flow's stages with the final plan gave +30.4 ps of setup on global
routes and, after the ECO stage, +50.8 ps with hold +10.0 ps at FF. A whole
sign-off of ``signoff/lsu_1ghz.toml`` on that working build passed, with
setup +52.6 ps and hold at FF +9.94 ps, 0.06 ps below the flow's 10 ps
margin. The ECO stage now repairs hold to 11 ps, which gave +11.1 ps in the
flow and +11.0 ps at sign-off, with setup unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 (R13)
     - Release 2.1 (R14)
     - Change
   * - Setup slack at SS, func, 1.000 ns
     - +34.9 ps
     - +52.6 ps
     - +17.7 ps
   * - Setup slack at SS, func, 1.111 ns
     - +145.9 ps
     - +163.6 ps
     - +17.7 ps
   * - Setup slack at SS, shift, 1.000 ns and 1.111 ns
     - +277.6 ps, +388.6 ps
     - +308.9 ps, +419.9 ps
     -
   * - Hold slack at FF, both grades
     - +13.0 ps
     - +11.0 ps
     - -2.0 ps, above the 10 ps margin
   * - Port registers' offset from the mean arrival
     - 10.9 ps
     - 11.0 ps
     -
   * - ``clk`` mean arrival at the registers, SS
     - 187.7 ps
     - 178.7 ps
     -
   * - Placed cells besides taps and spares, their area
     - 58,380, 8,716 um2 (with taps)
     - 58,249, 8,710 um2
     -
   * - SLVT share
     - 13.1% (7,662 cells)
     - 3.4% (2,009 cells)
     -
   * - Power at TT, 1 GHz and 900 MHz
     - 143.90 mW, 129.67 mW
     - 143.63 mW, 129.41 mW
     - -0.27 mW
   * - Leakage at TT, in the power above
     - 2.71 mW
     - 2.65 mW
     - -0.06 mW
   * - Static drop at 1 GHz, VDD and VSS
     - 1.98% (13.8 mV), 1.87% (13.1 mV)
     - 1.97% (13.8 mV), 1.87% (13.1 mV)
     -
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 102 caught
   * - Sustained accesses per 1,000 cycles, hit latency
     - 1,806, 6
     - 1,806, 6
     -

At 1 GHz the worst setup path is now ``m_axi_arready`` into the miss
table's AR pointer (+52.6 ps), and the write data's output paths have
+76.9 ps. The layout needed fewer SLVT cells: setup repair met the margin
with 2,009 of them, which leak 0.025 mW more at TT than LVT would
(``flow/leakage_by_vt.py``). The standard cells' own leakage sums to
0.073 mW, of which the 1,456 spare cells take 0.0015 mW.

Spare plan's figures
--------------------

``tests/check_floorplan.py`` on the final layout:

::

    PASS  spare clusters: 91 clusters of 15 cells and their ties, 1456 spare cells
    PASS  spare connections: 1456 spare cells, inputs tied low in their cluster, outputs free
    PASS  spare clearance: spare cells at least 4.0 um from every macro and 2.0 um from the core's edges
    PASS  spare reach: farthest logic cell from each kind, at most 21.0 um: nand2 20.5, nor2 20.0,
          nand3 20.7, nor3 20.7, inv 20.7, aoi21 20.8, oai21 20.2, aoi22 20.1, oai22 20.5, mux 20.6,
          buf2 20.6, buf4 20.4, tie 21.0
    PASS  spare area: 148.6 um2 of spares, 1.71% of 8710 um2 of logic cells (at most 2%)

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 182 each
     - 31.8
   * - NAND3, NOR3
     - ``NAND3x1``, ``NOR3x1``
     - 91 each
     - 29.2
   * - inverter
     - ``INVx1``
     - 182
     - 8.0
   * - AOI21, OAI21, AOI22, OAI22
     - ``x1`` of each
     - 91 each
     - 47.8
   * - multiplexer
     - ``AO22x1``
     - 91
     - 11.9
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - 91 each
     - 15.9
   * - tie
     - ``TIELOx1``
     - 91
     - 4.0
   * - all
     -
     - 1,456
     - 148.6

By unit, the farthest logic cell from a spare of any kind lies 21.0 um away
in the miss table, 20.2 um in the pipes, 19.3 um in the write-back buffers,
18.4 um in the store buffer, 17.8 um in the APB registers and 17.6 um in
the load buffer. ``make check-spares-bad`` removes the cluster nearest
(28.9, 45.0) um, in the channel between banks 4 and 5, and the reach rule
then fails at 23.6 um.

Checks that the spares touched
------------------------------

No sign-off check failed because of the spares, and none needed an entry.
The structure check passed with the spares' constant outputs unloaded, the
equivalence and RTL checks compared the layout with the unchanged RTL, and
the placement, routing, grid, DRC and LVS checks read the spares as cells
of the block. The spare flip-flop of the trial above is the one kind that
a check refused. The own scan checks needed no change, since no spare is a
scan flip-flop, and the cell classes count the spares apart.

More DRC windows
----------------

Sign-off's drc check runs the deck on 112 of the die's 560 windows of
9.83 um. ``signoff run signoff/lsu_1ghz.toml --only drc`` ran again with
the seeds 2, 3, 4 and 5, each with its own ``--out``
(``build/signoff/drc21-seedN``), on the working build whose final DEF is
byte for byte R14's. Every run passed with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too
   * - whole sign-off of ``signoff/lsu.toml`` (no seed)
     - 112
     - 0
     - 56,874
   * - seed 2
     - 112
     - 0
     - 57,509 in 13 rules
   * - seed 3
     - 112
     - 0
     - 55,433 in 15 rules
   * - seed 4
     - 112
     - 0
     - 56,242 in 15 rules
   * - seed 5
     - 112
     - 0
     - 53,699 in 13 rules

The five draws covered 227 distinct windows, 41% of the die's 560. Each
clip was placed on the 9.83 um grid by the median of the centres of the
shapes in its top cell, in KLayout, and two clips of the seeded draws fell
on a window of their own draw, so the count may be a few off.

Not run or not checked
----------------------

- The flow's own check on the notch pins still reads 772 markers, as in
  every release.
- Power, drop and the macros' arcs rest on the SRAMs' typical-only views
  and stay estimates.
- No metal-only fix was made on the spares in this run. Whether a fix of
  release 1.1's size routes within the 40 ps detour was not tried.
