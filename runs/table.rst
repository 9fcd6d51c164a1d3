Runs of hzc
===========

Up to run 008 timing is at placement, SS with the SDC's derates and
uncertainty, ideal clocks and parasitics estimated from placement. Hold is
the worst at either corner with ideal clocks there, so it only shows that
no path is short by design, and overflow is the global placer's at its last
iteration. Run 009 is routed: its timing is sign-off's on extracted
parasitics (setup at SS, hold at FF), its overflow the global router's and
its DRC count the router's. Area is the placed cell area as each stage
reports it (run 009: after repair, before fill). Run 100 gathers the clock
tree trials, with timing after the repair on placement parasitics and hold
at either corner. Run 101 is judged like run 009, and its area is the
final report's, fill left out. Run 102 was judged for timing and
routing only, and its area was not reported. Run 103 judged only the
static drop. Run 104 gives the ECO session's own figures after extraction.
Runs 105 to 111 are judged like run 101, with sign-off's cell area; run
110 gives the fill stage's extracted figures before its ECO stopped. Runs
114 and 115 give the ECO stage's own figures after extraction, at SS for
setup and either corner for hold. Runs 116 and 117 give sign-off's figures of the
ECO's build, with sign-off's cell area, and so do runs 127 to 133. Runs 118 to 124 are the speed grade
``hzc_1200`` at 0.833 ns: run 118 is judged at placement with ideal clocks,
runs 119, 121 and 123 by the ECO stage's own figures after extraction, run
120 after its tree on placement parasitics, run 122 after its fill, and
run 124 by sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 005 first placement
     - ae2a84d
     - placement, stopped at the supply check
     - -143.9
     - -20.58
     - -17.2
     - 0.10 or less
     - not routed
     - 16,981
   * - 005 fixes
     - ae2a84d
     - placement
     - -105.2
     - -15.47
     - -17.6
     - 0.10 or less
     - not routed
     - 16,322
   * - 006 wire limit 100 um (repair only)
     - ae2a84d
     - placement
     - -82.9
     - -10.40
     - not reported
     - 0.10 or less
     - not routed
     - not reported
   * - 007 slice copies merged
     - 3638886
     - placement
     - -63.7
     - -7.37
     - -14.2
     - 0.099
     - not routed
     - 15,547
   * - 007 register names
     - 0ba4f9f
     - placement
     - -36.1
     - -0.06
     - -16.8
     - 0.099
     - not routed
     - 15,576
   * - 008 CI, clean clone
     - 453a989
     - placement, early sign-off, floorplan check
     - -36.1
     - -0.06
     - -16.8
     - 0.099
     - not routed
     - 15,576
   * - 009 first back-end pass
     - 453a989
     - GDS, whole sign-off (FAIL, listed)
     - -29.4
     - -2.6
     - -0.6
     - 0
     - 0
     - 16,640
   * - 100 designed tree, trials
     - ae2a84d
     - clock tree and repair, global route (trials)
     - +0.3
     - 0.0
     - +6.7
     - 0
     - not routed
     - 17,003
   * - 101 designed tree to GDS
     - 453a989
     - GDS, whole sign-off (FAIL, listed)
     - -2.6
     - -0.005
     - +0.9
     - 0
     - 0
     - 16,255
   * - 102 first ECO
     - 453a989
     - ECO on run 101, timing and routing sign-off
     - -16.5
     - -0.285
     - +9.0
     - 0
     - 0
     - not reported
   * - 103 power grid trials
     - 453a989
     - grid rebuilt on run 101, sign-off ir only
     - not timed
     -
     -
     -
     -
     -
   * - 104 incremental ECO
     - 453a989
     - ECO on run 101 (in-session extraction)
     - +5.3
     - 0.000
     - +10.0
     - 0
     - 0
     - not reported
   * - 105 new grid to GDS
     - 453a989
     - GDS, whole sign-off (FAIL on stale pending rows only)
     - +8.3
     - 0.000
     - +9.7
     - 0
     - 0
     - 7,550
   * - 106 clean checkout
     - 453a989
     - ``make signoff``, then sign-off again: PASS
     - +8.3
     - 0.000
     - +9.7
     - 0
     - 0
     - 7,550
   * - 107 W = 225 um to GDS
     - 453a989
     - GDS and views, whole sign-off (layout checks pass; bench open)
     - +11.2
     - 0.000
     - +9.9
     - 0
     - 0
     - 7,586
   * - 108 clean checkout
     - 453a989
     - ``make signoff``: SIGNOFF OPEN (bench), every own check passes
     - +11.2
     - 0.000
     - +9.9
     - 0
     - 0
     - 7,586
   * - 109 input queue to GDS
     - f99c765
     - GDS and views, whole sign-off (FAIL: three clock-gate test pins at 83 ps)
     - +10.5
     - 0.000
     - +7.5
     - 0
     - 0
     - 7,553
   * - 110 scan_en repair, clean checkouts
     - f99c765
     - ECO stopped with EST-0104 (both variants)
     - +8.0 (before ECO)
     - 0.000
     - -0.5 (before ECO)
     - 0
     - 0
     - not reported
   * - 111 clean checkout, release 1.0
     - f99c765
     - ``make signoff``: SIGNOFF PASS, every own check passes; release run passes
     - +7.9
     - 0.000
     - +8.1
     - 0
     - 0
     - 7,552
   * - 112 ECO setup margin, release 1.0
     - f99c765
     - ``make signoff``: SIGNOFF PASS, every own check passes; release run passes
     - +21.1
     - 0.000
     - +8.1
     - 0
     - 0
     - 7,553
   * - 113 ECO 1 functional patch
     - ECO 1 patch
     - patch of the routed netlist alone, ``equiv`` (nine attempts, the last proved)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not reported
   * - 114 ECO 1 stage trials
     - ECO 1 patch, 11-bit full test
     - ECO stage with fill (a six-thread trial)
     - -7.4
     - 0.041
     - +5.4
     - 0
     - 0
     - not reported
   * - 115 ECO 1 stage, at_limit flag
     - ECO 1 patch
     - ECO stage, GDS and views (``make eco1-views``)
     - -51.9
     - 0.067
     - +7.6
     - 0
     - 0
     - not reported
   * - 116 ECO 1 stage, tree taps
     - ECO 1 patch
     - ECO stage in two rounds, GDS, views and sign-off (``make eco1-views``, ``make signoff-eco1``)
     - +21.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,610
   * - 117 release 1.1, clean run
     - ECO 1 patch on 7877290
     - ``make release-1.1`` from a clean checkout: release 1.0 and ECO 1 signed off
     - +21.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,610
   * - 118 grade trial at 833 ps
     - ECO 1 patch
     - placement with the grade's setup repair; bench, coverage and mutants
     - -13.9
     - -0.03
     - -14.6
     - none
     - not routed
     - 15,609
   * - 119 grade first full pass
     - ECO 1 patch
     - ECO stage and GDS (``make LEVEL=hzc_1200 gds``)
     - -38.5
     - -0.65
     - +9.4
     - 0
     - 0
     - not reported
   * - 120 grade level-1 clock lead
     - ECO 1 patch
     - tree, stopped (lead not kept)
     - -24.9
     - not reported
     - +8.5
     - none
     - not routed
     - not reported
   * - 121 grade bank-enable hunk
     - ECO 1 and grade timing patch
     - ECO stage, GDS, sign-off but views and record (six threads)
     - +3.6
     - 0.0
     - +9.8
     - 0
     - 0
     - 7,569
   * - 122 grade late mask clocks
     - ECO 1 and grade timing patch
     - fill and extraction, stopped (not kept)
     - -1.3
     - -0.001
     - +3.0
     - 0
     - 0
     - not reported
   * - 123 grade at eight threads
     - ECO 1 and grade timing patch
     - ECO stage, GDS and views (``make grade-views``)
     - +3.6
     - 0.0
     - +9.8
     - 0
     - 0
     - not reported
   * - 124 release 2.0, clean run
     - ECO 1 and grade timing patch on b4ec6b4
     - ``make release-2.0`` from a clean checkout: ``hzc_1200`` signed off
     - +3.6
     - 0.0
     - +9.8
     - 0
     - 0
     - 7,569
   * - 125 releases 1.0 and 1.1 again
     - b4ec6b4
     - ``make release-1.1`` from a clean checkout: both levels signed off, databases equal to run 117's
     - +21.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,610
   * - 126 clock-tree settings moved
     - c5c00e8
     - releases 1.0, 1.1 and 2.0 rebuilt: every committed view the same byte for byte
     - +21.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,610
   * - 127 ECO 2 first builds
     - ECO 2 on 6aa7a70
     - ECO 2 on releases 1.1 and 2.0: sign-off passes but for the record (release 2.1's figures)
     - +3.3
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,572
   * - 128 release 1.2, clean run
     - ECO 1 and ECO 2 on 9721a7f
     - ``make release-1.2`` from a clean checkout: ``hzc_eco2`` signed off
     - +20.7
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,611
   * - 129 release 2.1, clean run
     - grade and ECO 2 on 9721a7f
     - ``make release-2.1`` from a clean checkout: ``hzc_1200_eco2`` signed off
     - +3.3
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,572
   * - 130 ECO 3 first builds
     - ECO 3 on e34a0ba
     - ECO 3 on releases 1.2 and 2.1: sign-off passes but for the record (release 2.2's figures)
     - +3.3
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,573
   * - 131 release 1.3, clean run
     - ECO 1, ECO 2 and ECO 3 on f4f1382
     - ``make release-1.3`` from a clean checkout: ``hzc_eco3`` signed off
     - +21.0
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,612
   * - 132 release 2.2, clean run
     - grade, ECO 2 and ECO 3 on f4f1382
     - ``make release-2.2`` from a clean checkout: ``hzc_1200_eco3`` signed off
     - +3.3
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,573
   * - 133 rib repeaters, release 1.4
     - level ``hzc``, ECO 1, ECO 2 and ECO 3 in the checkout
     - own clock checks read the wires; ribs get repeaters; ``hzc`` and ``hzc_eco3`` signed off
     - +5.9
     - 0.0
     - +10.0
     - 0
     - 0
     - 7,614
