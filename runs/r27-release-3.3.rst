Run R27: release 3.3
====================

R27 built release 3.3, commit ae03b69, from a clean checkout with an empty
``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, then
``signoff run signoff/lsu_1ghz.toml --release`` on the same checkout.
Release 3.3 is release 3.2's flow and spare plan with the RTL mends of
faults L1 to L3 and the macros' check derate (L4) of the review table.

Both configurations gave SIGNOFF PASS, 29 checks each, with every own
check passing and each bad input failing as it must. The final DEF equals
run R26's (``eco/base_3.3.sha256``), so the committed timing models and
picture, taken from R26, equal the rebuilt ones. The release run passed 31
checks with the lock compared and nothing open::

    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lsu_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 65 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lsu_1ghz: 31 passed; not applicable: frozen, antenna, levels

The views check passed with the 2 ps tolerance of run R26. The model's
largest optimism is 1.2 ps (slow corner, against the router's own flat
timing at an input's setup, and against the sign-off timer's at the
outputs gated by the reset).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 3.2 (R24)
     - Release 3.3 (R27)
   * - setup at 1.000 ns, func and shift
     - +60.8 ps, +198.6 ps
     - +42.1 ps, +207.7 ps
   * - setup at 1.111 ns, func and shift
     - +171.8 ps, +309.6 ps
     - +153.1 ps, +318.7 ps
   * - hold, FF
     - +11.3 ps
     - +11.3 ps, with the macros' checks derated
   * - hold cells into macros
     - 15
     - 52
   * - power at 1 GHz and 900 MHz, TT, sustained workload
     - 103.49 mW, 93.29 mW
     - 103.50 mW, 93.34 mW
   * - static drop, VDD, at 1 GHz and 900 MHz
     - 1.89%, 1.70%
     - 1.89%, 1.70%
   * - ``cell_area_um2``, routed wire
     - 8,807.3 um2, 690,803 um
     - 8,782.3 um2, 671,140 um
   * - synthesized and placed cells, spares apart
     - 49,911, 57,820
     - 50,003, 57,649
   * - SLVT share
     - 5.4%
     - 7.4%
   * - port registers' offset from the mean, SS
     - 18.4 ps
     - 18.9 ps
   * - spare reach, gates and register group
     - 19.7 um, 31.0 um
     - 19.8 um, 30.8 um
   * - release 2.2's and 1.1's fixes replayed, within 21 um
     - 38 of 38, 28 of 66
     - 35 of 38 (all within 25.0 um), 50 of 66 (all within 48.4 um)
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30 (28 of 30 at 1 GHz), 19 of 20
   * - accesses per 1,000 cycles, hit latency, stray beats dropped
     - 1,806, 6, 828 (882 at 1 GHz)
     - 1,809 (1,806 at 1 GHz), 6, 908 (849 at 1 GHz)
   * - DRC stock-class markers, sign-off's draw
     - 58,373
     - 53,498

Setup at 1 GHz in mode func fell by 18.7 ps with the new placement, and
stays met. Not run here: further DRC seeds, the power breakdown by line and
the layer RC fit.
