Run R15: a trial metal-only change on the spares
================================================

R15 wired one spare cell into release 2.1's layout by a metal-only change,
to see that the spares can be reached, connected and timed the way the
next fix on the block will be, and that sign-off's ``[frozen]`` check finds
the base layers unchanged. It ran on a scratch copy of run R14's build and
changes no release.

The change list puts the ``BUFx2`` of cluster ``spare_00`` in front of the
inverter ``u_apb_regs._263_``, 6.5 um from the spare, which keeps the
function:

::

    disconnect spare_00_buf2_1 A
    connect spare_00_buf2_1 A u_apb_regs._033_
    net metal_trial_net
    connect spare_00_buf2_1 Y metal_trial_net
    disconnect u_apb_regs._263_ A
    connect u_apb_regs._263_ A metal_trial_net

What failed, and the fixes
--------------------------

The first try stopped at the first line:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_00_buf2_1

The spares are don't-touch so that no repair changes them, and the
database refuses to rewire such a cell. The ECO stage now lifts the
don't-touch of a spare and of its tie net when a line of the change list
rewires it, and says so (``eco: spare_00_buf2_1 taken from the spares``).

The second try ran, but from ``4_route.odb``, the routed database that the
ECO stage always read. A metal-only change must start from the release's
own ECO output, whose hold buffers are base-layer cells; from the routed
database the stage read hold at FF as +5.5 ps and would have dropped those
buffers. The stage now reads ``ECO_START`` and refuses a metal-only change
without it. Without ``ECO_START`` and a change list the stage takes its
old path: ``make finish`` at commit a1d0580 rebuilt R14's final DEF byte for
byte.

Result
------

From the release's ``4_eco.odb``, the stage made the six changes, rerouted
three nets with no wiring fault, and read setup +50.8 ps and hold +11.1 ps
at FF, as the release. The finishing stage then wrote the final database
with its fill. A scratch configuration, ``signoff/lsu_1ghz.toml`` with

::

    [frozen]
    start = "build/metal/start_5_final.def"
    keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

judged it against R14's final DEF:

::

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  frozen       5 of 5 items passed, 132 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        39 of 39 items passed, 214 s

The frozen check counted no cell added, removed, resized or moved, and 3
nets rerouted, and setup (+52.6 ps at 1 GHz) and hold (+11.0 ps at FF)
were R14's.

Not run
-------

Only these five checks ran; DRC, LVS, the grid and the bench on the
changed netlist did not. The change adds no logic, so it says nothing of
the timing of a real fix's detour, and the scratch configuration was not
committed.
