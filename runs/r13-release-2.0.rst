Run R13: release 2.0
====================

R13 rebuilt release 2.0 from a clean checkout of commit 4cef891 with an
empty ``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which
synthesizes, lays out, writes the views, runs the project's own checks and
then signs the layout off with ``signoff/lsu.toml`` (the specification's
1.111 ns) and ``signoff/lsu_1ghz.toml`` (the 1 GHz grade's 1.000 ns) in
turn. ``signoff run signoff/lsu_1ghz.toml --release`` followed on the same
checkout and passed all 31 checks with nothing open: the own checks' six
bad inputs were planted as faults and each was caught, and the record
check found every figure within 2% of the figures just recorded. The
sign-off lines are in ``r13-signoff.txt``.

The final DEF was byte for byte that of run R12's last build, so the flow
repeats exactly at eight threads. Both configurations ended in SIGNOFF
PASS with 29 checks, and every own check passed: floorplan targets, GDS
layers, straps, Vt share, scan shift, the reset check from unknown state,
the abstract and timing models read back and compared with flat timing,
and each check failing once on its bad input.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Release 1.1 (R10) at 1.111 ns
     - Release 1.1's RTL and flow at 1.000 ns (R11)
     - Release 2.0 at 1.111 ns
     - Release 2.0 at 1.000 ns
   * - Setup slack at SS after placement, ideal clocks
     - not run
     - -90.4 ps, TNS -8,419 ps
     - not run
     - -43.4 ps, TNS -376 ps (R12)
   * - Setup slack at SS, func
     - +41.6 ps
     - +32.8 ps (slack check alone)
     - +145.9 ps
     - +34.9 ps
   * - Setup slack at SS, shift
     - +346.7 ps
     - not run
     - +388.6 ps
     - +277.6 ps, with the crossings bounded to 1,000 ps
   * - Hold slack, worst corner (FF)
     - +13.4 ps
     - +12.7 ps
     - +13.0 ps
     - +13.0 ps
   * - Port registers' offset from the mean arrival, func
     - 17.1 ps
     - not run
     - 10.9 ps (bound 55.6)
     - 10.9 ps (bound 50)
   * - Synthesized cells, placed cells
     - 49,029, 59,382
     - 48,920, 59,501
     - 49,679, 58,380
     - same layout
   * - Standard-cell area
     - 8,742 um2
     - 8,754 um2
     - 8,716 um2
     - same layout
   * - SLVT share
     - 1.5%
     - 12.3%
     - 13.1%
     - same layout
   * - Power at TT, sustained workload
     - 129.75 mW
     - not run
     - 129.67 mW
     - 143.90 mW
   * - Leakage at TT, in the power above
     - 2.63 mW
     - not run
     - 2.71 mW
     - 2.71 mW
   * - Static drop, worst rail
     - 1.77% (12.4 mV)
     - not run
     - 1.78% (12.5 mV)
     - 1.98% (13.8 mV)
   * - Sustained accesses per 1,000 cycles, hit latency
     - 1,806, 6
     - 1,806, 6
     - 1,806, 6
     - 1,806, 6
   * - Stray beats dropped
     - 882
     - 882
     - 882
     - 882

The paths that decided each change are in runs R11 and R12: the store
buffer's drain pointer and forwarded bytes at placement, and the hold
buffers on the AXI ``arready`` path after routing. The worst setup path at
1 GHz is ``m_axi_wready`` into the write-data registers.

More DRC windows
----------------

Sign-off's drc check runs the deck on 112 of the die's 560 windows of
9.83 um. On the release 2.0 layout, ``signoff run signoff/lsu_1ghz.toml
--only drc`` ran again with the seeds 2, 3, 4 and 5, each with its own
``--out`` (``build/signoff/drc-seedN``), on the build of run R12, whose
final DEF is byte for byte R13's. Every run passed with no marker in a
judged rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too
   * - whole sign-off of ``signoff/lsu.toml`` (no seed)
     - 112
     - 0
     - 55,226 in 15 rules
   * - seed 2
     - 112
     - 0
     - 55,446 in 16 rules
   * - seed 3
     - 112
     - 0
     - 53,732 in 16 rules
   * - seed 4
     - 112
     - 0
     - 53,939 in 16 rules
   * - seed 5
     - 112
     - 0
     - 52,227 in 16 rules

The five draws covered 222 distinct windows, 40% of the die's 560 and about
half of the 420 that lie over the L. Each window was placed on the 9.83 um
grid by the median of the vias at the top of its GDS clip, in KLayout, or
by its cells where it had no via. Eight clips of the seeded draws held
neither and were not placed, and two windows of one draw that fell on one
place were counted once, so the count may be a few low.

Power and drop
--------------

Sign-off reads power at TT over the sustained workload's window, and the
bench of each configuration runs the core clock at that configuration's
period, so the two figures below are at 900 MHz and at 1 GHz activity. The
drop takes each macro at the limits' 3 mW and 2 mW at 900 MHz, and 3.34 mW
and 2.23 mW at 1 GHz. All of it rests on the macros' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Release 1.1, 900 MHz
     - Release 2.0, 900 MHz
     - Release 2.0, 1 GHz
   * - Total power
     - 129.75 mW
     - 129.67 mW
     - 143.90 mW
   * - Macros
     - 107.26 mW
     - 107.26 mW
     - 119.02 mW
   * - Leakage
     - 2.63 mW
     - 2.71 mW
     - 2.71 mW
   * - Static drop, VDD and VSS
     - 1.77% and 1.69%
     - 1.78% and 1.69%
     - 1.98% and 1.87%

The standard cells' own leakage at TT, summed from the Liberty files by
``flow/leakage_by_vt.py``, is 0.151 mW on release 2.0 against 0.054 mW on
release 1.1. The 7,662 SLVT cells leak 0.109 mW of it, 0.098 mW more than
the same cells would as LVT; release 1.1's 897 SLVT cells cost 0.011 mW.
The rest of sign-off's leakage figure, about 2.56 mW in both releases,
comes from the macros' views and the tap and fill cells, which the sum
leaves out.
