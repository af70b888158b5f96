Run R21: release 3.1
====================

R21 built release 3.1 from a clean checkout of commit 9e5a3d7 with an
empty ``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, then
``signoff run signoff/lsu_1ghz.toml --release`` on the same checkout.
Release 3.1 is release 3.0's RTL laid out with the fixes of run R20
(``r20-placement-spread.rst``). The final DEF matched
``eco/base_3.1.sha256``, the checksum of R20's build F3, so the layout
repeats exactly at eight threads.

Both configurations ended in SIGNOFF PASS with 29 checks each, and every
own check passed (``make signoff`` runs them before the sign-off). The
release run passed all 31 checks with nothing open, with the own checks'
bad inputs planted as faults. The goals check held both new goals and the
power goals in each configuration (13 of 13 items). The rebuilt check found
the abstract equal to ``views/lsu.lef`` and the timing models equal to the
ones committed at 9bbf313. ``r21-signoff.txt`` keeps the lines::

    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lsu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  faults       7 of 7 items passed, 35 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lsu_1ghz: 31 passed; not applicable: frozen, antenna, levels

The flow took four minutes from the empty build to the final layout, and
the whole run 91 minutes with the release run.

Before and after
----------------

Release 2.2's layout is release 2.1's (run R14) with 38 spares rewired in
metal, so its cell classes are release 2.1's. Cell classes and wire come
from ``tests/layout_spread.py`` on each final DEF, the clock tree from the
final DEF and the layout reports, and timing, power and drop from each
run's sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.2 (R16)
     - Release 3.0 (R19)
     - Release 3.1 (R21)
   * - ``cell_area_um2``, spares included
     - 8,858.2
     - 9,144.4
     - 8,793.8
   * - synthesized logic, after sizing (um2)
     - 7,814.5
     - 7,844.4
     - 7,869.7
   * - buffers on long, loaded or slow nets (cells, um2)
     - 5,728, 430.4
     - 8,150, 572.9
     - 4,866, 339.6
   * - setup repair, remapped and cloned (cells, um2)
     - 1,058, 113.8
     - 1,052, 115.9
     - 648, 72.6
   * - hold cells: shift paths, macro inputs, other
     - 695, 96, 662
     - 1,051, 251, 1,130
     - 773, 25, 916
   * - hold cells' area (um2)
     - 116.4
     - 201.7
     - 134.3
   * - scan-enable tree (um2)
     - 45.9
     - 66.5
     - 47.5
   * - ``wire_length_um``
     - 680,190
     - 744,096
     - 680,927
   * - wire: clock, scan enable, other (um)
     - 24,453, 15,365, 639,277 (R14)
     - 31,558, 17,780, 694,759
     - 27,140, 15,714, 638,073
   * - ``clk`` tree: buffers, depth from the port
     - 621, 5 to 6
     - 711, 6 to 8
     - 555, 5 to 6
   * - ``clk`` mean arrival at the registers, SS
     - 178.7 ps
     - 219.0 ps
     - 196.5 ps
   * - data macros' clock after the registers' mean, SS
     - level (buffers)
     - 48 to 74 ps
     - 2.8 to 19.0 ps
   * - port registers' offset from the mean
     - 11.1 ps
     - 20.8 ps
     - 21.0 ps
   * - global-route slack below extracted
     - 20 ps (R14)
     - 82 ps
     - 19.5 ps
   * - setup at 1.000 ns, func and shift
     - +32.9, +308.9 ps
     - +62.1, +268.5 ps
     - +40.1, +235.1 ps
   * - setup at 1.111 ns, func and shift
     - +143.9, +419.9 ps
     - +173.1, +379.5 ps
     - +151.1, +346.1 ps
   * - hold, FF
     - +10.6 ps
     - +13.4 ps
     - +11.3 ps
   * - power at TT, 1 GHz and 900 MHz (estimates)
     - 143.63, 129.42 mW
     - 104.47, 94.19 mW
     - 103.48, 93.29 mW
   * - static drop, VDD, 1 GHz and 900 MHz
     - 1.97%, 1.78%
     - 1.89%, 1.70%
     - 1.89%, 1.70%
   * - SLVT share, and its leakage over LVT at TT
     - 3.4%, 0.025 mW
     - 14.3%, 0.121 mW
     - 7.6%, 0.054 mW
   * - spare reach, area
     - 20.8 um, 1.71%
     - 20.4 um, 1.65%
     - 20.3 um, 1.72%

