Run R23: a spare register used in metal
=======================================

R23 made one metal-only change that adds a register with a load enable, on
a copy of release 3.2's layout (build S7 of run R22, whose final DEF is the
release's, see run R24), with the metal-only method of release 2.2. The
change is not released. It shows that a spare register group of release
3.2 can be brought into service in metal, with the base layers kept.

The change
----------

The change takes finding E1's open item, that nothing reports a dropped
read beat. It adds ``STATUS`` bit 2 in the quota registers (clk domain):
set in the cycle after the miss table drops a read beat whose ID names an
entry, cleared by writing 1 like bits 0 and 1, reset by the clk reset, and
read back at 0x20. ``eco/trial_3.2/stray_status.patch`` is the RTL
difference. It was applied and synthesized only in a scratch copy of the
repository, and the interface specification's register table is unchanged.
On the first candidate layout ``r_valid_q`` lay only on nets wired up to
M5, which a change routed on M2 to M4 can't tap, so the bit leaves out
beats of IDs 12 to 15.

``eco/trial_3.2/register_change.py`` finds the terms in the base netlist
by their structure, holds every tapped net and tie net to M1 to M4, times
the tapped nets' loads on the base and takes the nearest free spares. The
register is ``spare_38_flop_1``, loaded through its group's ``AO22`` with
the reset folded into the enable and the value, since ``SDFHx1`` has no
reset::

    dropped = NOR2(INV(known), accept)
    clear   = NOR2(NAND3(perform, status_hit, data[2]), ~request_write)
    enable  = NAND2(rst, NOR2(dropped, clear))
    D       = AO22(rst, dropped, INV(enable), Q),  Q = INV(QN)
    C'      = NAND2(NAND2(status_hit, Q), ~C)

The list (``eco/trial_3.2/register_change.txt``, 78 changes) takes 14
spares of two clusters: ``spare_38``, the register group beside the miss
table's read channel, and ``spare_27`` beside the quota registers. Two
wires cross between them, 119.7 and 116.1 um, each driven by a cluster's
``BUFx4``. The flip-flop keeps its clock pin on its leaf net, its scan
enable and both chain links.

Layout and checks
-----------------

``make eco-trial BASE=<S7's build folder>`` ran the flow's ECO stage on the
base's ``4_eco.odb``, ``eco/hold_route.py``, the finishing stage and the
GDS in three minutes::

    eco: 78 changes from build/eco_trial/register_change.txt
    eco: 25 changed nets unrouted in build/flow/4_eco/changed.def
    hold_route: try 3 checked, 0 violations on the routed nets
    hold_route: 25 changed and 0 released nets spliced into build/flow/4_eco/held.def
    eco: round 1, setup slack 48.3 ps, hold slack 35.2 ps slow and 11.2 ps fast
    eco: 0 wiring faults

``signoff run eco/trial_3.2/lsu_trial.toml --only frozen,equiv`` held the
base layers and proved the final netlist equal to the synthesized netlist
of the patched RTL::

    PASS  equiv        6 of 6 items passed, 76 s
    PASS  frozen       12 of 12 items passed, 116 s
        base_layers, ports, pins, pin_order, outline, clock_tree 0 changes;
        layer/V4, M5, V5, M6, V6, M7 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

``signoff run signoff/lsu_1ghz.toml --only slack,structure`` on the trial's
layout passed at 1 GHz::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  slack        39 of 39 items passed, 237 s
    figures: period_ns=1 setup_slack_ns=0.060606 hold_slack_ns=0.011268

and ``signoff run signoff/lsu.toml --only slack`` at the specification's
900 MHz::

    PASS  slack        39 of 39 items passed, 235 s
    figures: period_ns=1.111 setup_slack_ns=0.17161 hold_slack_ns=0.011268

Release 3.2 itself has +171.8 ps and +11.3 ps at 900 MHz (run R24), so the
change costs the worst paths nothing at that grade.

The new register
----------------

From sign-off's timing of the trial at 1 GHz (func mode):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - clock arrival at ``spare_38_flop_1``, against the mean of the
       clk registers
     - 193.3 ps, mean 194.3 (-1.0)
     - 114.9 ps, mean 116.3 (-1.4)
   * - setup into ``D``, worst (from ``u_miss_table.r_id_q[3]``)
     - +344.9 ps
     - +658.7 ps
   * - hold into ``D`` (its own ``QN`` through the multiplexer)
     - +86.2 ps
     - +38.0 ps
   * - scan link out of ``QN``, setup and hold
     - +830.9 ps, +70.6 ps
     - +899.7 ps, +24.9 ps

The register's read-back goes into ``u_quota_regs.acknowledge_data[2]``,
whose worst setup path, from ``request_address[2]``, keeps +196.9 ps; the
path from the new register is not the worst there.

Not checked
-----------

DRC, LVS, antennas, the bench, the scan shift simulation, gate-level
simulation and sign-off's rtl check did not run on the trial. The project's
own equivalence target was not run on this base. On the first candidate it
did not pair the used spare flip-flop with the RTL's register and ended
inconclusive, and proved the netlist equal once the flip-flop carried the
register's name. No bench case tests the new bit.
