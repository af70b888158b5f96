Run R22: spare registers, the spare mix and the port offset
===========================================================

R22 built seven layouts, S1 to S7, from release 3.1's synthesized netlist and
floorplan, to try the spare plan of release 3.2 (the design specification,
Spare cells) and the port registers' offset. The RTL is unchanged. Each
build ran the flow at eight threads from placement, or from the tree where
only the tree step changed, to the final layout. They were judged on the
flow's own timing, sign-off's ``--only`` runs and the project's scripts.
S7 is the flow of commit e9c7d74, release 3.2's.

A spare clock gate hides the clock
----------------------------------

S1 first gave each of the 35 register groups an ``SDFHx1`` behind a spare
``ICGx1`` whose ``ENA`` was on the cluster's tie cell and whose ``SE`` was on
``scan_en``, so that the flip-flops would draw no clock in functional mode.
The flow's own check at placement found the flip-flops unclocked::

    Warning: There are 35 unclocked register/latch pins.
      spare_01_flop_1/CLK

Sign-off's early run on that placement failed the same way in both modes::

    FAIL  constrained  17 of 19 items passed, 126 s
            fail endpoints/func: 34 endpoints are unconstrained: g_bank[0].u_bank.read_data[60]$_DFF_P_/SI, ...
            fail endpoints/shift: 34 endpoints are unconstrained: ...

The 34 scan inputs are those that the spare flip-flops feed. The timer
passes no rising edge through a gate whose enable is constant, and
``scan_en`` is held at 1 in ``shift``. The flip-flops were therefore put on
``clk`` itself, and the gate gave way to the group's ``AO22`` multiplexer
and two inverters. On that placement the flow's check found no unclocked
register, and the early run passed::

    PASS  constrained  19 of 19 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  sdc          21 of 21 items passed, 134 s

Hanging the flip-flops on the tree
----------------------------------

Left to the tree builder (S1), the spare flip-flops came with 98 more
clock-tree buffers than release 3.1 (662 against 564). S2 took them off
``clk`` before the tree and hung each on the nearest leaf net. That left 622
buffers, and eight stubs of 27 to 75.5 um, the longest of which delayed
their leaves' registers at FF by up to 7 ps over the mean. S3 gives a
flip-flop farther than 20 um from every leaf buffer a buffer of its own
beside that leaf buffer, as the tag macros have. The rest of the difference
from release 3.1 came with the new placement, which the spare cells and the
chains' new links change.

The mix
-------

S1 to S4 carried a first mix of three ``NAND2``, three ``NOR2``, one
``NAND3``, four ``NOR3``, three inverters and a ``BUFx4`` a cluster. The
review of the plan found that release 2.2's 16 writer gates have only three
clusters within 21 um on this layout, and ``tests/spares/replay_fixes.py``
found 12 of the 16 NAND2 functions within 21 um. S5 took five ``NAND2``
and three ``NOR3``: all 38 gates of release 2.2's fix within 21 um. But its
spares took 2.00% of the placed design's logic, the floorplan check's bar,
so S7 dropped a ``NOR3``. S7 keeps all 38 within 21 um (at most 19.9 um)
and puts release 1.1's 66 gates within 54.3 um, 28 of them within 21 um
(release 3.1's cluster: 34 of 38 within 27.0 um, and 20 of 66 within
70.7 um).

The register reach
------------------

``report_checks -format end`` over release 3.1's sign-off database (run
R21, 1 GHz, SS, functional endpoints without scan inputs, 12,387 of them)
gave the tail that the specification derives the reach from::

    percentile   0.5    1     2     5    10    50
    slack (ps)  81.7  86.0  92.7 106.4 118.3 244.7

Release 3.1's worst is +40.1 ps at 1 GHz and +151.1 ps at 900 MHz. On
every build the 35 register groups left no logic cell farther than 33 um
from a spare flip-flop (31.0 um on S7).

The port registers' offset
--------------------------

The port registers most offset from the mean are the store buffer's entry
payloads, behind the entries' clock gates. Our own script
(``report_checks`` from the ports and the clock arrivals of every clk
register, on the flow's extraction at SS) read +18.1 ps on S3. S4 gave the
tree builder ``-max_skew 30`` in place of 40: its layout came out the same
as S3's to the picosecond, so the bound was not what held the entries late.
S6 hung the store buffer's eight entry gates one level up the tree: the
offset went from +21.7 ps (S5) to -20.9 ps, since one level moves the
entries by about 40 ps. Neither recovered the offset, and release 3.2 keeps
the tree as built. Sign-off's clock check gives the release's figure (run
R24).

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Build
     - Change
     - Setup, 1 GHz (ps)
     - Cell area (um2)
     - Wire (um)
     - Port offset (ps)
   * - S1
     - register groups on the tree builder (first with the clock gate)
     - +53.5 (flow)
     - 8,844.1
     - 686,547
     -
   * - S2
     - flip-flops hung on the nearest leaf net
     - +59.3
     - 8,822.1
     - 684,414
     - +17.3 (own, sign-off SS data)
   * - S3
     - buffer of its own beyond 20 um
     - +53.3 (flow)
     - 8,810.6
     - 685,135
     - +18.1
   * - S4
     - S3 with ``-max_skew 30``
     - as S3
     - as S3
     - as S3
     - as S3
   * - S5
     - mix of five ``NAND2`` and three ``NOR3``
     - +39.9
     - 8,833.0
     - 689,321
     - +21.7
   * - S6
     - S5 with the entry gates one level up
     - +25.7 (flow)
     - 8,810.7
     - 694,490
     - -20.9
   * - S7
     - two ``NOR3`` (commit e9c7d74)
     - +48.1 (flow)
     - 8,807.3
     - 690,803
     -

Setup is sign-off's on S2 and S5 (``--only slack``) and the flow's
extracted figure elsewhere. Cell area and wire length are ``cell_classes.py``
and ``layout_spread.py`` figures, which equal sign-off's on S2 and on
release 3.1. S7's wire lies 1,197 um under the 692,000 um goal. Against
release 3.1, the other signal nets' half-perimeter grew by 6.7k um and
their routing by 9.1k um, spread over the design; the spare flip-flops'
enables add 1.0k um to the scan-enable tree.

The testbench
-------------

The bench's cases for findings H1, P4 and survivor 102 were written
against the specifications and run on the unchanged RTL in both simulators,
12 of 12 runs passing in each. ``signoff run signoff/lsu.toml --only
bench,coverage`` passed (lines 100%, branches 98.4%, as release 3.1), and
``--only mutants`` caught 30 of 30 mutants and 19 of 20 control mutants
(release 3.1: 18 of 20): 102 by ``test=hazard``, with 103 surviving. A
hand-made copy of mutant 102 failed the new ``no_entry_handover`` and
passed release 3.1's bench. The gate check failed all 12 runs on RTL with
``u_sram_way23``'s chip enable tied high (``tests/cases/gate_enable_high.patch``)
and on a hand-made copy of mutant 103. H1's case found the RTL in
agreement with the interface specification.

Not checked
-----------

Only S2 and S7 ran sign-off's power, routing and structure checks, and only
S2 its clock check. S7's clock check did not finish: the disk filled during
the run, and the release build repeats it (run R24). S4 and S6 were judged
on the flow's figures and our own offset script.
