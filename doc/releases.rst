Argentino-LSU release notes
===========================

Every release of the load-store unit is one commit. A clean checkout of it
rebuilds the block to GDS with ``make signoff``, and one such run of the
sign-off command passed in full. Releases 1.0 and 1.1 are built for the
specification's 1.111 ns (900 MHz). From release 2.0 on, each release is
laid out against the 1 GHz grade's 1.000 ns and signed off at both periods,
in the same outline and pins, so the abstract has not changed since
release 1.0.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 72

   * - Release
     - Commit
     - Run
     - Contents
   * - 1.0
     - c73cbf9
     - R8
     - The block as first signed off.
   * - 1.1
     - b69c2ae
     - R10
     - Release 1.0 with one functional ECO. The miss table drops an R beat
       whose ID names no entry that awaits it (see the interface
       specification, Stray read beats), where release 1.0 wrote it into
       the cache. The change was made on the routed release 1.0 layout.
       28 cells were added and nothing moved, with ports, pins, outline and
       clock tree frozen.
   * - 2.0
     - 4cef891
     - R13
     - The block for the 1 GHz grade, signed off at 1.000 ns
       (``signoff/lsu_1ghz.toml``) and at the specification's 1.111 ns
       (``signoff/lsu.toml``). The RTL carries release 1.1's fix, and the
       store buffer picks its drain and forward terms one-hot (runs R11 and
       R12). It was synthesized, laid out and signed off anew, in the same
       outline with the same pins, so the abstract is unchanged.
   * - 2.1
     - 1980d1e
     - R14
     - Release 2.0 with 91 clusters of tied spare gates in its base layers
       (the design specification, Spare cells), signed off at both grades.
       The RTL function, outline, pins and abstract are the same, and the
       timing models are new. The bench checks which access takes a freed
       miss entry (mutant 102).
   * - 2.2
     - cd10500
     - R16
     - Release 2.1 with one fix made in metal only, signed off at both
       grades. A load after a failed fill takes its own thread's buffered
       stores and zero elsewhere, where releases up to 2.1 returned way 0
       of its set, which could be another thread's line (the interface
       specification, AXI error responses). 38 spare cells are rewired on
       M1 to M4, and every base-layer cell and the masks V4 to M7 are
       release 2.1's. Outline, pins and abstract are the same, and the
       timing models are new.
   * - 3.0
     - ad97078
     - R19
     - Release 2.2's function with its power at TT on the sustained
       workload cut by over 20% at both grades. Each data macro's clock is
       gated on its chip enable, and the bank read and fill beat registers
       on their loads, with 26 new clock gates (the design specification,
       Power). It was synthesized, laid out and signed off anew in the same
       outline with the same pins, macros and spare plan, so the abstract
       is unchanged. The timing models are new.
   * - 3.1
     - 9e5a3d7
     - R21
     - Release 3.0's RTL and function, laid out anew with the cell area and
       wire that release 3.0's placement added recovered at their causes
       (run R20): 8,793.8 um2 and 680,927 um, against the locked 8,850 and
       692,000. Outline, pins, macros, clock gates, spare plan and abstract
       are release 3.0's, and the timing models are new.
   * - 3.2
     - f71673b
     - R24
     - Release 3.1's RTL and function with a new spare plan in its base
       layers (the design specification, Spare cells): 35 spare register
       groups, each a scan flip-flop on the ``clk`` tree with a load-enable
       multiplexer and two inverters, so that a fix that adds a register
       can be made in metal, and a gate mix drawn from the two fixes so
       far. The bench checks every gated clock against its enable and has
       cases for findings H1 and mutant 102. Outline, pins, macros, clock
       gates and abstract are release 3.1's, and the timing models are new.
   * - 3.3
     - ae03b69
     - R27
     - Release 3.2 with three functional faults and one constraint fault
       mended (the review table, L1 to L4): a thread's load-buffer entries
       replay round-robin, so a woken load is never passed for ever; a
       fill's wake and error reach only an entry that waits for it; a
       replay after a failed fill reads no bank; and the macros' setup and
       hold checks are derated by 10%. Laid out and signed off anew at both
       grades in the same outline, pins, macros and spare plan. The
       abstract is unchanged and the timing models are new.

Rebuilding a release
--------------------

Since release 1.1 the RTL in ``rtl/`` carries its fix, so the current
sources no longer build the layouts of releases 1.0 and 1.1. You rebuild
each release from its own commit, in a clean checkout with an empty
``build/``::

    git checkout c73cbf9 && make signoff THREADS=8          # release 1.0
    git checkout b69c2ae && make signoff THREADS=8          # releases 1.0 and 1.1
    signoff run signoff/lsu_eco1.toml --release             # after the line above
    git checkout 4cef891 && make signoff THREADS=8          # release 2.0, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout 1980d1e && make signoff THREADS=8          # release 2.1, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout cd10500 && make signoff THREADS=8          # release 2.2, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout ad97078 && make signoff THREADS=8          # release 3.0, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout 9e5a3d7 && make signoff THREADS=8          # release 3.1, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout f71673b && make signoff THREADS=8          # release 3.2, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above
    git checkout ae03b69 && make signoff THREADS=8          # release 3.3, both grades
    signoff run signoff/lsu_1ghz.toml --release             # after the line above

Release 1.1's commit builds release 1.0 first, since its ECO starts from
the routed release 1.0 database. The timing models of release 1.1 are
``views/1.1/`` at its commit. Release 2.2's ``make signoff`` first rebuilds
release 2.1 from commit 1980d1e with ``make base``, which needs the
checkout's history, and holds its final DEF to run R14's checksum. It then
applies the change (``eco/README.rst``).

