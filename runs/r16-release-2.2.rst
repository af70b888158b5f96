Run R16: release 2.2, a metal-only fix on release 2.1
=====================================================

R16 built release 2.2 from a clean checkout of commit cd10500 with an
empty ``build/``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The
command rebuilt release 2.1 from commit 1980d1e, whose final DEF matched
run R14's checksum, applied release 2.2's change list to it in metal only,
wrote the GDS and views, ran the project's own checks and signed the
layout off with ``signoff/lsu.toml`` (1.111 ns) and
``signoff/lsu_1ghz.toml`` (1.000 ns). Both
ended in SIGNOFF PASS with 30 checks, the ``[frozen]`` table's among them,
and every own check passed. ``signoff run signoff/lsu_1ghz.toml
--release`` on the same checkout passed all 32 checks with nothing open, with the own checks' bad inputs planted as faults (7 of 7 items passed, 55 s). The sign-off lines are in
``r16-signoff.txt``.

Cause
-----

A load that waited for a line whose fill had a read error replayed as a hit
on way 0 of its set and returned whatever line way 0 held, which could be
another thread's (review finding G3). The bench's new phase
``error_beside_other_thread`` of ``+test=axi_error`` shows it on release
2.1's RTL:

::

    ERROR edge 736: error_beside_other_thread: load of 008001aa10 by thread 2 returned a3a2a1a0a3a2a1a0,
      not 0000000000000000: zero after the failed fill, since no older store of the thread is buffered;
      it returned thread 1's data of line 0080002a00 (accepted at edge 518, returned a3a2a1a0a3a2a1a0 after 34 edges)

The interface specification (AXI error responses) now gives such a load
its own thread's older buffered stores where they write and zero in every
other byte. The RTL change is in the store buffer alone: for a load after a
failed fill, ``forward_valid`` is forced and the head's byte is dropped
from the pick. It passes the whole bench.

The change list
---------------

