Runs
====

Each row is one run of the flow on the full design. Timing is at the SS
corner with the specification's constraints (5% derates, 30 ps setup
uncertainty), at 1.111 ns up to R10 and at the 1 GHz grade's 1.000 ns from
R11 on. Before the clock tree, clocks are ideal and wires are
estimated from placement. Hold, overflow and DRC columns stay empty until
a run reaches the stage that measures them. Area is standard-cell area
without taps and fill; the macros add 12,680 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - line buffers, ``MISS_ENTRIES`` 16
     - placement
     - 61,750 synthesized, 69,655 placed
     - +28.4
     - 0
     -
     -
     -
     - 10,017 synthesized
     - `t1-t3 <t1-t3-trial-synthesis.rst>`_
   * - T2
     - beats written to the banks, ``MISS_ENTRIES`` 16
     - placement
     - 50,986 synthesized, 57,554 placed
     - -54.5
     - -54.5
     -
     -
     -
     - 7,350 synthesized
     - `t1-t3 <t1-t3-trial-synthesis.rst>`_
   * - T3
     - beats written to the banks, ``MISS_ENTRIES`` 12
     - placement
     - 48,740 synthesized, 55,079 placed
     - +55.5
     - 0
     -
     -
     -
     - 7,031 synthesized
     - `t1-t3 <t1-t3-trial-synthesis.rst>`_
   * - R1
     - drain bound, ``MISS_ENTRIES`` 12
     - routed (own extraction)
     - 48,530 synthesized
     - +80.8
     - 0
     - +12.0
     - none
     - 772 router markers
     -
     - `r1-r3 <r1-r3-first-layouts.rst>`_
   * - R2
     - as R1
     - sign-off (stopped on the netlist read)
     - 48,530 synthesized
     - +11.9
     - 0
     - +11.0
     - none
     - 772 router markers
     -
     - `r1-r3 <r1-r3-first-layouts.rst>`_
   * - R3
     - reset bypass from kit gates
     - sign-off, both modes
     - 48,611 synthesized, 61,456 placed
     - +47.5
     - 0
     - +7.5
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,933
     - `r1-r3 <r1-r3-first-layouts.rst>`_
   * - R4
     - S8 and S11 fixes, commit 2a5813d
     - sign-off, both modes
     - 48,712 synthesized, 62,417 placed
     - +49.3
     - 0
     - +4.8
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,977
     - `r4 <r4-review-fixes.rst>`_
   * - R5
     - S11 flag sampled, waiting-load rule, commit 8fbe47f
     - sign-off, both modes
     - 48,684 synthesized, 62,493 placed
     - +72.3
     - 0
     - +4.5
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 9,017
     - `r5 <r5-reset-flag-and-entries.rst>`_
   * - R6
     - index guard, commit 07e1293; ECO stage
     - slack only, both modes
     - 48,710 synthesized, 63,933 placed
     - +59.1
     - 0
     - +11.9
     - none
     - not run (772 router markers in the flow)
     - 9,098
     - `r6 <r6-eco-hold.rst>`_
   * - R7
     - index guard, commit 07e1293; chains stitched again by clock leaf
     - slack and routing only
     - 48,690 synthesized, 59,003 placed
     - +62.9
     - 0
     - +10.0
     - none
     - 772 router markers; 0 in sign-off routing
     - 8,721
     - `r7 <r7-scan-order-notch.rst>`_
   * - R8
     - release 1.0, commit c73cbf9
     - sign-off, both modes, and the release run
     - 48,690 synthesized, 59,354 placed
     - +41.7
     - 0
     - +13.4
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,739
     - `r8 <r8-release.rst>`_
   * - R9
     - release 1.1 patch (stray R beats dropped), on the R8 layout
     - functional ECO and sign-off of its layout
     - 49,029 synthesized (patched copy), 59,382 placed
     - +41.6
     - 0
     - +13.4
     - none
     - 772 router markers; 0 in sign-off (routing, deck), 0 in four more
       DRC window draws
     - 8,742
     - `r9 <r9-eco-stray-beats.rst>`_
   * - R10
     - releases 1.0 and 1.1, commit b69c2ae
     - sign-off of both, and release 1.1's release run
     - 48,690 and 49,029 synthesized, 59,354 and 59,382 placed
     - +41.7 and +41.6
     - 0
     - +13.4 and +13.4
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,739 and 8,742
     - `r10 <r10-release-1.1.rst>`_
   * - R11
     - release 1.1 with its fix in the RTL, commit fbe8b2e, at 1.000 ns
     - placement (the deficit); then the unchanged flow to GDS and
       sign-off's slack check
     - 48,920 synthesized, 59,501 placed
     - -90.4 placed; +32.8 signed off
     - -8,419 placed; 0
     - +12.7
     - none
     - 772 router markers
     - 8,754
     - `r11 <r11-deficit-1ghz.rst>`_
   * - R12
     - store buffer's selects one-hot, commit c8e7342; hold buffers taken
       back in the ECO stage
     - flow to GDS
     - 49,679 synthesized, 58,380 placed
     - -43.4 placed; +36.1 after the ECO stage
     - -376 placed; 0
     - +13.1
     - none
     - 772 router markers
     - 8,716
     - `r12 <r12-store-buffer-and-hold-recovery.rst>`_
   * - R13
     - release 2.0, commit 4cef891
     - sign-off of both grades, and the 1 GHz release run
     - 49,679 synthesized, 58,380 placed
     - +34.9 at 1.000 ns; +145.9 at 1.111 ns
     - 0
     - +13.0
     - none
     - 772 router markers; 0 in sign-off (routing, deck), 0 in four more
       DRC window draws
     - 8,716
     - `r13 <r13-release-2.0.rst>`_
   * - R14
     - release 2.1, commit 1980d1e (2.0's RTL)
     - sign-off of both grades, and the 1 GHz release run
     - 49,679 synthesized, 58,249 placed and 1,456 spare cells
     - +52.6 at 1.000 ns; +163.6 at 1.111 ns
     - 0
     - +11.0
     - none
     - 772 router markers; 0 in sign-off (routing, deck), 0 in four more
       DRC window draws
     - 8,710 and 149 of spares
     - `r14 <r14-release-2.1.rst>`_
   * - R15
     - release 2.1's, one spare buffer wired in by a metal-only change
     - equivalence, frozen base layers, routing, slack and electrical
       checks
     - as R14
     - +52.6 at 1.000 ns
     - 0
     - +11.0
     - none
     - 0 in sign-off's routing check
     - as R14
     - `r15 <r15-metal-only-trial.rst>`_
   * - R16
     - release 2.2's: a load after a failed fill takes only its own
       buffered stores; made on release 2.1's layout with 38 spares
     - sign-off of both grades, release run
     - as R14; 38 spares serve the fix
     - +32.9 at 1.000 ns
     - 0
     - +10.6
     - none
     - 0 in sign-off's routing check and DRC
     - as R14
     - `r16 <r16-release-2.2.rst>`_
   * - R17
     - release 2.2's, run R16's sign-off output
     - power breakdown by line (``make power-breakdown``)
     - as R14
     - as R16
     - 0
     - as R16
     - none
     - as R16
     - as R14
     - `r17 <r17-power-breakdown.rst>`_
   * - R18
     - release 3.0's clock gates, commits 363994e to 3b6acf7
     - six builds to the final layout, sign-off's slack, electrical,
       clocks and power checks on four
     - 49,911 synthesized, 61,639 placed
     - +48.3, +39.9, +16.2, +31.7 and +62.0 on the final layouts
     - 0
     - +11.5 to +13.7
     - none
     - 772 router markers
     - 8,901
     - `r18 <r18-clock-gates-layout.rst>`_
   * - R19
     - release 3.0, commit ad97078: the data macros' clocks gated on their
       chip enables, the bank read and fill beat registers on their loads
     - sign-off of both grades, release run
     - 49,911 synthesized, 62,006 placed and 1,456 spare cells
     - +62.1 at 1.000 ns; +173.1 at 1.111 ns
     - 0
     - +13.4
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,996
     - `r19 <r19-release-3.0.rst>`_
   * - R20
     - release 3.0's RTL; line-state region, macro gates on the tree, fitted
       layer RC, hold repaired once, commits 8576d61 to 3d64b3b
     - twelve placements, eight builds to the final layout, sign-off's
       placement, electrical, slack and routing checks on two
     - 49,911 synthesized
     - +60.1, +66.1, +64.7, +58.7, +56.4, +56.6, +48.6 and +39.6 on the
       final layouts
     - 0
     - +11.1 to +12.3
     - none
     - 772 router markers
     - 8,804 (F1) to 8,645 (F3)
     - `r20 <r20-placement-spread.rst>`_
   * - R21
     - release 3.1, commit 9e5a3d7: release 3.0's RTL with run R20's
       placement, clock and repair fixes
     - sign-off of both grades, release run
     - 49,911 synthesized, 57,923 placed and 1,456 spare cells
     - +40.1 at 1.000 ns; +151.1 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off (routing, deck)
     - 8,645
     - `r21 <r21-release-3.1.rst>`_
   * - R22
     - release 3.1's RTL; spare register groups and a new gate mix, commits
       e9c7d74 and bd1f67b
     - seven builds to the final layout, S1 to S7; sign-off's early,
       slack, power, routing and structure checks on some
     - 49,911 synthesized
     - +59.3 (S2) and +39.9 (S5) at 1.000 ns in sign-off, +25.7 to +53.5
       from the flow
     - 0
     - +10.7 to +11.3
     - none
     - 772 router markers
     - 8,643 (S6) to 8,678 (S1)
     - `r22 <r22-spare-registers.rst>`_
   * - R23
     - release 3.2 with STATUS bit 2 on a spare register, not released
     - metal-only change on a copy of release 3.2's layout; frozen, equiv,
       slack and structure checks
     - 49,911 synthesized, as release 3.2; 14 spares taken
     - +60.6 at 1.000 ns; +171.6 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers
     - as release 3.2
     - `r23 <r23-register-trial.rst>`_
   * - R24
     - release 3.2, commit f71673b: release 3.1's RTL with the spare
       register groups and gate mix of run R22
     - sign-off of both grades, release run, four more DRC draws
     - 49,911 synthesized, 57,820 placed and 1,596 spare cells
     - +60.8 at 1.000 ns; +171.8 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off (routing, deck, five draws)
     - 8,654
     - `r24 <r24-release-3.2.rst>`_
   * - R25
     - release 3.2, as R24, rebuilt on a replaced machine
     - sign-off of both grades, release run
     - as R24
     - +60.8 at 1.000 ns; +171.8 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off
     - 8,654
     - `r25 <r25-release-3.2-rebuild.rst>`_
   * - R26
     - commit d3eacbc: release 3.2 with the replay, wake and bank-read
       mends and the macros' check derate
     - 900 MHz sign-off (rebuilt and record failed, views check failed at
       1 ps)
     - 50,003 synthesized, 57,649 placed and 1,596 spare cells
     - +39.8 at 1.000 ns in the flow; +153.1 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off
     - 8,629
     - `r26 <r26-release-3.3-first-layout.rst>`_
   * - R27
     - release 3.3, commit ae03b69
     - sign-off of both grades, release run
     - as R26
     - +42.1 at 1.000 ns; +153.1 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off
     - 8,629
     - `r27 <r27-release-3.3.rst>`_
   * - R28
     - release 3.3, as R27, rebuilt for the integration notes' figures
     - sign-off of both grades, power breakdown
     - as R26
     - +42.1 at 1.000 ns; +153.1 at 1.111 ns
     - 0
     - +11.3
     - none
     - 772 router markers; 0 in sign-off
     - 8,629
     - `r28 <r28-release-3.3-rebuild.rst>`_