The lock
~~~~~~~~

The sign-off's lock check compares a checkout with the locked files. From
release 3.2 on these are the two limits files alone,
``signoff/lsu.limits.toml`` and ``signoff/lsu_1ghz.limits.toml``, which
carry the power goals from release 3.0 on and the cell area and wire goals
from release 3.1 on. Up to release 3.1 the lock also held the testbench of
commit 839036f in ``tb/`` with its pending list ``tb/pending``. Release 3.2's
testbench has new cases and an empty ``tb/pending``. Of the release commits,
those of releases 3.1 (9e5a3d7) and 3.2 (f71673b) pass the lock now.

Release 3.0's commit ad97078 no longer passes it, because both limits files
have since gained two goals (``cell_area_um2`` at most 8,850 um2 and
``wire_length_um`` at most 692,000 um), and ``signoff lock`` reports both
as changed there. The limits files of the older release commits lack the
same goals, so their lock checks fail in the same way (not run again for
release 3.2). A rebuild there ends in SIGNOFF FAIL on the lock check, and
the other checks stand as recorded in runs R8, R10, R13, R14, R16 and R19.

Results by release
------------------

Release 2.1's figures come from run R14 (commit 1980d1e), release 2.2's
from run R16 (commit cd10500), release 3.0's from run R19 (commit
ad97078), release 3.1's from run R21 (commit 9e5a3d7), release 3.2's
from run R24 (commit f71673b) and release 3.3's from run R27 (commit
ae03b69). These are the clean-checkout runs of
``make signoff`` that the sign-off command passed in full. ``runs/`` holds
their records, and those of releases 1.0, 1.1 and 2.0 (runs R8, R10 and
R13). The columns give each release's figures at the 1 GHz
grade's 1.000 ns, with those at the specification's 1.111 ns where they
differ. Figures that rest on the SRAMs' typical-only views are estimates.
Release 3.0's power saving is what those views charge on a macro's clock
edge, and a real SRAM's power on a clock edge while it is deselected
differs.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 14 14

   * - Target
     - Specification
     - Release 2.1 (R14)
     - Release 2.2 (R16)
     - Release 3.0 (R19)
     - Release 3.1 (R21)
     - Release 3.2 (R24)
     - Release 3.3 (R27)
   * - Core clock at SS, 0.63 V, 100 C
     - 1.111 ns (900 MHz), and 1.000 ns for the 1 GHz grade
     - met at 1.000 ns, setup +52.6 ps in func and +308.9 ps in shift; at
       1.111 ns +163.6 ps in func and +419.9 ps in shift
     - met at 1.000 ns, setup +32.9 ps in func and +308.9 ps in shift; at
       1.111 ns +143.9 ps in func and +419.9 ps in shift
     - met at 1.000 ns, setup +62.1 ps in func and +268.5 ps in shift; at
       1.111 ns +173.1 ps in func and +379.5 ps in shift
     - met at 1.000 ns, setup +40.1 ps in func and +235.1 ps in shift; at
       1.111 ns +151.1 ps in func and +346.1 ps in shift
     - met at 1.000 ns, setup +60.8 ps in func and +198.6 ps in shift; at
       1.111 ns +171.8 ps in func and +309.6 ps in shift
     - met at 1.000 ns, setup +42.1 ps in func and +207.7 ps in shift; at
       1.111 ns +153.1 ps in func and +318.7 ps in shift
   * - Hold, every corner and mode
     - no violation
     - worst +11.0 ps (FF), the flow's margin 10 ps
     - worst +10.6 ps (FF), the flow's margin 10 ps
     - worst +13.4 ps (FF), the flow's margin 10 ps
     - worst +11.3 ps (FF), the flow's margin 10 ps
     - worst +11.3 ps (FF), the flow's margin 10 ps
     - worst +11.3 ps (FF), the flow's margin 10 ps, with the macros'
       checks derated by 10%
   * - Sustained accesses, cache-resident random addresses
     - at least 1,700 per 1,000 cycles
     - 1,806
     - 1,806
     - 1,806
     - 1,806
     - 1,806
     - 1,806 (1,809 at 900 MHz)
   * - Power at TT, sustained workload
     - from release 3.0, at most 114.9 mW at 1 GHz and 103.5 mW at
       900 MHz, 20% below release 2.2; reported before
     - 143.6 mW at 1 GHz, of which leakage 2.65 mW (129.4 mW at 900 MHz),
       estimate
     - 143.6 mW at 1 GHz, of which leakage 2.65 mW (129.4 mW at 900 MHz),
       estimate
     - 104.5 mW at 1 GHz, of which leakage 2.73 mW (94.2 mW at 900 MHz),
       27.3% and 27.2% below release 2.2, estimate
     - 103.5 mW at 1 GHz, of which leakage 2.67 mW (93.3 mW at 900
       MHz), estimate
     - 103.5 mW at 1 GHz, of which leakage 2.66 mW (93.3 mW at 900 MHz),
       estimate; the spares take about 0.14 mW
     - 103.5 mW at 1 GHz, of which leakage 2.67 mW (93.3 mW at 900 MHz),
       estimate
   * - Hit latency without contention
     - at most 6 cycles
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - Size
     - 20 SRAM macros, and about 59,000 placed cells planned in the
       specification
     - 49,679 synthesized, 58,249 placed besides the taps and the 1,456
       spare cells, 20 macros
     - as release 2.1, with 38 of the spare cells serving the fix
     - 49,911 synthesized, 62,006 placed besides the taps and the 1,456
       spare cells, 20 macros
     - 49,911 synthesized, 57,923 placed besides the taps and the 1,456
       spare cells; 20 macros
     - 49,911 synthesized, 57,820 placed besides the taps and the 1,596
       spare cells; 20 macros
     - 50,003 synthesized, 57,649 placed besides the taps and the 1,596
       spare cells; 20 macros
   * - Standard-cell area, spares included
     - at most 8,850 um2 from release 3.1
     - 8,858.2 um2
     - 8,858.2 um2
     - 9,144.4 um2
     - 8,793.8 um2
     - 8,807.3 um2
     - 8,782.3 um2
   * - Routed wire
     - at most 692,000 um from release 3.1
     - 679,095 um
     - 680,190 um
     - 744,096 um
     - 680,927 um
     - 690,803 um
     - 671,140 um
   * - Miss-table entries
     - 12 to 24
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - Outline, frozen at RTL freeze
     - L, 1.4:1, upper-right quarter notched, die area 54,080 to 54,100
       um2
     - unchanged, and the abstract equals release 1.0's
     - unchanged (frozen), and the abstract equals release 1.0's
     - unchanged, and the abstract equals release 1.0's
     - unchanged; the abstract equals release 1.0's
     - unchanged; the abstract equals release 1.0's
     - unchanged; the abstract equals release 1.0's
   * - Metal stack
     - M1 to M7, no shape above M7
     - as release 1.0
     - as release 1.0, except that the fix rewires M1 to M4 and V1 to V3
       (V4 to M7 are release 2.1's)
     - as release 1.0
     - as release 1.0
     - as release 1.0
     - as release 1.0
   * - Static IR drop per rail
     - at most 3% (21 mV)
     - 1.97% (13.8 mV) at 1 GHz, 1.78% (12.5 mV) at 900 MHz, estimate
     - 1.97% (13.8 mV) at 1 GHz, 1.78% (12.5 mV) at 900 MHz, estimate
     - 1.89% (13.2 mV) at 1 GHz, 1.70% (11.9 mV) at 900 MHz, estimate
     - 1.89% at 1 GHz, 1.70% (11.9 mV) at 900 MHz, estimate
     - 1.89% at 1 GHz, 1.70% (11.9 mV) at 900 MHz, estimate
     - 1.89% (13.2 mV) at 1 GHz, 1.70% (11.9 mV) at 900 MHz, estimate
   * - Strap share of tracks
     - M6 at most 20%, M7 at most 30%
     - M6 16.2%, M7 7.2%
     - M6 16.2%, M7 7.2%
     - M6 16.2%, M7 7.2%
     - M6 16.2%, M7 7.2%
     - M6 16.2%, M7 7.2%
     - M6 16.2%, M7 7.2%
   * - SLVT share of cells
     - at most 32%
     - 3.4%, which leaks 0.025 mW more at TT than LVT would
     - 3.4%, as release 2.1
     - 14.3%, which leaks 0.121 mW more at TT than LVT would
     - 7.6%, which leaks 0.054 mW more at TT than LVT would
     - 5.4%, which leaks 0.039 mW more at TT than LVT would
     - 7.4%, which leaks 0.053 mW more at TT than LVT would (read in
       run R28)
   * - Port registers' clock offset from the mean arrival
     - 5% of the period (50 ps at 1 GHz and 55.6 ps at 900 MHz in func,
       500 ps in shift)
     - 11.0 ps in func at both clocks, 11.0 ps in shift
     - 11.1 ps in func at both clocks, 11.1 ps in shift
     - 20.8 ps in func at both clocks, 20.8 ps in shift
     - 21.0 ps in func at both clocks
     - 18.4 ps in func at both clocks
     - 18.9 ps in func at both clocks
   * - Router violations, DRC and LVS
     - none beyond a stock block's
     - as release 1.0, and DRC also clean on four more window draws
       (run R14)
     - as release 1.0, and DRC also clean on two more window draws
       (run R16)
     - as release 1.0, with no extra DRC window draws
     - as release 1.0
     - as release 1.0, and DRC on four more window draws (run R24)
     - as release 1.0, with no extra DRC window draws
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 30 of 30, and 19 of 20 (102 now caught)
     - 30 of 30, and 19 of 20 (mutant 25 of this draw is caught by
       ``+test=forward``)
     - 30 of 30, and 18 of 20 (survivor 102 of this draw is new, see the
       open items of release 3.0)
     - 30 of 30, and 18 of 20 (survivors 102 and 103, as release 3.0)
     - 30 of 30, and 19 of 20 (102 caught again, 103 survives)
     - 30 of 30 (28 of 30 in the 1 GHz run), and 19 of 20 (102, bank
       1's half select, survives)
   * - RTL line and branch coverage
     - 90%
     - 100% and 98.4%
     - 100% and 98.4%
     - 100% and 98.4%
     - 100% and 98.4%
     - 100% and 98.4%
     - 100% and 98.4%
   * - Stray R beats dropped (release 1.1)
     - each kind dropped, nothing changed
     - 882, as release 1.1 (939 in the 1 GHz bench)
     - 828, as release 1.1 (882 in the 1 GHz bench, and the ``axi_error``
       run now opens with its new phase)
     - 828, as release 2.2 (882 in the 1 GHz bench)
     - 828, as release 3.0 (882 in the 1 GHz bench)
     - 828, as release 3.1 (882 in the 1 GHz bench)
     - 908 (849 in the 1 GHz bench)
   * - ECO cost (releases 1.1 and 2.2)
     - own goals, at most 28 cells added and 80 nets rerouted with no
       release cell moved (1.1), and no cell added or moved with at most
       70 nets rerouted (2.2)
     - none, a new layout
     - metal only, with no cell added, removed, resized or moved and 66
       nets rerouted
     - none, a new layout
     - none, a new layout
     - none, a new layout; a trial change on a spare register (run R23)
       was not released
     - none, a new layout
   * - Spare cells (release 2.1)
     - at most 2% of the logic cells' area, and every logic cell within
       21 um of a spare of each kind
     - 91 clusters, 1,456 cells, 148.6 um2 (1.71%), with the farthest
       logic cell 20.8 um from a gate kind and 21.0 um from a tie cell
     - as release 2.1, and the fix takes 38 spares of six clusters, so
       1,418 stay tied
     - 91 clusters, 1,456 cells, 148.6 um2 (1.65%), all tied, with the
       farthest logic cell 20.4 um from a gate kind and 19.5 um from a tie
       cell
     - 91 clusters, 1,456 cells, 148.6 um2 (1.72%), all tied; farthest
       logic cell 20.3 um from a gate kind and 19.4 um from a tie cell
     - 91 clusters of a new mix and 35 register groups, 1,596 cells,
       153.1 um2 (1.77%); farthest logic cell 19.7 um from a gate kind
       and 31.0 um from a register kind
     - as release 3.2: 1,596 cells, 153.1 um2 (1.77%); farthest logic
       cell 19.8 um from a gate kind and 30.8 um from a register kind

Hand-off
--------

The block is handed to chip integration as these files, which the make
targets beside them build. The `integration notes <integration.rst>`_ are
written for the integrator and give the outline, pins, clocks, resets, scan,
power and the views with their figures.

.. list-table::
   :header-rows: 1

   * - Item
     - File
     - Built by
   * - Seven-layer stack
     - ``flow/stack.tcl``, which removes M8, M9 and their vias from the
       kit's technology and routing set-up into ``build/kit``
     - ``make kit``
   * - Setup
     - ``flow/setup.tcl``, ``flow/corners.tcl``, ``flow/flow.mk``,
       ``flow/backend.mk``
     -
   * - Floorplan
     - ``flow/floorplan.tcl`` (the frozen L, macros, notch keep-out),
       ``flow/pins.tcl`` with ``flow/pin_order.csv``, ``flow/pdn.tcl``,
       ``flow/scan_swap.tcl``
     - ``make floorplan``
   * - Placement
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``,
       ``flow/scan_enable.tcl``, ``flow/port_registers.tcl``,
       ``flow/macro_gates.tcl``, ``flow/spares.tcl`` with
       ``flow/spare_cluster.csv``
     - ``make place``
   * - Clock tree
     - ``flow/cts.tcl``, ``flow/scan_reorder.tcl``
     - ``make cts``
   * - Routing
     - ``flow/route.tcl``
     - ``make route``
   * - ECO
     - ``flow/eco.tcl`` with the change list ``flow/eco_changes.txt`` and
       ``flow/extract.tcl``. A metal-only release such as 2.2 has a change
       list on its base release's layout, routed by ``eco/hold_route.py``
       (``eco/README.rst``).
     - ``make eco``, and ``make base`` and ``make eco-changes`` with
       ``ECO_METAL_ONLY=1``
   * - Finishing
     - ``flow/finish.tcl``, ``flow/gds.py``
     - ``make finish``, ``make gds``
   * - Abstract
     - ``views/lsu.lef``, with the L as an OVERLAP obstruction, ``SIZE``
       the bounding box, pins in the order of ``flow/pin_order.csv`` and
       supply pins on the M7 straps (generated by ``flow/abstract.tcl``)
     - ``make views``
   * - Timing models
     - ``views/lsu_slow.lib``, ``views/lsu_fast.lib`` of release 3.2, from
       the 1 GHz grade's functional constraints (generated by
       ``flow/timing_model.tcl``, one session a corner)
     - ``make views``
   * - GDS, netlist, SPEF, SDC
     - ``build/views/lsu.gds``, ``lsu.v``, ``lsu_slow.spef``,
       ``lsu_fast.spef``, ``lsu_func.sdc``, ``lsu_shift.sdc`` (build
       products, never committed)
     - ``make views``
   * - View read-back
     - ``tests/read_abstract.tcl``, ``tests/read_liberty.tcl``,
       ``tests/compare_model.tcl``
     - ``make views-check``
   * - Constraints
     - ``constraints/lsu_func.sdc``, ``constraints/lsu_shift.sdc`` at the
       specification's 1.111 ns, and ``constraints/lsu_func_1ghz.sdc``,
       ``constraints/lsu_shift_1ghz.sdc`` at the 1 GHz grade's 1.000 ns,
       which the layout is built against
     -
   * - Power breakdown
     - ``flow/power_breakdown.py``, which gives power by line, macro duty,
       clock gates and ungated registers from sign-off's output
     - ``make power-breakdown`` after ``make signoff``
   * - Run records
     - ``runs/README.rst`` (the table) and one record a run
     -

The sign-off proves the committed abstract and timing models equal to a
fresh build (its ``rebuilt`` check). The flow's stages, timing views and
ECO runs are described in ``flow/README.rst``, and the metal-only scripts
of release 2.2 and the functional ECO scripts kept from release 1.1 in
``eco/README.rst``.

RTL freeze
----------

The RTL was frozen at commit b537671. At freeze the synthesized cell area
was 7,056 um2 (48,611 cells, 10,306 flip-flops) and the macro area
12,680 um2. A starting utilization of 53% gave an L of 275.184 x 196.560 um
with a 137.592 x 98.280 um notch, which the floorplan holds and the locked
limits bound as the die area. Each later RTL change names the report,
review finding or failing test that called for it:

- commit 2a5813d (findings S8 and S11)
- commit 5268999 (S11, the flag sampled in one flip-flop)
- commit 8fbe47f (the bench case ``no_entry_order``)
- commit 07e1293 (the synthesis warning on out-of-range miss-table index
  reads, now guarded)
- commit fbe8b2e (finding E1, release 1.1's fix folded into the RTL)
- commit c8e7342 (the store buffer's drain start and forward paths at
  1 GHz, runs R11 and R12)
- commit ab9c77a (finding G3, the bench phase
  ``error_beside_other_thread``)
- commit 363994e (release 3.0's power target, the breakdown of run R17)
- commit 7efa7f9 (faults L1 to L3, the bench cases ``woken_load_starved``,
  ``error_stale_fill`` and ``error_shared_read``)

Release 2.1 changes no RTL.

Release 1.0
-----------

Run R8 rebuilt everything from a clean checkout of commit c73cbf9 with an
empty ``build/``. ``make signoff`` with ``--record`` ended in SIGNOFF PASS,
29 checks in both modes and at every corner, with every own check passing.
The release run (``--release``) on the same checkout then planted the own
checks' bad inputs as faults and passed all 31 checks with nothing open
(``runs/r8-signoff.txt``). Release 1.0 is commit c73cbf9, and its run
records and these figures were committed after it.

Since run R5 the flow has an ECO stage between routing and finishing. It
repairs on parasitics extracted as sign-off extracts them, so the hold
margin that the flow states is the one that sign-off reads (run R6). The
scan chains are stitched again by clock leaf once the tree is built, which
removed most hold buffers on shift paths (run R7), and the tree bounds the
slew at register clock pins (run R8).

Release 1.1
-----------

Release 1.1 fixes finding E1 of the review, found by reasoning over the
miss table after release 1.0. A stray R beat was written into the cache,
and a fifth beat could hang an entry. The fix was made as a functional ECO
on the routed release 1.0 layout (run R9). Run R10 rebuilt both releases
from a clean checkout of commit b69c2ae. ``make signoff`` with ``--record``
ended in SIGNOFF PASS for ``signoff/lsu.toml`` and for
``signoff/lsu_eco1.toml``, with every own check passing on both layouts,
and the release run of ``signoff/lsu_eco1.toml`` passed with nothing open
(``runs/r10-release-1.1.rst``). ``runs/signoff.csv`` holds both releases'
figures for the record check of later runs.

Release 2.0
-----------

Release 2.0 builds the block for a 1 GHz grade in the same outline and
pins (see the design specification, 1 GHz grade). Run R11 measured the
deficit with release 1.1's RTL and flow at 1.000 ns. It found -90.4 ps and
a TNS of -8.4 ns after placement, nearly all from the store buffer's drain
pointer. Run R12 picked the store buffer's drain and forward terms one-hot,
proven equal to the old RTL by the equivalence check, and the ECO stage
now takes back hold buffers that setup paths can't afford. Run R13 rebuilt
release 2.0 from a clean checkout of commit 4cef891. ``make signoff`` with
``--record`` ended in SIGNOFF PASS for ``signoff/lsu.toml`` at 1.111 ns and
for ``signoff/lsu_1ghz.toml`` at 1.000 ns, 29 checks each, with every own
check passing. The release run of ``signoff/lsu_1ghz.toml`` passed all 31
checks with nothing open (``runs/r13-release-2.0.rst``). Release 2.0 is
commit 4cef891, and its run records and these figures were committed after
it.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells for fixes in metal only (the
design specification, Spare cells). The placement stage covers the rows
with 91 clusters of 16 tied LVT cells, so that every logic cell lies within
21 um of a spare of each kind, and fixes them before the timing-driven
placement. No spare flip-flop is provided, since sign-off fails a register
that no clock reaches and the plan keeps spares off the clock nets. A fix
that adds a register still needs the base layers. The bench gained the
case that catches mutant 102. Run R14 rebuilt release 2.1 from a clean
checkout of commit 1980d1e. ``make signoff`` with ``--record`` ended in
SIGNOFF PASS for both configurations, 29 checks each, with every own check
passing, and the release run of ``signoff/lsu_1ghz.toml`` passed all 31
checks with nothing open (``runs/r14-release-2.1.rst``). Release 2.1 is
commit 1980d1e, and its run records and these figures were committed after
it.

Release 2.2
-----------

Release 2.2 fixes finding G3, found after release 2.1's base layers were
made. A load whose line's fill failed replayed as a hit on way 0 of its set
and returned that line, which could be another thread's. The store buffer
now gives such a load its own thread's buffered stores and zero elsewhere
(the interface specification, AXI error responses). The fix is made in
metal only on release 2.1's own layout, which ``make base`` rebuilds from
commit 1980d1e and holds to run R14's checksum. 38 spare cells are rewired
on M1 to M4 with every other wire held, so no base-layer cell moves and the
masks V4 to M7 stay release 2.1's (the design specification, Metal-only
fixes). Run R16 rebuilt release 2.2 from a clean checkout of commit
cd10500. ``make signoff`` with ``--record`` ended in SIGNOFF PASS for both
configurations, 30 checks each with the ``[frozen]`` table, and every own
check passed. The release run of ``signoff/lsu_1ghz.toml`` on the same
checkout passed all 32 checks with nothing open, with the own checks' bad
inputs planted as faults (7 of 7 items passed, 55 s)
(``runs/r16-release-2.2.rst``). Release 2.2 is commit cd10500, and its run
records and these figures were committed after it.

Release 3.0
-----------

Release 3.0 cuts the power at TT on the sustained workload, which the
locked limits now bound at 114.9 mW at 1 GHz and 103.5 mW at 900 MHz, 20%
below release 2.2's. Run R17 broke release 2.2's power down
(``make power-breakdown``). The 20 macros took 119.0 of 143.6 mW at 1 GHz,
53.8 mW of it on their clock pins, which the kit's views charge on every
edge, while each data macro's chip enable is high in 13 to 16% of the
cycles. Each data macro's clock is now gated on its chip enable in its
wrapper, and the bank read and fill beat registers on their loads. So 26
clock gates join the 42, and 40.9% of the registers stand behind a gate
(33.5% before). The change was reviewed before its RTL (the review table,
P1 to P5). Run R18 took it through the flow and settled the gates'
placement, the spare reach, two electrical faults and the routing guard.

Run R19 rebuilt release 3.0 from a clean checkout of commit ad97078.
``make signoff`` with ``--record`` ended in SIGNOFF PASS for both
configurations, 29 checks each, with every own check passing. The power
was 104.5 mW at 1 GHz and 94.2 mW at 900 MHz, 27.3% and 27.2% below
release 2.2, with setup +62.1 ps at 1.000 ns and hold +13.4 ps. The release
run of ``signoff/lsu_1ghz.toml`` on the same checkout passed all 31 checks
with nothing open, with the own checks' bad inputs planted as faults (7 of
7 items passed, 34 s) (``runs/r19-release-3.0.rst``). Release 3.0 is
commit ad97078, and its run records and these figures were committed after
it.

Open items at release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

These items stood open when release 3.0 was signed off. The `README
<../README.rst>`_ lists them in short.

- A thread scheduler that lets a thread go beyond four loads outstanding
  can hold both request ports low for an L2 round trip (finding S4,
  medium). With two threads streaming misses and six hitting, the hitting
  threads got 514 accesses per 1,000 cycles without the rule and 1,143 with
  it (``+test=hazard``, case ``miss_mix``). The interface specification
  states the rule, and the RTL is unchanged.
- Two mutants of release 3.0's draw survive (18 of 20 control mutants
  caught, run R19). Survivor 103 inverts bank 1's half select, which swaps
  its two macros for reads and writes alike, and the `design review
  <design_review.rst>`_ argues
  that no port sequence tells it apart, from any start state. Survivor 102
  is new. It holds load-buffer slot 25's ``written`` at 1 as the condition
  of the slot's ``no_entry`` update, so the flag follows the pipe's outcome
  while the slot waits for a miss entry. The case that would catch it is
  ``no_entry_handover`` with the waiting load in slot 25 (thread 6's second
  slot), which the locked testbench does not build, so it stays a listed
  miss. Survivor 102 of release 2.0 was another mutant, which
  ``no_entry_handover`` catches. No mutant of the draw lies in the new
  gating logic in a form that only keeps a clock running (finding P4). The
  draw's one mutant on a new gate (the beat gate's clock stuck at 1) and
  its one in a data macro's new wrapper (a write enable stuck at 0) were
  caught.
