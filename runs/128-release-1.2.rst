128 Release 1.2: clean run of ECO 2 on release 1.1
==================================================

One ``make release-1.2 RECORD=--record THREADS=8`` from a clean checkout
of commit 9721a7f, with an empty build folder: release 1.0 to its views,
ECO 1 to release 1.1's routed database, ECO 2 on it to GDS and views,
sign-off of ``hzc_eco2`` beside the own layout checks, then the hand-off
SDC checks and the benches on the ECO's sources. It ran beside run 129 and
took 2 h 54 min.

.. code-block:: none

   release 1.0  ECO  worst slack max 21.1   worst slack min 9.6
   ECO 1        timing after   worst slack max 21.1   worst slack min 10.0
   ECO 2        timing after   worst slack max 20.7   worst slack min 10.0
   SIGNOFF PASS hzc_eco2: 30 passed; not applicable: antenna, levels, faults, record
   make release-1.2: SIGNOFF PASS for hzc_eco2, and every own check passed

Release 1.1's routed netlist is byte for byte the one of run 126, whose
views equal ``views/release_1.1``, and sign-off's ``rebuilt`` found the
committed views of release 1.2 equal to the built ones. ``frozen`` found
no change of ports, pins, pin order, outline, placement or clock tree
against release 1.1's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 117)
     - release 1.2 (run 128)
   * - setup, func, SS / TT / FF (ps)
     - +21.1 / +125.5 / +177.2
     - +20.7 / +125.9 / +177.4
   * - hold, func, SS / TT / FF (ps)
     - +23.3 / +14.4 / +10.0
     - +23.3 / +14.4 / +10.0
   * - setup, shift, SS / TT / FF (ps)
     - +312.8 / +489.4 / +588.9
     - +312.7 / +489.4 / +588.9
   * - cells added, moved, removed (bound)
     - 837, 0, 309 (1,012)
     - 18, 0, 9 (32)
   * - placed cells, cell area
     - 56,023, 7,609.7 um2
     - 56,032, 7,610.6 um2
   * - static drop VDD / VSS
     - 1.21% / 1.28%
     - 1.21% / 1.28%
   * - workload power at TT
     - 56.0 mW
     - 56.0 mW (leakage 1.28 mW)

Every own check passed on the ECO's database: floorplan 52.05% at the
start and 57.6% placed, clock wire 92.3% on M5/M6, SLVT 3.2% of cells,
skew 62.8, 46.5 and 38.0 ps at SS, TT and FF, scan shift through all
eight chains (release 1.1's table), the abstract, the five models and the
shift-model test, and the hand-off SDCs within 1 ps of sign-off at every
mode and corner. The white-box bench, the ECO 2 white-box bench, the
reset check and the derate check passed on the ECO's sources and netlist.

``make release-eco2`` (``--release``) then passed on the same build with
the record compared and nothing open:

.. code-block:: none

   SIGNOFF PASS hzc_eco2: 31 passed; not applicable: antenna, levels, faults
