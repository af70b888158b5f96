Run R10: release 1.1
====================

R10 took commit b69c2ae from a clean checkout with an empty ``build/``
through ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which builds and
signs off release 1.0 and then release 1.1, and then through
``signoff run signoff/lsu_eco1.toml --release``. The sign-off lines of all
three runs are in ``runs/r10-signoff.txt``.

Release 1.0 rebuilt unchanged
-----------------------------

Synthesis gave the same 48,690 cells as run R8, and the final DEF of the
layout is byte for byte R8's. Every own check passed, the committed views
equalled the fresh build, and the sign-off ended::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        39 of 39 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 1288 s
    SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its 19 figures in ``runs/signoff.csv`` were written again with the values
that R8 had recorded.

The ECO
-------

The patched copy synthesized to 49,029 cells. The change list derived from
it equalled the committed ``eco/eco1_changes.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Change list
     - 28 ``add``, 28 ``net``, 132 ``connect``, 7 ``disconnect``
   * - Cells added, removed, resized, moved (frozen check)
     - 28, 0, 0, 0
   * - Nets that the change list touches, nets rerouted (frozen check)
     - 73, 77
   * - Release cells locked during the change
     - 64,819, none moved
   * - Timing ECO
     - one round, no repair: setup +41.7 ps, hold +36.6 ps at SS and
       +13.4 ps at FF on the flow's extraction
   * - Router markers
     - 772, the notch pins of every run; 0 in sign-off's routing check,
       DRC and LVS
   * - Standard-cell area besides taps
     - 8,741.7 um2, against 8,739.0 um2

Sign-off's slack at every corner and mode, release 1.0's layout against
release 1.1's, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - SS, 1.0
     - SS, 1.1
     - TT, 1.0
     - TT, 1.1
     - FF, 1.0
     - FF, 1.1
   * - setup
     - func
     - +41.7
     - +41.6
     - +168.1
     - +168.4
     - +235.8
     - +235.7
   * - hold
     - func
     - +36.6
     - +36.6
     - +22.2
     - +22.2
     - +13.4
     - +13.4
   * - output setup
     - func
     - +104.0
     - +104.1
     - +213.4
     - +213.0
     - +275.6
     - +275.6
   * - output hold
     - func
     - +96.6
     - +96.5
     - +63.8
     - +63.4
     - +43.8
     - +43.7
   * - setup
     - shift
     - +346.7
     - +346.7
     - +591.7
     - +591.7
     - +705.3
     - +705.3
   * - hold
     - shift
     - +36.6
     - +36.6
     - +22.2
     - +22.2
     - +13.4
     - +13.4

The new cells sit on the beat-valid path of the miss table, which had slack
to spare. The worst setup path of release 1.1 is release 1.0's, from
``m_axi_wready`` into the write-back buffer, with 0.1 ps less slack at SS.
That path has no new cell; the cause of the 0.1 ps was not traced.

Release 1.1's sign-off with ``--record`` ended::

    PASS  frozen       6 of 6 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1425 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the ECO layout. The abstract built from it equals
``views/lsu.lef``, and its timing models equal ``views/1.1``. The bench of
the patched copy dropped 882 stray beats in ``+test=axi_error +stray``: 547
with IDs 12 to 15, 123 for idle entries (59 of them for entries left by the
clk reset), and 212 beyond the fourth. The mutants were caught as in release
1.0, 30 of 30 and 19 of 20, with survivor 103, and one drawn mutant lies in
the new lines. Coverage stayed at 100% of lines and 98.4% of branches.

Release run
-----------

The release run on the same checkout and build compared every figure with
the record just written and passed with nothing open::

    PASS  frozen       6 of 6 items passed, 290 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS lsu_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO's configuration lists no faults. The own checks run on both layouts
in ``make signoff``, and their bad inputs are planted as faults by release
1.0's configuration, whose release run R8 caught all six.

Not run
-------

The release run of release 1.0 was not repeated, since its inputs are
unchanged from R8. The DRC deck ran on sign-off's draw of 112 windows only;
four more draws on the same layout are in run R9.