- The router's own check marks each of the 386 pins on the notch edges
  (772 markers) as touching the obstruction that covers the notch on a
  polygon die, and ``make notch-pins`` shows the same on a small L.
  Sign-off's routing check and the DRC deck find nothing there. Opening the
  obstruction around the pins cleared the router's check but let pin wires
  end within 0.072 um of the boundary, which sign-off's routing check
  failed (run R7).
- Figures that rest on the SRAMs' typical-only views (their arcs, power and
  the drop) are estimates, and the kit has no layout of the SRAMs, so the
  GDS holds them as black boxes.
- Release 1.0 writes stray R beats into the cache (finding E1). Releases
  1.1 to 2.2 drop them, but a stray beat can still hold back a store-buffer
  drain by one cycle, and one whose ID names an awaited entry is counted as
  real. Nothing reports a dropped beat.
- The bench reaches an idle entry that still has its AR issued only through
  a clk reset under outstanding reads, so only that step of ``+test=stray``
  checks the entry's valid term. A mutant that takes IDs 12 to 15 as known
  equals the design in the two-state simulator, whose indexed reads return
  0 past the 12 entries, so no case can catch it there.
  ``+test=axi_error +stray`` catches it in the four-state simulator. It was not drawn in runs
  R10, R13, R14 and R16.