Power by line
-------------

``make power-breakdown`` splits sign-off's power by line (mW, TT, sustained
workload):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Line
     - 3.0, 1 GHz
     - 3.1, 1 GHz
     - 3.0, 900 MHz
     - 3.1, 900 MHz
   * - macro clock pins
     - 16.75
     - 16.75
     - 15.08
     - 15.08
   * - macro fixed estimate, leakage and data pins
     - 65.18
     - 65.13
     - 58.79
     - 58.75
   * - clock-tree buffers and gates
     - 3.92
     - 3.86
     - 3.53
     - 3.47
   * - register clock pins
     - 7.82
     - 7.84
     - 7.04
     - 7.06
   * - register data
     - 1.70
     - 1.80
     - 1.53
     - 1.62
   * - combinational logic
     - 8.95
     - 8.01
     - 8.06
     - 7.22
   * - standard-cell leakage
     - 0.16
     - 0.09
     - 0.16
     - 0.09
   * - total, against the goal
     - 104.47
     - 103.48 (114.9)
     - 94.19
     - 93.29 (103.5)

Power falls by 0.99 mW at 1 GHz and 0.90 mW at 900 MHz (0.9% and 1.0%),
where the buffers and wire went: the combinational line, which holds the
repair buffers and the hold cells, the clock tree, and the standard cells'
leakage, with fewer SLVT cells. The macro lines are release 3.0's, since
the macros' activity is the same bench's. The register data line rose by
0.10 mW at 1 GHz. The breakdown fits each register's energy per data and
output toggle from sign-off's instance power, so a register that drives
more wire itself, with 3,284 fewer repair buffers on long nets, shows here.
That reading was not measured net by net.

Causes
------

Run R20 holds the evidence for each cause. The placement spread came from
the placer's choice between two arrangements of the line-state array and
the load buffer, which release 3.0's netlist tipped, and from the one-gate
regions that ran its first placement five times longer. The wire followed
the placement. The cell area came from the repair that the spread's long
nets needed, from hold repaired twice, on global routes and again on
extracted wires, from a route-stage repair that sized every cell for nine
failing ends, and from 251 hold cells at the late-clocked macros. The
global-route pessimism came from the spread's long nets and from the kit's
average layer RC.

Paths that decided
------------------

At 1.000 ns the worst path runs from ``req0_valid`` into the store buffer's
count (+40.1 ps), then the load buffer's ready-to-staged path (+57.4 ps).
Release 3.0's worst was the latter at +62.1 ps. The request port's 450 ps
budget counts from 212 ps, the registers' mean arrival as sign-off derates
it, and the count register's clock arrives at 174 ps with the early
derate::

    0.4500    0.6620 v input external delay
    0.0001    1.0815 ^ u_store_buffer.count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    0.0014    1.1743 ^ u_store_buffer.count[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
              1.1217   data required time
              0.0401   slack (MET)

The flow read +39.6 ps on the same layout in its ECO stage.

Not done
--------

The load-buffer slots' boxes stay taller than release 2.1's (median
44.3 x 67.9 um against 38.6 x 42.3 um), and the port registers' offset is
release 3.0's. The hold chains between gated and free registers stay,
since the RTL is unchanged. No SLVT cell was swapped back to LVT: the SLVT
cells leak 0.054 mW more than LVT would, under 0.1% of the power.
