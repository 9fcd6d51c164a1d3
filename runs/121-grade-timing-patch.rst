121 Speed grade hzc_1200: bank enables from a register
======================================================

The grade's first timing hunk (``grade/timing.patch``): the level-0 banks
read every block that asks for level 0, so their enables come from the
coarse test's ``read_pending`` register instead of through the level-1
data and the two comparisons (run 119). The patched sources passed the
bench, coverage and mutants (``--only lock,design,bench,coverage,mutants``,
four threads: 16 of 16 bench items, 100% of lines and branches, mutants
93.3% and 95% with release 1.0's three survivors), the white-box bench and
the four-state reset check. The layout was run from synthesis at six
threads (``make LEVEL=hzc_1200 BUILD=build/hzc_1200_c gds``).

.. code-block:: none

   synthesis: 40625 cells, 5.43E+03 um2
   utilization    pass 52.06% at the start (14929.9 um2, target 52.0 +- 0.5)
   3_place  worst slack max -4.6
   4_cts    worst slack max 4.2    worst slack min 6.8    (4,829 hold buffers)
   5_route  worst slack max -10.8  (global route, after repair)
   6_final  worst slack max 2.1    worst slack min 2.8    (extracted, 0 router violations)
   ECO      worst slack max 3.6    worst slack min 9.8

The hunk itself adds no cells. Mapping took other structures elsewhere, so
synthesis grew by 607 cells and 58.6 um2 against run 118's, and the start
moved from 51.86% to 52.06%, inside the band.

Every stage keeps a positive margin once routed. The worst path is the
older-source select into ``stage3_row`` (+2.1 ps routed, +3.6 ps after the
ECO), and the mask interface, which run 119 left at -9.9 ps, routed at
+19.0 ps.

.. list-table::
   :header-rows: 1

   * - stage (routed, extracted)
     - run 119
     - run 121
   * - 1: level-1 data, coarse test, level-0 enables
     - -27.3 (4)
     - +29.5
   * - 3: forwarding select, tests, merge
     - -1.2 (1)
     - +2.1
   * - 4: level-1 reduction
     - +10.0
     - +15.1
   * - mask unit and survivor banks
     - +43.8
     - +11.7
   * - mask output queue and interface
     - -9.9 (31)
     - +19.0

Sign-off on this build (``-D build=build/hzc_1200_c``, six threads) passed
29 checks, with ``rebuilt`` and ``record`` failing only because the views
and the record are not committed yet:

.. code-block:: none

   slack setup/func/SS pass 0.003556 ns, u_slice1.older_select[4] to u_slice1.stage3_row[127]
   slack hold/func/FF pass 0.009802 ns
   clocks port_skew/func/SS/clk_core pass 0.012585 ns (at most 0.04165)
   ir drop/VDD pass 1.23 %, drop/VSS pass 1.2733 %
   electrical slew/func/SS pass 0 pins over; worst 0.07186 ns (at most 0.08)
   figures: power_mw=60.48 cell_area_um2=7569.2 setup_slack_ns=0.003556 hold_slack_ns=0.009802