- The ECO scripts in ``eco/`` derive a change list by random simulation of
  two netlists, and only sign-off's equivalence check proves it. Release
  1.1's first derivation, against the synthesized netlist, failed that
  check (run R9).
- At 1 GHz the AXI ready inputs bound the cycle in releases 2.0 and 2.1,
  first ``m_axi_wready`` into the 128 write-data registers (+34.9 ps, run
  R13) and then ``m_axi_arready`` into the miss table's AR pointer
  (+52.6 ps, run R14). In release 2.2 the store buffer's forwarding path
  through the fix is the worst (+32.9 ps, run R16). In release 3.0 the load
  buffer's ready-to-staged path is the worst (+62.1 ps), with
  ``req1_valid`` into the store buffer's count and ``m_axi_wready`` into
  the write-back close behind (+63.8 and +66.3 ps, run R19). Later clocks
  for the port registers, within their 50 ps, and second ready registers
  were not tried.
- Release 3.0's clock tree is deeper than release 2.1's, with a path depth
  of 6 to 8 against 5 to 6 and the registers clocked about 40 ps later,
  since its placement spreads the gated payload registers of each
  load-buffer slot and store-buffer entry over two to three times the area.
  The tree reaches the store buffer's gates about 140 ps before its last
  register, which the request ports' paths into those gates' enables pay
  for (run R18). The placement's spread was not mended.
