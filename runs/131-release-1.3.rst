131 Release 1.3: clean run of ECO 3 on release 1.2
==================================================

One ``make release-1.3 RECORD=--record THREADS=8`` from a clean checkout
of commit f4f1382, with an empty build folder: release 1.0 to its views,
ECO 1 and ECO 2 to release 1.2's routed database, ECO 3 on it to GDS and
views, sign-off of ``hzc_eco3`` beside the own layout checks, then the
hand-off SDC checks and the benches on the ECO's sources. It ran beside
run 132 and took 3 h 17 min.

.. code-block:: none

   ECO 1        ECO: timing after   worst slack max 21.1   worst slack min 10.0
   ECO 2        ECO: timing after   worst slack max 20.7   worst slack min 10.0
   ECO 3        ECO: timing after   worst slack max 21.0   worst slack min 10.0
   SIGNOFF PASS hzc_eco3: 30 passed; not applicable: antenna, levels, faults, record
   ECO 3 of hzc: SIGNOFF PASS for hzc_eco3, and every own check passed

Release 1.2's routed netlist is byte for byte the one that run 128
recorded, and ECO 3's routed DEF and netlist are byte for byte run 130's.
Sign-off's ``rebuilt`` found the committed views of release 1.3 equal to
the built ones. ``frozen`` found no change of ports, pins, pin order,
outline or placement against release 1.2's database, and no change of the
clock tree but the clock pins of the three new flops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 128)
     - release 1.3 (run 131)
   * - setup, func, SS / TT / FF (ps)
     - +20.7 / +125.9 / +177.4
     - +21.0 / +125.3 / +177.1
   * - hold, func, SS / TT / FF (ps)
     - +23.3 / +14.4 / +10.0
     - +23.5 / +14.5 / +10.0
   * - setup, shift, SS / TT / FF (ps)
     - +312.7 / +489.4 / +588.9
     - +312.7 / +489.6 / +589.0
   * - cells added, moved, removed (bound)
     - 18, 0, 9 (32)
     - 22, 0, 13 (26)
   * - placed cells, cell area
     - 56,032, 7,610.6 um2
     - 56,041, 7,612.0 um2
   * - static drop VDD / VSS
     - 1.21% / 1.28%
     - 1.21% / 1.28%
   * - workload power at TT
     - 56.0 mW
     - 56.0 mW (leakage 1.28 mW)

Every own check passed on the ECO's database: floorplan 52.05% at the
start and 57.6% placed, clock wire 92.3% on M5/M6, SLVT 3.2% of cells,
skew 62.8, 46.5 and 38.0 ps at SS, TT and FF, clock slew 27.0 ps, scan
shift through all eight chains (chain 2 of 1,170 flops), the abstract, the
five models and the shift-model test, and the hand-off SDCs within 1 ps
of sign-off at every mode and corner. The white-box bench, the ECO 2 and
ECO 3 white-box benches, the reset check and the derate check passed on
the ECO's sources and netlist.

``make release-eco3`` (``--release``) then passed on the same build with
the record compared and nothing open:

.. code-block:: none

   SIGNOFF PASS hzc_eco3: 31 passed; not applicable: antenna, levels, faults
