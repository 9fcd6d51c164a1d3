124 Release 2.0: clean run of the speed grade
=============================================

One ``make release-2.0 RECORD=--record THREADS=8`` from a clean checkout
of commit b4ec6b4, with an empty build folder: release 1.0 to its pins
(which ``frozen`` reads), then the grade from synthesis to GDS and its
views, sign-off beside the own layout checks, then the hand-off SDC
checks, the white-box bench, the reset check, the grade scripts' checks
and the derate check. It took 1 h 17 min.

.. code-block:: none

   SIGNOFF PASS hzc_1200: 30 passed; not applicable: antenna, levels, faults, record
   make release-2.0: SIGNOFF PASS for hzc_1200, and every own check passed

The database equals run 123's stage for stage (placement -4.6 ps, tree
+4.2 ps, routed +2.1 ps, after the ECO +3.6 ps), and sign-off's
``rebuilt`` found the committed views equal to the built ones.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 117)
     - release 2.0 (run 124)
   * - setup, func, SS / TT / FF (ps)
     - +21.1 / +125.5 / +177.2
     - +3.6 / +102.5 / +143.8
   * - hold, func, SS / TT / FF (ps)
     - +23.3 / +14.4 / +10.0
     - +23.3 / +14.2 / +9.8
   * - setup, shift, SS / TT / FF (ps)
     - +312.8 / +489.4 / +588.9
     - +369.1 / +506.4 / +584.5
   * - hold, shift, SS / TT / FF (ps)
     - +23.3 / +14.4 / +10.0
     - +23.3 / +14.2 / +9.8
   * - SLVT share
     - 3.2%
     - 6.9% (3,769 of 55,012)
   * - placed cells, cell area
     - 56,023, 7,609.7 um2
     - 55,012, 7,569.2 um2
   * - workload power (TT), leakage
     - 56.0 mW at 0.909 ns, 1.28 mW
     - 60.5 mW at 0.833 ns, 1.31 mW
   * - clock power, macro power
     - 7.6 mW, 35.8 mW
     - 7.8 mW, 39.0 mW
   * - skew at SS / TT / FF
     - 62.8 / 46.5 / 38.0 ps
     - 61.3 / 46.0 / 37.8 ps
   * - clock slew, worst tree pin (SS)
     - 27.0 ps
     - 27.0 ps
   * - clock wire on M5/M6 above the leaves
     - 92.3%
     - 91.9%
   * - port registers from the mean arrival
     - 12.0 of 45.5 ps
     - 12.6 of 41.65 ps
   * - static drop VDD / VSS
     - 1.21% / 1.28%
     - 1.23% / 1.27%
   * - utilization at the start, placed
     - 52.1%, 57.6%
     - 52.06%, 57.5%

The worst setup path is ``u_slice1.older_select[4]`` into
``u_slice1.stage3_row[127]`` (cycle 3), and the worst hold path a chain
path from ``u_slice2.stage6_row[43]`` into ``u_slice2.read_row[41]/SI`` at
FF. The hand-off SDCs time within 0.002 ps of sign-off in every mode and
corner, and every own check failed on its bad inputs in the same run.

With the record committed (commit 4c489c8), ``make release-grade``
(``signoff run signoff/hzc_1200.toml --release``) on the same build said:

.. code-block:: none

   SIGNOFF PASS hzc_1200: 31 passed; not applicable: antenna, levels, faults
