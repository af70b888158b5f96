Run R8: release 1.0
===================

R8 took commit c73cbf9 from a clean checkout with an empty ``build/``
through ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and then
``signoff run signoff/lsu.toml --release``. Against R5 it carries the
guarded miss-table index reads (commit 07e1293), the ECO stage of R6, the
chains stitched again by clock leaf of R7, a bound on the slew at register
clock pins, the committed abstract and timing models, and the own checks'
bad inputs as release faults. Two runs before it failed, and each failure
was fixed at its cause.

Rehearsal: clock-pin slew at TT
-------------------------------

A whole sign-off with ``--release`` of the layout with the ECO stage, but
before the chains were stitched again, failed two checks::

    FAIL  clocks       14 of 16 items passed, 1344 s
            fail slew/func/TT: 72.931 ps (at most 60), u_load_buffer.g_slot[27].payload_size[0]$_DFF_P_/CLK; 1 of 10311 pins over
    FAIL  record       17 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_miss_mix_hit_accesses_per_kcycle_limited, bench_miss_mix_hit_accesses_per_kcycle_unlimited

The flip-flop sat on a gated leaf of the load buffer whose nine registers
spread over 60 um under one BUFx12 at (170.0, 92.9) um, the failing one
36 um from it. The flow times only SS and FF and had no bound on clock-pin
slew. The tree builder now aims the slew at register clock pins at
4/5 of 75 ps at SS (a hook in ``tools/``), which took 773 tree buffers
against 567 and brought the worst clock-pin slew at TT to 34.9 ps on the
next layout. The record check failed because the new ``miss_mix`` figures
and a 2% longer wire length were not yet recorded. The rest of the run
passed, among it the six release faults (``faults 6 of 6``).

First clean run: equivalence
----------------------------

The first clean-checkout run, of commit 9fbe5ad, failed the equivalence
check::

    FAIL  equiv        5 of 6 items passed, 241 s
            fail registers: 17 of 10311 registers' next states differ from the synthesised netlist: u_line_state.dirty[11], u_line_state.g_read[0].dirty_q[3], u_line_state.g_read[1].dirty_q[3], u_miss_table.entry_line[193], u_miss_table.entry_line[82] and 12 more

The equivalence target of the project on the same netlist named the
inputs of ``u_miss_table.m_axi_araddr[20]`` and ``[31]`` as the first
points that differ. Stitching a chain again by clock leaf moved the first
pin on the old last flip-flop's output net that led to ``scan_out`` onto
the new last flip-flop. Where that pin was the input of a placement buffer
that also drove functional logic, the logic then read another flip-flop.
R7's layouts had passed the scan shift simulation and sign-off's timing and
routing checks, but had not been checked for equivalence. The chain's end
now moves at the port buffer, whose output drives the port alone, or else at
the port itself, and the final netlist of the next layout was proved equal
to the RTL before R8 started.

Result
------

``make signoff`` rebuilt synthesis, the layout, the GDS, the views and the
own checks, and every own check passed (``own-checks: every own check
passed``). The committed abstract and timing models equalled the fresh
build. The sign-off run with ``--record`` ended::

    PASS  equiv        6 of 6 items passed, 258 s
    PASS  slack        39 of 39 items passed, 600 s
    PASS  clocks       16 of 16 items passed, 1169 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run on the same checkout and build then planted the six own
checks' bad inputs as faults, compared the figures with the record just
written, and passed with nothing open::

    PASS  faults       6 of 6 items passed, 38 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lsu: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R8
   * - Setup slack, func, SS
     - +72.3 ps
     - +41.7 ps
   * - Setup slack, shift, SS
     - +353 ps
     - +346.7 ps
   * - Hold slack, worst (FF), sign-off and the flow's report
     - +4.5 ps, flow +11.4 ps
     - +13.4 ps, flow +13.4 ps
   * - Clock-pin slew at TT, worst
     -
     - 36.9 ps (limit 60)
   * - Port-register clock offset, func and shift
     - 14.7 ps, 21.3 ps
     - 17.2 ps, 21.7 ps
   * - Synthesized cells, placed cells besides taps
     - 48,684, 62,493
     - 48,690, 59,354
   * - Cell area
     - 9,017 um2
     - 8,739 um2
   * - Hold buffers on scan shift paths
     -
     - 939
   * - SLVT share
     - 1.7%
     - 1.5%
   * - Static drop, worst rail
     - 1.76%
     - 1.77%
   * - Power at TT, workload
     - 129.6 mW
     - 129.7 mW
   * - Die area
     - 54,090 um2
     - 54,090 um2 (goal 54,080 to 54,100)
   * - Router markers, sign-off routing and deck
     - 772, 0
     - 772, 0
   * - Mutants, coverage
     - 30/30 and 19/20, 100% and 99.7%
     - 30/30 and 19/20, 100% and 98.4%

The setup slack at SS fell from R5's by 30 ps. The worst path runs from the
``m_axi_wready`` input to the write-back beat counter, and the flow's own
figure of this layout (+41.8 ps) agrees with sign-off's, where R5's flow
read 18 ps less than its sign-off. Hold at FF is now the figure that the
flow states.

Unchecked
---------

- The DRC deck ran on 112 of the die's 560 windows, as sign-off draws
  them, and 59,745 markers in 15 rules that stock blocks break too were not
  judged.
- Equivalence compared the netlists with ``scan_en`` held at 0. The scan
  chains are checked by the scan shift simulation of the own checks.
- The SRAMs' arcs, power and the drop are estimates on typical-only views.
- The router's own check still marks the 772 notch pins (run R7).
