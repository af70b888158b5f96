Run R28: release 3.3 rebuilt for the integration notes' figures
===============================================================

R28 rebuilt release 3.3 with an empty ``build/`` (the machine's build cache
was gone at the start of the session) from commit 4ee7a13, which is release
3.3's commit ae03b69 and the records after it, none of which changes a
layout input: ``make signoff THREADS=8``, without ``--record``, then
``make power-breakdown``. It was run to give the integration notes release
3.3's own figures where they still gave release 3.2's (run R24 and R25).
No release run was made; run R27's stands.

What it showed:

- The final DEF's SHA-256 is ``3fdea40a…``, equal to
  ``eco/base_3.3.sha256`` and to runs R26 and R27. ``views/lsu.lef``,
  ``views/lsu_slow.lib`` and ``views/lsu_fast.lib`` equal the rebuilt ones
  (``cmp``). The tools reported the versions that ``tools/README.rst``
  lists, and sign-off was 1.6d.
- ``make signoff`` took 62 minutes, own checks and bad inputs passing, and
  gave::

      SIGNOFF PASS lsu: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS lsu_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

  The record check passed 30 of 30 in both, so every recorded figure
  equals run R27's (``runs/signoff.csv``).

Figures taken into the integration notes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run R28
   * - clock insertion, SS (``layout-reports``), mean (min to max)
     - ``clk`` registers 201.2 (186.2 to 220.1), macros 215.4 (203.3 to
       223.7), ``pclk`` 109.8 (109.1 to 112.9) ps
   * - clock insertion, TT, mean
     - 149.0, 159.4, 81.3 ps
   * - clock insertion, FF, mean (min to max)
     - 119.6 (110.0 to 132.4), 127.8 (118.4 to 133.8), 65.5 (64.8 to 68.2) ps
   * - macros after the registers' mean, SS
     - tag macros 2.1 to 10.3 ps, data macros 7.4 to 22.5 ps
   * - scan chains (floorplan check)
     - even ``clk`` chains 642, odd 643, ``pclk`` chain 84 flip-flops
   * - utilization at the floorplan
     - 53.5% (7,934 um2 of cells and 12,680 um2 of macros in 38,548 um2)
   * - spares
     - 1,596 cells, 153.1 um2; 1.82% of 8,416 um2 placed, 1.77% of
       8,629 um2 final; reach 19.8 um (gates) and 30.8 um (register group),
       placed and final
   * - drop, VDD and VSS, at 1 GHz
     - 1.89% (13.2 mV), 1.80% (12.6 mV)
   * - drop, VDD and VSS, at 900 MHz
     - 1.70% (11.9 mV), 1.62% (11.4 mV)
   * - power at TT, leakage, macros, at 1 GHz
     - 103.50, 2.67, 81.88 mW
   * - power at TT, leakage, macros, at 900 MHz
     - 93.34, 2.67, 73.84 mW
   * - strap track shares
     - M6 16.23%, M7 7.15%

The macros' split into tag and data came from a scratch script, not
committed, that sourced ``tests/report_clock.tcl`` at the slow corner and
printed each macro's arrival from the same query. Its totals equal the
committed report's.

Views check, model against OpenSTA's flat timing, worst port of each kind
(ps: flat, model, difference). Against either flat timing the model is at
most 1.2 ps optimistic (slow corner; the check allows 2 ps). Against
OpenSTA it is up to 16.95 ps pessimistic on setup (``req1_wdata[25]``) and
34.75 ps on hold (``req1_wdata[39]``); against the router's own flat timing
every port is within 1.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Corner
     - Figure
     - ``clk``
     - ``pclk``
   * - SS
     - input setup
     - 241.10, 243.00, +1.90
     - 368.84, 369.90, +1.06
   * - SS
     - input hold
     - 141.35, 147.80, +6.45
     - 46.03, 46.00, -0.03
   * - SS
     - latest output
     - 564.50, 565.20, +0.70
     - 584.70, 584.80, +0.10
   * - SS
     - earliest output
     - 284.90, 284.90, 0.00
     - 191.30, 191.30, 0.00
   * - FF
     - input setup
     - 133.38, 138.00, +4.62
     - 166.59, 167.40, +0.81
   * - FF
     - input hold
     - 86.63, 86.80, +0.17
     - 32.63, 35.94, +3.31
   * - FF
     - latest output
     - 340.90, 340.50, -0.40
     - 319.30, 319.00, -0.30
   * - FF
     - earliest output
     - 162.40, 162.30, -0.10
     - 107.00, 107.00, 0.00

Power by line (``make power-breakdown``), mW at TT on the sustained
workload, 1 GHz and 900 MHz: macro clock pins 16.75 and 15.09, macro data
pins 0.19 and 0.17, macro fixed estimate 62.36 and 56.00, macro leakage
2.58 and 2.58, clock-tree buffers and gates 3.92 and 3.53, register clock
pins 7.89 and 7.10, register data 1.78 and 1.60, combinational logic 7.94
and 7.17, standard-cell leakage 0.10 and 0.10; totals 103.50 and 93.34,
equal to sign-off's. 4,224 of the 10,370 registers (40.7%) sit behind a
clock gate.

Not run: the release run, further DRC seeds, the layer RC fit.
