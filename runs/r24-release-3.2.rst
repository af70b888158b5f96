Run R24: release 3.2
====================

R24 built release 3.2 from a clean checkout with an empty ``build/``:
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, then ``signoff run
signoff/lsu_1ghz.toml --release`` on the same checkout. Release 3.2 is
release 3.1's RTL with the spare plan of the revised specification (Spare
cells): 91 gate clusters of a new mix and 35 register groups, laid out with
the flow of run R22's build S7. It took two release commits.

The first, bd1f67b, signed off at both grades, but its release run failed
one planted fault::

    FAIL  faults       9 of 10 items passed, 37 s
            fail gate_enable_high: the command exited with 2 and did not print
            'gated edges in a cycle whose enable was 0'
    SIGNOFF FAIL lsu_1ghz (not signed off): 30 passed; failed: faults

The bench did fail on the planted RTL, but ``make bench-verilator`` printed
only each run's verdict and left the error lines in the run logs, so the
check could not see why. Commit f71673b makes it print each failing run's
first error line, and changes none of the layout's inputs. A first start
of the bd1f67b run had stopped in the finishing stage when the machine's
disk filled. The disk was cleared and that run started again from an empty
``build/``.

The second, f71673b, is release 3.2. Its clean run gave SIGNOFF PASS for
both configurations, 29 checks each, with every own check passing
(``make signoff`` runs them before the sign-off). Its final DEF equals
bd1f67b's and run R22's build S7's, byte for byte, so the layout repeats
exactly at eight threads, and ``eco/base_3.2.sha256`` holds its checksum.
Every sign-off figure of the two runs is the same, but for the simulator's
run time. The rebuilt check found the abstract equal to ``views/lsu.lef``
and the timing models equal to the ones committed at bd1f67b.
``r24-signoff.txt`` keeps the lines::

    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lsu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  faults       10 of 10 items passed, 31 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lsu_1ghz: 31 passed; not applicable: frozen, antenna, levels

The release run of ``signoff/lsu_1ghz.toml`` on the same checkout passed
all 31 checks with nothing open, with the own checks' bad inputs planted as
ten faults. The flow took four minutes from the empty build to the final
layout, ``make signoff`` 65 minutes and the release run 21.

Before and after
----------------

Cell classes and wire come from ``tests/cell_classes.py`` and
``tests/layout_spread.py`` on each final DEF, the clock tree from the
layout reports, the replay from ``tests/spares/replay_fixes.py``, and
timing, power and drop from each run's sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 3.1 (R21)
     - Release 3.2 (R24)
   * - spare gates, kinds and counts per cluster
     - 2 NAND2, 2 NOR2, NAND3, NOR3, 2 INV, AOI21, OAI21, AOI22, OAI22,
       AO22, BUFx2, BUFx4 and a tie, 91 clusters
     - 5 NAND2, 3 NOR2, NAND3, 2 NOR3, 3 INV, BUFx4 and a tie, 91 clusters
   * - spare register groups
     - none
     - 35, each an SDFHx1, an AO22 and 2 INV
   * - spare cells, area, share of the logic
     - 1,456, 148.6 um2, 1.72%
     - 1,596, 153.1 um2, 1.77% (1.82% of the placed design's logic)
   * - farthest logic cell from a gate kind, from a register kind
     - 20.3 um, none
     - 19.7 um, 31.0 um
   * - release 2.2's fix replayed, gates within 21 um
     - 34 of 38, all within 27.0 um
     - 38 of 38, all within 19.9 um
   * - release 1.1's fix replayed, gates within 21 um
     - 20 of 66, all within 70.7 um
     - 28 of 66, all within 54.3 um
   * - ``cell_area_um2``, spares included (goal 8,850)
     - 8,793.8
     - 8,807.3
   * - routed wire, um (goal 692,000)
     - 680,927
     - 690,803
   * - placed cells besides taps and spares
     - 57,923
     - 57,820
   * - clock-tree buffers, clk sinks
     - 564, 10,266 registers
     - 534 (10 beside spare flip-flops), 10,266 registers and 35 spare
       flip-flops
   * - clk mean arrival at SS, skew
     - 196.5 ps, 32.5 ps
     - 194.0 ps, 39.4 ps
   * - the 20 macros' clock after the registers' mean, SS
     - -0.9 to +19.0 ps
     - +1.5 to +12.7 ps
   * - port registers' offset from the mean, SS
     - 21.0 ps
     - 18.4 ps (``u_store_buffer.g_entry[6].payload_addr[9]``)
   * - hold cells: shift, into macros, other
     - 773, 25, 916
     - 751, 15, 768
   * - setup repair and buffers on slow nets (cells)
     - 648 and 4,866
     - 1,102 and 4,971
   * - setup at 1.000 ns, func and shift
     - +40.1 ps, +235.1 ps
     - +60.8 ps, +198.6 ps
   * - setup at 1.111 ns, func and shift
     - +151.1 ps, +346.1 ps
     - +171.8 ps, +309.6 ps
   * - hold, FF
     - +11.3 ps
     - +11.3 ps
   * - power at 1 GHz, TT, sustained workload (goal 114.9 mW)
     - 103.48 mW
     - 103.49 mW
   * - power at 900 MHz (goal 103.5 mW)
     - 93.29 mW
     - 93.29 mW
   * - static drop, VDD, at 1 GHz and 900 MHz
     - 1.89%, 1.70%
     - 1.89%, 1.70%
   * - SLVT share, its leakage over LVT
     - 7.6%, 0.054 mW
     - 5.4%, 0.039 mW
   * - mutants, control mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 100%, 98.4%
   * - accesses per 1,000 cycles, hit latency, stray beats dropped
     - 1,806, 6, 828 (882 at 1 GHz)
     - 1,806, 6, 828 (882 at 1 GHz)
   * - DRC stock-class markers, sign-off's draw
     - 54,880
     - 58,373

Power by line, in mW, at TT on the sustained workload:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Line
     - 1 GHz, R21
     - 1 GHz, R24
     - 900 MHz, R21
     - 900 MHz, R24
   * - clock network
     - 3.861
     - 3.909
     - 3.476
     - 3.520
   * - sequential
     - 9.667
     - 9.735
     - 8.705
     - 8.767
   * - combinational
     - 8.078
     - 7.964
     - 7.280
     - 7.176
   * - macros
     - 81.878
     - 81.881
     - 73.827
     - 73.830
   * - total
     - 103.484
     - 103.488
     - 93.288
     - 93.291
   * - of which leakage
     - 2.673
     - 2.659
     - 2.673
     - 2.659

The clock network rises by 0.048 mW at 1 GHz and the sequential line by
0.068 mW. The 10 buffers beside spare flip-flops draw 0.072 mW and the 35
spare flip-flops' clock pins 0.044 mW (sign-off's instance power), while
the rest of the tree has 40 fewer buffers than release 3.1's. The
combinational line falls by 0.114 mW, with 180 fewer hold cells. Leakage falls with the SLVT share. At 900 MHz the
lines move in the same way, by nine tenths.

