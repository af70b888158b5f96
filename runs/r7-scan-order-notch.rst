Run R7: scan order by clock leaf, and the router's notch markers
================================================================

R7 took the RTL of commit 07e1293 through the flow of that commit, before
the ECO stage, several times on four threads. It counted the cells that
layout adds to the synthesized netlist, class by class, and read the
router's markers on the notch edges. Its layouts were judged by sign-off's
``slack`` and ``routing`` checks alone (``--only``). Run R8 took both
changes together with the ECO stage through the whole sign-off.

Cells that layout adds
----------------------

``tests/cell_classes.py`` sorts every cell of the final DEF that synthesis
did not make by the step that inserted it and the stage where it first
appears. On the baseline layout, 4,816 of the 6,410 hold buffers sat on
scan shift paths. The chains were stitched by location after the first
global placement, before the clock tree existed, and 4,848 of the 10,288
flip-flop links joined flip-flops under two different clock leaves. The
arrival difference between leaves at FF exceeds the short Q-to-SI path, so
nearly every such link took a hold buffer. The 5,440 links under one leaf
took 3 in all.

``flow/scan_reorder.tcl`` now stitches each chain again once the tree is
built and before repair, so that the flip-flops under one clock leaf stand
next to each other in the chain. Each chain keeps its flip-flops, its ports
and its length, and buffers left driving nothing are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (07e1293)
     - Chains stitched again by leaf
   * - Links between clock leaves
     - 4,848
     - 915
   * - Hold buffers on scan shift paths
     - 4,816
     - 794
   * - Hold buffers on functional paths
     - 1,594
     - 1,590
   * - Placed standard cells besides taps, cell area
     - 63,901, 9,094 um2
     - 59,003, 8,721 um2
   * - Scan wiring
     - 26.7 mm
     - 31.4 mm
   * - Flow's final report, setup SS and hold FF
     - +47.1 ps, +11.4 ps
     - +27.4 ps, +11.9 ps
   * - Sign-off ``slack``, setup and hold
     - +59.1 ps, +8.7 ps
     - +62.9 ps, +10.0 ps
   * - SLVT share
     - 2.0%
     - 7.5%

The flow's routed setup moved by about 20 ps between layouts of the same
netlist (26 to 47 ps without the new order), while sign-off's setup stayed
near +60 ps. The SLVT share also moves between layouts (1.8% to 8.6%), far
under the 32% limit. The scan shift simulation passed on the placed and
final netlists (34 of 34).

The notch markers
-----------------

The router's check in finishing marks each of the 386 pins on the notch
edges twice, 384 markers on M4 at x = 137.592 um and 388 on M5 at
y = 98.280 um::

    violation type: Lef58SpacingEndOfLine
        srcs: net:req0_valid obstruction:
        bbox = (137.5920, 100.6160) - (137.5920, 100.7200) on Layer M4
    violation type: Short
        srcs: net:req0_valid obstruction:
        bbox = (137.5910, 100.6560) - (137.5930, 100.6800) on Layer M4

Given a polygon die, the floorplan covers the notch with an obstruction on
every layer, flush with the notch edges, and leaves it out of the DEF. Every
notch pin ends on a notch edge, so it touches that obstruction. The pins on
the outer edges touch nothing and get no marker. ``make notch-pins`` builds
a 21.6 x 15.12 um L with two pins on each edge, routes it and runs the same
check: a short and an end-of-line fault on each of the 4 notch pins, none on
the 4 outer pins, and none once the obstruction is opened 0.1 um around the
notch pins.

.. list-table::
   :header-rows: 1

   * - Change in the block
     - Router's check
     - Sign-off ``routing``
   * - Pin-layer obstruction set back 0.1 um along the whole edge
     - 0 markers
     - fail, 11 spacing faults, wires 0.03 um from the boundary
   * - 0.2 um windows around each pin, in the floorplan
     - not reached
     - placement moved, and the run stopped at global route (-70 ps)
   * - The same windows, opened just before routing
     - 0 markers
     - fail, 3 faults on M5, pin wires ending 0.06 um from the edge
   * - Flush obstruction kept (the flow)
     - 772 markers
     - pass

Sign-off exempts pins on the boundary but holds wires 0.072 um from it, and
only the flush obstruction holds the router to that. The flow keeps it, and
the markers stay listed as a limit of the router on a non-rectangular die.

Unchecked
---------

- The DRC deck, LVS and the whole sign-off were not run on R7's layouts.
- ``make notch-pins`` records the router's behaviour and fails if the
  markers change. It is not a check of the design and has no bad input.
- 915 links still join two leaves and take 794 hold buffers. Ordering the
  leaf groups by clock arrival could remove more, at some wire length, and
  was not tried.
