Run R20: the cause of release 3.0's spread placement, and its fixes
===================================================================

Release 3.0's layout was larger than release 2.2's in every figure that the
clock gates should not have moved: 9,144.4 against 8,858.2 um2 of cells,
744,096 against 680,190 um of wire, and 2,432 against 1,455 hold cells. R20
split the netlist from the flow at placement, found the cause there, and
then built the whole layout eight times on eight threads while the fixes
went in, one or two at a time. Each build was judged on its final layout
with ``tests/layout_spread.py`` and the flow's own timing. Build F1 also
ran sign-off's ``placement``, ``electrical``, ``slack`` and ``routing``
checks at 1.000 ns, build B its ``electrical`` check, and build F3 a whole
sign-off of ``signoff/lsu.toml``, which failed only the rebuilt check (the
timing models, committed next) and the record check (3.0's figures).
Release 2.1's layout (run R14) is release 2.2's, since 2.2 changed metal
only.

The cause
---------

Each placement below starts from the same floorplan and takes four threads
and about two minutes. The boxes are the medians over the 32 load-buffer
slots (48 registers each) and the 8 store-buffer entries (112 each) on the
placed design. Release 2.1's scripts are those of commit 1980d1e.

.. list-table:: Placement only, each netlist's own floorplan (release 3.0's is run R19's)
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - Netlist and scripts
     - First placement iterations
     - HPWL after first and second placement (um)
     - Load buffer and line state centres (um)
     - Slot box (um)
     - Entry box (um)
   * - 2.1's netlist, 2.1's scripts (R14)
     - 139
     - 454,387 and 569,960
     - (222, 55), (124, 158)
     - 38.6 x 42.3
     - 120.6 x 78.0
   * - 2.1's netlist, 3.0's scripts
     - 139
     - 454,387 and 571,007
     - (222, 55), (124, 158)
     - 38.6 x 43.3
     - 117.8 x 77.4
   * - 3.0's netlist, 3.0's scripts (R19)
     - 739
     - 491,886 and 614,115
     - (178, 95), (243, 37)
     - 97.7 x 83.2
     - 160.5 x 81.0
   * - 3.0's netlist, 2.1's scripts
     - 138
     - 498,389 and 615,862
     - (140, 83), (237, 73)
     - 25.9 x 126.1
     - 180.8 x 61.2
   * - 3.0's, without the macro gates' regions
     - 138
     - 498,389 and 616,378
     - (140, 83), (237, 73)
     - 25.8 x 128.5
     - 177.3 x 62.0
   * - 3.0's with the 16 macro gates taken out
     - 145
     - 484,990 and 603,996
     - (180, 100), (240, 34)
     - 107.8 x 56.3
     - 155.8 x 64.0
   * - 3.0's with all 26 new gates taken out
     - 202
     - 486,423 and 603,124
     - (173, 103), (241, 37)
     - 109.5 x 63.2
     - 167.8 x 79.1
   * - 3.0's, line-state region, gates in regions
     - 637
     - 464,464 and 585,628
     - (223, 58), (125, 144)
     - 39.1 x 64.7
     - 145.9 x 91.4
   * - 3.0's, line-state region, gates seated after placement
     - 147
     - 464,438 and 583,329
     - (222, 53), (125, 142)
     - 43.0 x 67.1
     - 158.0 x 70.7

There are two causes. First, release 3.0's netlist tips the placer into
another arrangement of the two largest arrays. Release 2.1's placement put
the line-state array (6,374 cells) in the channel east of banks 0 to 3 and
the load buffer (14,398 cells) whole in the lower band's east end. On every
3.0 netlist the line state goes to the lower band's east end instead, and
4,662 load-buffer cells fill the channel, so that each slot's registers
straddle the two halves. The 26 new clock gates are not what tips it:
with all of them taken out of the netlist by a script before placement, the
swap stays. Release 2.1's netlist with 3.0's scripts places as release 2.1
did. The two arrangements are near-equal to the placer, and the
synthesized logic of the unchanged units differs from release 2.1's in its
structure (the same load-buffer register feeds an ``OA222`` in one and an
``OA332`` in the other), which is enough to choose between them.

Second, the 16 one-gate regions that held the data macros' clock gates
made the first placement run 739 iterations instead of 139. The extra
iterations spread every cell further, and a slot's box grew from
25.8 x 128.5 to 97.7 x 83.2 um.

The fixes
---------

* ``flow/unit_regions.tcl`` holds the line-state array in a region beside
  banks 0 to 3, from their lower edge to the core's top and from their halo
  to 6 um short of the notch edge. The placer keeps every other cell out of
  a region, so a first region over the whole channel (build F1) also kept
  out the 524 pipe cells and 673 store-buffer cells that release 2.1 had
  put there, and the placer's routing estimate read 2.77 times its target
  in the top 1% of the die. With the narrower region it reads 2.11, and the
  second placement ends at 568,352 um of HPWL, against release 2.1's
  569,960.
* ``flow/macro_gates.tcl`` moves each data macro's gate to its clock pin
  after the timing-driven placement, where legalization seats it, instead
  of holding it in a region.

Build by build
--------------

.. list-table:: Final layouts at 1.000 ns, SS (flow timing, ps)
   :header-rows: 1
   :widths: 26 10 10 18 9 9 9

   * - Build
     - Cell area (um2)
     - Wire (um)
     - Hold cells: shift, into macros, other
     - Global routes
     - Extracted
     - Final setup
   * - release 3.0 (R19)
     - 9,144.4
     - 744,096
     - 1,051, 251, 1,130
     - -19.7
     - +62.0
     - +62.0
   * - F1: line-state region, gates seated, macro gates one level up
     - 8,952.5
     - 701,440
     - 832, 55, 961
     - +29.7
     - +59.4
     - +60.1
   * - A: F1, scan-enable tree's first level ``BUFx4``
     - 8,927.3
     - 699,209
     - 874, 53, 1,110
     - +13.1
     - +66.1
     - +66.1
   * - B: A, no hold repair on global routes
     - 8,897.0
     - 698,394
     - 854, 43, 876
     - +13.1
     - +67.2
     - +64.7
   * - C: B, macro gates raised by their arrival
     - 8,955.8
     - 701,760
     - 900, 88, 965
     - +33.0
     - +66.1
     - +58.7
   * - D: B, macro gates left on the tree
     - 8,934.9
     - 699,819
     - 872, 29, 759
     - +33.0
     - +56.4
     - +56.4
   * - E: B, fitted layer RC
     - 8,875.1
     - 700,304
     - 904, 71, 764
     - +29.4
     - +56.6
     - +56.6
   * - F2: D and E, narrower line-state region
     - 8,849.6
     - 679,733
     - 763, 26, 957
     - +35.7
     - +48.7
     - +48.6
   * - F3: F2, setup repaired a few cells at a time on global routes
     - 8,793.8
     - 680,927
     - 773, 25, 916
     - +27.0
     - +46.5
     - +39.6

"Global routes" is the route stage's slack after its repair, and
"Extracted" the ECO stage's first reading of the same layout after
detailed routing. The median slot box is 40.7 x 66.2 um from F1 on and
44.3 x 67.9 um on F2, and the median entry box 125.4 x 59.9 um on F2, where
release 2.1 had 38.6 x 42.3 and 120.6 x 78.0 um.

.. list-table:: Load-buffer slot 5 (red) and store-buffer entry 3 (green), release 3.0 and build F3
   :widths: 50 50

   * - .. image:: r20-groups-3.0.png
          :width: 380
     - .. image:: r20-groups-3.1.png
          :width: 380

The pictures come from ``flow/group_image.tcl`` (``make layout-reports``)
on release 3.0's final DEF (run R19) and on build F3's, with the standard
cells hidden.

Hold cells
~~~~~~~~~~

The route stage repaired hold on global routes and the ECO stage again on
extracted wires: 894 buffers and then 316 more on build A. Hold repair now
runs once, in the ECO stage after the last setup repair, and took 947
buffers on build B. On build F2 the route stage's setup repair sized
14,773 cells (3,107 up and 10,373 to another threshold flavour) and added
564 buffers for nine ends that missed on global routes, which made paths
that met faster too. Build F3 repairs there a few cells at a time (a router
hook, ``pnr_route_repair_options``), and changed 143 cells.

The ends that took hold chains on build F1 were shift links inside the
load buffer (361 chains, 278 on release 2.1), the miss table's functional
paths (121 against 43, many between the two fill beat registers, which
3.0 gates on separate clocks) and the store buffer's (86 against 39). The
links between gated and free registers remain, since the RTL is
unchanged.

Scan enable
~~~~~~~~~~~

Release 3.0 gave the scan-enable tree's first level ``BUFx6f`` for 338 ps
of slew at clock gates among spread registers. With the registers together
again, build B had a worst slew of 213 ps against 320 with ``BUFx4``, in
sign-off's electrical check, which passed.

Macro clocks
~~~~~~~~~~~~

Hung beside a leaf buffer, as in release 3.0, a data macro's gate clocked
the macro 48 to 74 ps after the registers' mean. One level up (F1, B),
the macros came 10 to 45 ps after it. Raising each gate one buffer at a time
while that brought its macro nearer the mean (C) reached -5 to +25 ps, but
the gates' long wires to upper nets slowed the tree, and the tag macros
came 54 ps late. Left on the tree as a sink (D), the gate is counted as the
registers' gates are, and the data macros are clocked 3.6 to 21.3 ps after
the mean, with 29 hold cells into the macros.

Global routes against extraction
--------------------------------

On release 3.0's layout the route stage read -19.7 ps where the extraction
of the same layout read +61.7 ps. Over the 200 worst ends the difference
was 31.9 ps of launch clock, -26.2 of capture clock, 33.0 of cell delay and
39.8 of wire delay (release 2.1: 14.0, -13.6, 38.6 and 7.2). The wire part
came from 75 nets over 80 um on the worst paths, which the spread placement
had put there: the global router laid 38% of their length on M2 to M4,
where the detailed router laid 18%, and one 193 um net read 80.0 ps of wire
delay against 39.4 extracted. The kit's per-layer RC is an average of other
designs: this block's extraction fits M2 at 0.030 kohm/um against 0.046,
and M3 at 0.133 fF/um against 0.154. ``flow/fit_layer_rc.py`` fits every
layer to a routed build's extraction by least squares over all nets (rms
0.7 fF and 0.6 ohm), and every stage now estimates wires with its output,
``flow/layer_rc.tcl``, fitted to build E. On the same 3.0 layout the fit
alone closed 10 ps. With the placement fixed it reads 13 ps (F2) and
19.5 ps (F3) below the extraction, so the route stage's guard is 5% of the
period again.

Not done
--------

The load-buffer slots stay taller than release 2.1's (66 to 68 um against
42 um), and the hold chains between gated and free registers stay. The
trials of the first region, of the 2.1 scripts and of the netlists with
gates taken out are placements only.