The worst setup path at 1 GHz is still ``req0_valid`` into the store
buffer's ``count[2]``, now +60.8 ps, and the next is the load buffer's
``ready_q[16]`` into ``staged[51]`` (+66.7 ps). In shift mode the worst is
``request_address[2]`` into ``acknowledge_data[2]`` (+198.6 ps). The port
registers' offset is 18.4 ps, still the store buffer's entries behind their
clock gates (run R22).

Wire
----

Release 3.2's wire is 690,803 um, 1,197 um under the goal. Against release
3.1 the other signal nets' half-perimeter grew by 6.7k um and their routing
by 9.1k um, spread over the design, and the scan-enable tree by 1.0k um for
the spare flip-flops' scan enables. The clock nets grew by 0.3k um and the
hold cells' nets fell by 0.6k um.

DRC window draws
----------------

Sign-off's DRC deck runs on 112 of the die's 560 windows of 10 um. Besides
the sign-off's own draw, ``signoff run signoff/lsu_1ghz.toml --only drc``
ran with seeds 2 to 5, each with its own ``--out``, on the checkout of
bd1f67b, whose GDS comes from the same final DEF. Every
draw passed (3 of 3 items, 0 judged violations, no wire, via or cell of the
database missing from the GDS), and every marker lies in the 16 rules that
stock blocks break too:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Draw
     - Stock markers
     - Largest classes
   * - sign-off's
     - 58,373
     - V5.M6.AUX.2 19,240, V4.M5.AUX.2 13,222, V2.M3.AUX.2 6,353,
       LIG.S.4-5 5,949, M1.S.2 5,929, M4.S.5 4,795
   * - seed 2
     - 57,263
     - V5.M6.AUX.2 19,281, V4.M5.AUX.2 12,698, V2.M3.AUX.2 5,934,
       LIG.S.4-5 5,785, M1.S.2 5,768, M4.S.5 4,962
   * - seed 3
     - 56,021
     - V5.M6.AUX.2 18,710, V4.M5.AUX.2 12,703, V2.M3.AUX.2 5,946,
       LIG.S.4-5 5,546, M1.S.2 5,523, M4.S.5 4,725
   * - seed 4
     - 56,319
     - V5.M6.AUX.2 18,751, V4.M5.AUX.2 13,040, V2.M3.AUX.2 6,123,
       LIG.S.4-5 5,372, M1.S.2 5,331, M4.S.5 4,869
   * - seed 5
     - 53,071
     - V5.M6.AUX.2 17,407, V4.M5.AUX.2 12,564, V2.M3.AUX.2 5,931,
       LIG.S.4-5 5,126, M1.S.2 5,079, M4.S.5 4,224

The other ten classes (M5.S.5, V6.M7.AUX.2, LIG.LISD.S.7, V0.S.1,
M4.S.3, M4.S.4, GATE.S.1, V1.S.4, GATE.ACTIVE.S.4, LIG.SDT.S.8) hold 2,740
to 2,885 markers in each draw. Release 3.1's draw had 54,880 stock markers.
The draws are random and can overlap, and this run did not count how many
of the 560 windows they judged in all.

Not checked
-----------

The spare plan's review came after the first trial builds of run R22 and
before this run (the design review, Review of release 3.2's spare plan).
The views check's table of flat against model timing in the integration
notes is release 3.1's. This run's views check passed on the same rules.
