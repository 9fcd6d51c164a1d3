Runs of hzc
===========

Timing is at placement, SS with the SDC's derates and uncertainty, ideal
clocks and parasitics estimated from placement. Hold is the worst at
either corner with ideal clocks, so it only shows that no path is short
by design. Overflow is the global placer's at its last iteration. No run
has been routed yet, so there is no DRC count. Area is the placed cell
and macro area.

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
