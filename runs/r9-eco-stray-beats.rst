Run R9: the stray-beat ECO on the release 1.0 layout
====================================================

R9 built release 1.1 on a kept build of release 1.0 (the layout of run R8,
rebuilt unchanged): the patched copy, its synthesis, the change list, the
functional ECO on ``build/flow/4_eco.odb``, the timing ECO, finishing, GDS,
views and the ECO's sign-off. Three layouts were made. The first two failed,
and each failure was fixed at its cause.

The bench case first
--------------------

The case ``+test=stray`` of the patched bench was run once on the release
1.0 RTL, in the two-state simulator, before the RTL change was made. It
stops in its third step, when the lines of the sets that the lost reads'
idle entries point at are read back::

    ERROR model: edge 1108: load #139 port 0 thread 6 tag 8 size 0 address 008003a68b (accepted at edge 1087) byte 008003a68b returned dc, allowed: 4a (history 1..1 of 1, newest 4a)
    edge 1148: stopping after 11 errors
    BENCH FAIL

``+test=axi_error +stray`` also fails on release 1.0, first at edge 2929.
On the 1.1 RTL both pass in both simulators, and so do all twelve runs.

First layout: the drain start on the checked beat
-------------------------------------------------

The first patch also took the drain start's early view of a beat
(``beat_next``) from the checked beat. The change list had 21 cells. The
timing ECO's first round read setup at -25.8 ps at SS, against +41.7 ps for
release 1.0, on 92 endpoints. Every failing path ran from the read-ID
register through the new check into the store buffer's drain start, the
bank arbiter and an SRAM address::

    291.49 v u_miss_table.r_id_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    580.70 v eco1_cell_21/Y (INVx1_ASAP7_75t_L)
    661.07 ^ u_miss_table._09723_/Y (INVx1_ASAP7_75t_R)
    ...
   1270.86 v g_bank[3].u_bank.u_sram_way01.u_macro/addr_in[4] (fakeram_256x64)
    -25.79   slack (VIOLATED)

The second round repaired it to +14.1 ps with 21 hold buffers and a
placement pass that may move release cells. The drain start needs the beat
only to keep a drain read out of the bank pair that the beat writes two
cycles later, so taking it from the unchecked beat is safe: a dropped beat
then defers a drain by one cycle. The patch now leaves ``beat_next`` as it
was, and the interface specification states the deferral.

Second layout: names from the synthesized netlist
-------------------------------------------------

The second change list had 28 cells and moved 7 of the 8 pins that read the
beat-valid register. The timing ECO read +41.7 ps setup and +13.4 ps hold,
as for release 1.0, repaired nothing, and the frozen check found no release
cell moved. Sign-off's equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 272 s
            fail registers: 49 of 10311 registers' next states differ from the synthesised netlist: u_miss_table.beat1_valid, u_miss_table.entry_beats[0], u_miss_table.entry_beats[10], u_miss_table.entry_beats[11], u_miss_table.entry_beats[12] and 44 more

The change list had been derived against the synthesized netlist of release
1.0 and connected new cells to its nets by name. Layout repair had rebuilt
the logic around the read-ID register, and one reused name carried another
function in the layout. A random simulation of the ECO layout's netlist
against the patched netlist showed 47 differing register inputs. The change
list is now derived against ``build/flow/5_final/lsu.v``, whose logic is the
routed start's, and nearly constant nets are no longer reused.

Third layout
------------

The third change list has the same 28 cells and 7 moved pins. Its cells are
copied from the patched netlist's check of the beat's entry and read-ID
register, and they reuse only register outputs and inverters of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Change list
     - 28 ``add``, 28 ``net``, 132 ``connect``, 7 ``disconnect``
   * - Nets that the change list touches
     - 73
   * - Functional ECO
     - 64,819 release cells locked, none moved; router markers 772, the
       notch pins of every run
   * - Timing ECO, first round
     - setup +41.7 ps, hold +36.6 ps at SS and +13.4 ps at FF; no repair

The equivalence, frozen and rebuilt checks passed on it (``--only
equiv,frozen,rebuilt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       6 of 6 items passed, 96 s

``make eco1-image`` draws the new cells, highlighted, on the final layout
without its wires. All 28 lie within 12 um of the beat-valid register:

.. image:: ../doc/eco1_cells.png
   :width: 480
   :alt: The 28 cells of the ECO among the miss table's cells

The committed abstract equals the one built from the ECO layout, and the
ECO's own checks passed on it (floorplan targets, GDS layers, straps, SLVT
share, scan shift through all 17 chains and the reset check).

The whole sign-off of the third layout then passed every check but the
record, which has no row for the new configuration until a run with
``--record`` writes one (run R10)::

    PASS  frozen       6 of 6 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 1335 s
    PASS  goals        12 of 12 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lsu_eco1: run once with --record, and commit it

One drawn mutant lies in the new lines (``~entry_beats[e][2]`` inverted),
and ``+test=latency`` catches it.

More DRC windows
----------------

Sign-off's drc check runs the deck on 112 of the die's 560 windows of
9.83 um. On the third layout, ``--only drc`` ran again with the seeds 2, 3,
4 and 5, each with its own ``--out`` (``build/signoff/eco1-drc-seedN``).
Every run passed with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too
   * - whole sign-off (no seed)
     - 112
     - 0
     - 59,770 in 15 rules
   * - seed 2
     - 112
     - 0
     - 58,812 in 14 rules
   * - seed 3
     - 112
     - 0
     - 58,894 in 15 rules
   * - seed 4
     - 112
     - 0
     - 59,723 in 15 rules
   * - seed 5
     - 112
     - 0
     - 56,825 in 14 rules

The five draws covered 228 distinct windows, 41% of the die's 560 and about
half of the 420 that lie over the L. Each window's place was read from the
vias in its GDS clip, in KLayout; a window with no via was placed by its
cells, and two windows of one draw that fell on one place were counted
once, so the count may be one or two low.
