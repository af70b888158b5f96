Functional ECO scripts
======================

Release 1.1 was made as a functional ECO on the routed release 1.0 layout
(run R9). Its RTL change now stands in ``rtl/``, and release 1.1 is rebuilt
from its release commit (see the README). These scripts stay for the next
change that must be made on a routed layout:

``design_copy.py``
    writes the design file of a patched copy of the sources, with its file
    names under the copy.

``derive_changes.py``
    derives a change list from the patched copy's synthesized netlist
    against the released final netlist: the cells to add and the pins to
    move, found by random simulation of both netlists from a cut register
    (``--cut``). Only the sign-off's equivalence check proves the result.

``functional_eco.tcl``
    applies a change list to a routed database with every released cell
    locked, legalizes the new cells beside their loads, routes the nets that
    the list touches and checks that no released cell moved. It reads
    ``ECO_START``, ``ECO_CHANGES`` and ``RESULTS_DIR`` from the environment,
    with the flow's stage settings (``flow/backend.mk``), and writes
    ``4_route.odb``; the flow's ECO, finishing and GDS stages follow.

``eco_image.tcl``
    draws the new cells (names starting with ``ECO_PREFIX``) on the final
    layout.

The make rules, the sign-off configuration with its ``[frozen]`` section
and the goals on added cells and rerouted nets are those of commit b69c2ae
(``eco/eco.mk``, ``signoff/lsu_eco1.toml``); a next ECO starts from them.