``eco/spare_changes.py`` maps the RTL difference onto release 2.1's netlist
(see ``eco/README.rst``). For each pipe and byte, one input of the gate that
forms ``~|writers`` is gated with the pipe's ``no_error`` by a spare NAND2
and inverter; a spare BUFx4 for each pipe carries ``no_error`` to the store
buffer. Pipe 0's own OR3 output is wired up to M6, so the list forms
``no_error`` again from the ``t_q`` registers with two inverters, a NAND3
and a BUFx4 beside them. The list has 38 nets, 186 connections and
disconnections, and takes 38 spares:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Cluster
     - Spares
     - Kinds
   * - spare_21
     - 5
     - NAND2 2, INV 2, OAI21 1
   * - spare_27
     - 4
     - NAND2 2, INV 2
   * - spare_31
     - 10
     - NAND2 2, INV 2, NOR2 2, OAI21, NAND3, AOI21, BUFx4
   * - spare_32
     - 10
     - NAND2 2, INV 2, NOR2 2, OAI21, NAND3, AOI21, BUFx4
   * - spare_36
     - 5
     - NAND2 2, INV 2, OAI21 1
   * - spare_62
     - 4
     - INV 2, NAND3, BUFx4 (beside pipe 0's T stage)

By kind: 12 inverters, 10 NAND2, 4 OAI21 and 3 NAND3 serving as NAND2 or
NAND3, 4 NOR2 and 2 AOI21 serving as inverters, 3 BUFx4. The farthest load
of a gate is 32.1 um from its spare (an inverter of ``spare_21`` to the AND
gate it feeds). The two wires that carry ``no_error`` from the pipes run
138.1 um (pipe 0, from ``spare_62``) and 115.9 um (pipe 1, from the pipe's
OR3), and their far buffers reach their NAND2 gates within 36.0 um.

Routing
-------

The change is routed on M2 to M4 with every other net held as fixed shapes
(``eco/hold_route.py``); the router rewired the 64 changed nets and two
held nets that its check named (both wired on M1 to M4 only). Against
release 2.1's final DEF, 66 nets differ, on M1, V1, M2, V2, M3, V3 and M4
alone, so those seven masks are made again and V4, M5, V5, M6, V6 and M7
keep release 2.1's. Sign-off's ``[frozen]`` check holds the base layers,
ports, pins, pin order, outline and those six layers:

::

    PASS  frozen       11 of 11 items passed
            base_layers 0 changes; ports 0 changes; pins 0 changes;
            pin_order 0 changes; outline 0 changes;
            layer/V4, M5, V5, M6, V6, M7 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
             nets_rerouted=66

``signoff run signoff/lsu_1ghz.toml --only drc`` with seeds 2 and 3,
each with its own ``--out``, passed on the first clean build of commit
ae89d77, whose final DEF has R16's checksum (3 of 3 items each; the deck
drew windows other than the sign-off's own).

A picture of the changed area, ``r16-change.png``, shows the 38 spares and
the rerouted nets (``make eco-image``): the store buffer's area at the top
left, and the two ``no_error`` wires that come up from the pipes, on the
right, through the channels between the macros.

.. image:: r16-change.png
   :width: 480

What failed on the way, and how it was settled
----------------------------------------------

Each trial ran the ECO stage and the finishing stage on a working copy of
R14's build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Result
     - Settled by
   * - Force ``forward_valid`` with a NAND2 and gate the data terms'
       ``~|writers`` with an inverter after it, for each pipe and byte
     - setup -11.3 ps at 1 GHz: the NAND2 (53 ps) and the inverter with
       six loads (72 ps) sat on the forwarding path, which had 105 ps
     - gating one input of the ``~|writers`` gate instead, the one with
       the most slack, which gives both terms at once
   * - The flow's router, whole nets rewired
     - 74 to 78 nets differed, on every layer from M1 to M7: the router
       rewires a changed net in full and moves neighbours to make way
     - routing with the other wires held
   * - The router's own layer range for the changed nets, or
       don't-touch on every other net
     - 146 nets differed, M1 to M7: 89 neighbours moved; don't-touch
       changed nothing
     - as above
   * - Other nets held as fixed shapes, routed by OpenROAD's detailed
       router
     - 20 minutes a try, and two to five shorts left
     - the flow's router in the same set-up, about two minutes a try
   * - An ``OAI22`` as a NAND2
     - an end-of-line violation between its used input and its tied input,
       which three calls of the router left
     - no ``OAI22`` taken
   * - The spliced layout, checked with whole wires
     - 12 end-of-line markers on M2 and M4 beside held wires, which the
       held shapes don't show
     - each try checks the spliced layout and keeps the next try off those
       places; R16 closed at its fourth try
   * - Inputs of one load preferred at any slack
     - setup -7.6 ps at 1 GHz (an input with 131.8 ps before the change)
     - a single-load input only with at least 160 ps, else the input with
       the most slack
   * - The layout read back from DEF
     - the supply pins came first, and the abstract's pin order moved
     - the supply pins made again at the end: the abstract equals
       ``views/lsu.lef``
   * - First whole sign-off
     - slew 340 ps at ``spare_32_buf4_1/A`` against 320 ps: a NAND3x1
       drove pipe 0's 138 um wire
     - a BUFx4 beside the NAND3 drives the wire

A first clean build also stopped twice on make rules that the working
build had hidden (the kit files before the change list's timing, and the
cell classes reading stages of the base build); both were mended before
R16.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1 (R14)
     - Release 2.2 (R16)
     - Change
   * - Setup slack at SS, func, 1.000 ns
     - +52.6 ps
     - +32.9 ps
     - -19.7 ps; the worst path is now a forwarding path of pipe 1
       through the fix (``t_q[12]`` to ``d_q[54]``)
   * - Setup slack at SS, func, 1.111 ns
     - +163.6 ps
     - +143.9 ps
     - -19.7 ps
   * - Setup slack at SS, shift, 1.000 ns and 1.111 ns
     - +308.9 ps, +419.9 ps
     - +308.9 ps, +419.9 ps
     -
   * - Hold slack at FF, both grades
     - +11.0 ps
     - +10.6 ps
     - -0.4 ps on ``m_axi_rdata[55]``, above the 10 ps margin
   * - Port registers' offset from the mean arrival
     - 11.0 ps
     - 11.1 ps
     -
   * - ``clk`` mean arrival at the registers, SS
     - 178.7 ps
     - 178.7 ps
     -
   * - Sustained accesses per 1,000 cycles, hit latency
     - 1,806, 6 cycles
     - 1,806, 6 cycles
     -
   * - Power at TT, 1 GHz and 900 MHz
     - 143.6 mW, 129.4 mW
     - 143.6 mW, 129.4 mW
     -
   * - Leakage at TT
     - 2.65 mW
     - 2.65 mW
     -
   * - Static drop at 1 GHz, VDD and VSS
     - 1.97% (13.8 mV), 1.87%
     - 1.97% (13.8 mV), 1.87%
     -
   * - Spare cells tied, and taken by a fix
     - 1,456, none
     - 1,418, 38
     -
   * - Nets that differ from R14's final DEF
     - none
     - 66, on M1 to M4 and V1 to V3
     -
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - survivor 25 of the new draw caught by ``forward_behind_miss``
   * - Line and branch coverage
     - 100%, 98.4%
     - 100%, 98.4%
     -
   * - Stray R beats dropped in ``+test=axi_error +stray``
     - 882
     - 828
     - the run opens with the new phase, so the stray draws fall
       elsewhere; every kind stays above its goal

Not run
-------

- The change was routed on M2 to M4 only. M2 and M3 alone were not
  tried, since pipe 1's ``no_error`` net already lies on M4 and the wire
  from pipe 0 runs 138 um.
- The plan's reach rule is measured over all 1,456 spares, the 38 that the
  fix took among them; the reach that the other 1,418 leave for a next fix
  was not measured.
- The extra DRC window draws (seeds 2 and 3) ran on the first clean build
  of commit ae89d77, whose final DEF has the same checksum as R16's; they
  were not repeated on R16's own build.
- No top-level timing was run with release 2.2's models.
- Antennas were not judged: sign-off has no antenna rules for the kit.
  No diode was added, since the change adds no cell.
