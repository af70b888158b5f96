ECO scripts
===========

Release 2.2 is a metal-only change on release 2.1's layout: its fix (the
interface specification, AXI error responses) is made with release 2.1's
spare cells, and every cell, fill and tap of release 2.1 stays where it is.
Releases 3.0 to 3.3 are new layouts, built by the whole flow, so
``make signoff`` runs none of these scripts from release 3.0's commit on,
and CI runs none of them. At release 2.2's commit
(cd10500) ``make signoff`` builds release 2.2 in these steps:

#. ``make base`` exports commit 1980d1e (release 2.1) into
   ``build/base/src``, builds it to its final layout there, and compares
   that layout's DEF with ``base_2.1.sha256``, the checksum of run R14's
   final DEF. The change is applied only to a byte-for-byte copy of R14.
#. ``make eco-changes`` times the candidate gate inputs on that layout
   (``input_slack.tcl``) and writes the change list with
   ``spare_changes.py``, which must equal the committed
   ``release_2.2.txt``.
#. The flow's ECO stage (``flow/eco.tcl``) applies the list to release
   2.1's ``4_eco.odb`` and writes the layout with the changed nets unrouted.
   ``hold_route.py`` routes those nets on M2 to M4 with every other net
   held as fixed shapes, splices their wiring alone into the layout, and
   checks the result with every wire whole.
   The stage then times the result on the sign-off extraction.
#. The finishing stage, the GDS and the views follow as for any layout.

The change
----------

The RTL difference is in the store buffer's forwarding terms: for a load
after a failed fill (``t_error``), ``forward_valid`` is forced high and the
head's byte is dropped from the data pick. In release 2.1's netlist both
terms come from one AND (or NAND) gate for each pipe and byte, the one that
forms ``~|writers``. ``spare_changes.py`` gates one input of that gate with
``no_error``, the inverse of ``t_error``:

::

    input' = INV(NAND2(input, no_error))

Among the inputs whose net lies on M1 to M4, it takes one of a single load
if that keeps at least 160 ps of setup slack on release 2.1's layout, and
else the one with the most slack, which must be 120 ps or more. Each pipe's
``no_error`` reaches the store buffer through a spare ``BUFx4``. Pipe 1 takes
it from the pipe's own OR3. Pipe 0's OR3 output is wired up to M6, so the
change forms it again from the ``t_q`` registers with two inverters and a
``NAND3``, and a ``BUFx4`` beside them drives the 138 um wire. Each function is served by the nearest free spare that can take
it: an ``OAI21`` with ``A2`` tied low, or a ``NAND3`` with two inputs
joined, serves as a ``NAND2``, and a ``NOR2``, ``NOR3`` or ``AOI21`` with
its other inputs tied low as an inverter. An ``OAI22`` is not taken: its
used and tied inputs sit side by side, and their two nets left an
end-of-line violation that the router could not clear.

Files
-----

``eco.mk``
    the make rules above.

``spare_changes.py``, ``input_slack.tcl``
    derive the change list, as above. The list uses the flow's ECO commands
    (``flow/eco_changes.txt`` lists them).

``hold_route.py``
    routes the changed nets with every other wire held. The flow's router
    moves neighbouring wires to make way for changed nets, and did so on
    M4 to M7 in the first trials of release 2.2 (run R16).

``eco_image.tcl``
    draws the spares that a change list takes and the rerouted nets on the
    final layout (``make eco-image``).

``derive_changes.py``, ``design_copy.py``, ``functional_eco.tcl``
    the scripts of release 1.1's functional ECO (run R9), which added cells
    to the routed release 1.0 layout. ``derive_changes.py`` finds the cells
    to add by random simulation of both netlists, and only the sign-off's
    equivalence check proves its result. Their make rules and sign-off
    configuration are those of commit b69c2ae.

Spare-register trial
--------------------

``trial_3.2/`` holds a trial of the method on release 3.2's spare registers,
which runs on a layout built from release 3.2's commit f71673b.
It adds ``STATUS`` bit 2, set when the miss table drops a read beat whose ID
names an entry (``stray_status.patch``), on a copy of a built release 3.2
layout. ``register_change.py`` finds the terms in the base netlist by
structure, times the nets that it taps on the base layout, and takes the
nearest register group and gate spares. The flip-flop's load-enable
multiplexer is the group's ``AO22``, with the reset folded into the enable
and the value, since ``SDFHx1`` has no reset. The flip-flop keeps its clock,
scan enable and chain links.

With ``build/`` a copy of the base layout's build folder:

::

    make eco-trial BASE=BASE_BUILD
    signoff run eco/trial_3.2/lsu_trial.toml --only frozen,equiv \
        -D base=BASE_BUILD -D synth=PATCHED_SYNTH_NETLIST --out OUT

``make eco-trial`` derives the list into ``build/eco_trial/`` and runs the
ECO stage, ``hold_route.py``, the finishing stage and the GDS in
``build/flow``. The base is only read. ``register_change.txt`` is the list
that the script wrote for release 3.2's layout (run R23).

In the first trial, on an earlier candidate layout, ``make equivalence``
did not pair the used spare flip-flop
with the RTL's register and ended inconclusive, so its proof against the
patched RTL ran on a copy of the final netlist in which the flip-flop
carries the register's name. Sign-off's equiv check paired it as it is.

In the first trial's base, ``r_valid_q`` lay only on nets wired up to M5 or
higher, so a change routed on M2 to M4 could not see a dropped beat of ID 12
to 15, and the patch reports the 12 entries' IDs alone. Release 3.2's
layout was not searched for a low net of ``r_valid_q``.

A later fix
-----------

The scripts take their base as make variables, so that a fix on a later
release's layout can start from it: ``ECO_METAL_ONLY=1`` with ``BASE_COMMIT``
(the base release's commit), ``BASE_CHECKSUM`` (a file with the
``sha256sum`` of that release's ``5_final.def``, as ``base_2.1.sha256``
holds run R14's), ``BASE_RELEASE_CHANGES`` (the fix's change list) and
``BASE_THREADS`` (the base run's thread count). Their defaults are release
2.2's. ``base_3.0.sha256``, ``base_3.1.sha256`` and ``base_3.2.sha256``
hold the checksums of releases 3.0's, 3.1's and 3.2's final DEFs. Run R23
used release 3.2's layout, built from the same commit, for the trial above,
and no fix has been released on these three.