- The data macros' gates (``ICGx2``) clock the macros 48 to 74 ps after the
  registers' mean at SS, where release 2.2's buffers kept them level, and
  the flow's hold repair pads the macro inputs with 251 cells against 96
  (finding P2, run R19). A stronger gate needs a simulation model that the
  locked bench list does not carry.
- The global-route slack of release 3.0's layouts read 54 to 121 ps below
  the extracted slack after detailed routing, so the route stage now routes
  down to -15% of the period (run R18).
- The tag macros stay on the free-running clock (read in 98.5% of the
  workload's cycles). The fill beat registers' gates were closed for the
  whole measured window, since the workload hits in the cache, so their
  saving (about 0.3 mW at 1 GHz) is the registers' clock power alone.
- No pass swaps SLVT cells back where slack allows. The SLVT share was
  13.1% in release 2.0, 3.4% in release 2.1 and is 14.3% in release 3.0,
  whose 9,076 SLVT cells leak 0.121 mW more at TT than LVT would (run R19).
  The standard cells' leakage is 0.16 mW of the 104.5 mW, so it was not a
  line worth a change for release 3.0's target.
- Releases 2.1 to 3.0 have no spare flip-flop (finding F4), so a fix that
  adds a register can't be made in metal only (the design specification,
  Spare cells). Release 2.2's fix took 38 spares of six clusters. Its gates
  lie up to 32.1 um from their loads, beyond the 21 um that the plan's
  reach assumes, where the nearest clusters had run out of a kind (finding
  H2, left for the next base release's spare mix), and it cost the worst
  setup path 19.7 ps (run R16). Two of its wires run 116 and 138 um from
  the pipes to the store buffer.
- Release 2.2 redraws seven masks (M1 to M4 and V1 to V3), since a net that
  the fix rewires is routed anew in full. Only V4 to M7 are kept. The
  held-wire route closed at its fourth of six tries (run R16).
- Finding H1 concerns the loads after a failed fill. The bench checks the
  value of every such load, but the reference model can't see from the
  ports whether an older store of the load's thread is still buffered. So
  it allows either its value or zero for a store that may have drained or
  been discarded, and both a good read's value and the error value where a
  good read could also have served the load (14 of 43 such loads in
  ``+test=hazard``). No case builds an error load that forwards from a
  buffered store of its own thread, so that part of the rule rests on the
  model's allowance. Whether way 0 of the directed case's set is the failed
  fill's victim is left to the replacement LFSR, so three sets are tried.
- The guards on the miss table's internal pending and evict indexes are
  never false in operation, so five of their else branches stay uncovered
  (branch coverage 98.4%, against 99.7% in R5).
- The protocol models are cut to finish in five minutes, and `Protocol
  model checking <model_check.rst>`_ says what they leave out.

Release 3.1
-----------

Release 3.1 recovers the cell area and wire that release 3.0's placement
added, in the same outline and pins, with release 3.0's RTL. The locked
limits gained two goals in both grades, ``cell_area_um2`` at most 8,850
and ``wire_length_um`` at most 692,000, where release 3.0 had 9,144.4 um2
and 744,096 um. Run R20 (``runs/r20-placement-spread.rst``) split the
netlist from the flow at placement and found two causes. Release 3.0's
netlist tipped the placer into putting the line-state array at the east end
of the lower band and splitting the load buffer between there and the
channel east of banks 0 to 3, and the 16 one-gate regions that held the
data macros' clock gates ran the first placement 739 iterations instead of
139. A load-buffer slot's 48 registers then spread over 97.7 x 83.2 um
(release 2.1: 38.6 x 42.3 um).

The fixes, each judged on the routed layout of its build:

- The line-state array is held in a region beside banks 0 to 3
  (``flow/unit_regions.tcl``), and the data macros' gates are seated at
  their clock pins after placement instead of in regions.
- The data macros' gates stay on the clock tree as sinks, which clocks the
  data macros 2.8 to 19.0 ps after the registers' mean instead of 48 to
  74 ps, and takes 25 hold cells at their inputs instead of 251.
- Every stage estimates wires with per-layer RC fitted to this block's
  extraction (``flow/fit_layer_rc.py``), so the global-route slack reads
  13 to 20 ps below the extracted slack instead of 54 to 121 ps, and the
  route stage's guard is 5% of the period again.
- Hold is repaired once, on extracted wires in the ECO stage, and the route
  stage repairs setup a few cells at a time.
- The scan-enable tree's first level is ``BUFx4`` again.

Run R21 rebuilt release 3.1 from a clean checkout of commit 9e5a3d7.
``make signoff`` with ``--record`` ended in SIGNOFF PASS for both
configurations, 29 checks each, with every own check passing, and the final
DEF matched ``eco/base_3.1.sha256``. The cell area was 8,793.8 um2 and the
wire 680,927 um in both grades. The power was 103.5 mW at 1 GHz and
93.3 mW at 900 MHz (estimates), 0.9% and 1.0% below release 3.0, with setup
+40.1 ps at 1.000 ns and hold +11.3 ps. The release run of
``signoff/lsu_1ghz.toml`` on the same checkout passed all 31 checks with
nothing open (``runs/r21-release-3.1.rst``). Release 3.1 is commit
9e5a3d7, and its run records and these figures were committed after it.
Release 3.0's open items stand, but for the three that release 3.1 mends:
the deeper clock tree of the spread placement, the late data macros and the
global-route pessimism. The load-buffer slots stay taller than release
2.1's (run R20).

Release 3.2
-----------

Release 3.2 is the next base-layer release after 3.1, with release 3.1's
RTL, outline, pins, macros and clock gates. Two findings had waited for it
since release 2.2. A fix that adds a register could not be made in metal,
since the spare plan had no flip-flop (F4), and release 2.2's fix took
gates up to 32.1 um from their loads, where the nearest clusters had run
out of ``NAND2`` and inverters (H2). The limits are unchanged, and the
testbench is no longer locked.

- The specification's Spare cells section was revised first and reviewed
  (the design review, Review of release 3.2's spare plan). 35 of the 91
  clusters hold a register group: an ``SDFHx1`` on a ``clk`` leaf net and a
  scan chain, with ``D`` tied low, an ``AO22`` for its load enable and two
  inverters. A spare clock gate with its enable tied low hid the clock from
  sign-off's timer in both modes (run R22), so the flip-flops are clocked
  in every cycle, for about 0.14 mW at 1 GHz.
- The register reach of 33 um is set by the spare budget. A register fix
  there needs 117 ps of slack at its site, which every functional endpoint
  has at 900 MHz and 90% have at 1 GHz.
- The gate mix has five ``NAND2``, three ``NOR2``, a ``NAND3``, two
  ``NOR3``, three inverters and a ``BUFx4`` a cluster. Replayed on release
  3.2's layout, release 2.2's fix finds all 38 gates within 21 um, and
  release 1.1's 66 gates lie within 54.3 um.
- The bench checks every gated clock against its enable (P4), has a case
  for a load after a failed fill that forwards from its own buffered store
  (H1), and catches mutant 102 again.
- Run R23 made a metal-only change on a copy of release 3.2's layout that
  adds ``STATUS`` bit 2 on a spare register. The base layers stayed
  unchanged, the netlist proved equal to the patched RTL, and both grades
  met timing. The change is not released.

Run R24 rebuilt release 3.2 from a clean checkout of commit f71673b.
``make signoff`` with ``--record`` ended in SIGNOFF PASS for both
configurations, 29 checks each, with every own check passing, and the final
DEF is ``eco/base_3.2.sha256``'s. The cell area was 8,807.3 um2 and the
wire 690,803 um, against the goals of 8,850 and 692,000. The power was
103.5 mW at 1 GHz and 93.3 mW at 900 MHz (estimates), as release 3.1's,
with setup +60.8 ps at 1.000 ns and hold +11.3 ps. The release run of
``signoff/lsu_1ghz.toml`` on the same checkout passed all 31 checks with
nothing open (``runs/r24-release-3.2.rst``). The first release commit,
bd1f67b, failed only that run's new ``gate_enable_high`` fault, since
``make bench-verilator`` did not print its error lines, and f71673b mends
that.
Run R25 rebuilt commit 5dc3de4, which changes no layout input of
f71673b, from a fresh clone on a replaced machine: the same final DEF,
models and abstract, the same sign-off figures, both configurations and
the release run passing (the lock check was not applicable in that clone,
``runs/r25-release-3.2-rebuild.rst``).
Release 3.2 is commit f71673b, and its run records and these figures were
committed after it. The README lists the items that stay open.

Release 3.3
-----------

Release 3.3 mends three functional faults and one constraint fault that
were reported after release 3.2's sign-off (the design review, Faults found
after release 3.2), in a new layout with release 3.2's outline, pins,
macros, clock gates and spare plan. The limits are unchanged.

- L1: a load woken by its fill could be passed for ever by its thread's
  lower load-buffer entries, and the unit then stopped on legal traffic.
  The replay choice now takes a thread's entries round-robin, from the
  entry after the thread's last pick, and the protocol model does the same.
- L2: a fill's wake and error now reach only an entry that waits for that
  fill, so a load that waited for order or for a resource no longer
  returns zeros after another line's failed fill.
- L3: a replay after a failed fill reads no bank, so a load of the same
  word in the other pipe reads its own way.
- L4: the constraints derate both macros' setup and hold checks by 10%,
  late and early.
- The bench's ``hazard`` run gains the cases ``woken_load_starved``,
  ``error_stale_fill`` and ``error_shared_read``. Each fails on release
  3.2's RTL and passes on release 3.3's; the README lists their limits.
- The views check allows the timing model 2 ps of optimism, up from 1 ps,
  since the router's timer and sign-off's timer differ by 1.4 ps at a cell
  that drives less than its table's first load (run R26).

Run R27 built release 3.3 from a clean checkout of commit ae03b69.
``make signoff`` with ``--record`` ended in SIGNOFF PASS for both
configurations, 29 checks each, with every own check passing, and the final
DEF is ``eco/base_3.3.sha256``'s. The cell area was 8,782.3 um2 and the
wire 671,140 um, the power 103.5 mW at 1 GHz and 93.3 mW at 900 MHz
(estimates), with setup +42.1 ps at 1.000 ns and hold +11.3 ps. The release
run of ``signoff/lsu_1ghz.toml`` on the same checkout passed all 31 checks
with the lock compared and nothing open (``runs/r27-release-3.3.rst``). Run
R28 rebuilt the same layout byte for byte and gave the integration notes'
figures (``runs/r28-release-3.3-rebuild.rst``). Release 3.3 is commit
ae03b69, and its run records and these figures were committed after it.
The README lists the items that stay open.
