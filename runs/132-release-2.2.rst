132 Release 2.2: clean run of ECO 3 on the speed grade
=====================================================

One ``make release-2.2 RECORD=--record THREADS=8`` from a clean checkout
of commit f4f1382, with an empty build folder: release 1.0 to its pins,
the grade from synthesis to its routed database, ECO 2 on it, ECO 3 on
that to GDS and views, sign-off of ``hzc_1200_eco3`` beside the own layout
checks, then the hand-off SDC checks and the benches on the ECO's sources.
It ran beside run 131 and took 2 h 53 min.

.. code-block:: none

   grade        ECO: timing after   worst slack max 3.6   worst slack min 9.8
   ECO 2        ECO: timing after   worst slack max 3.3
   ECO 3        ECO: timing after   worst slack max 3.3
   SIGNOFF PASS hzc_1200_eco3: 30 passed; not applicable: antenna, levels, faults, record
   ECO 3 of hzc_1200: SIGNOFF PASS for hzc_1200_eco3, and every own check passed

Release 2.1's routed netlist is byte for byte the one that run 129
recorded, and ECO 3's database is byte for byte run 130's. Sign-off's
``rebuilt`` found the committed views of release 2.2 equal to the built
ones. ``frozen`` found no change of ports, pins, pin order, outline or
placement against release 2.1's database, and no change of the clock tree
but the clock pins of the three new flops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 129)
     - release 2.2 (run 132)
   * - setup, func, SS / TT / FF (ps)
     - +3.3 / +101.1 / +142.6
     - +3.3 / +101.3 / +142.6
   * - hold, func, SS / TT / FF (ps)
     - +23.3 / +14.3 / +10.0
     - +23.3 / +14.3 / +10.0
   * - setup, shift, SS / TT / FF (ps)
     - +369.0
     - +369.1 / +506.7 / +584.8
   * - cells added, moved, removed (bound)
     - 39, 0, 9 (50)
     - 17, 0, 11 (24)
   * - placed cells, cell area
     - 55,042, 7,571.6 um2
     - 55,048, 7,572.8 um2
   * - static drop VDD / VSS
     - 1.23% / 1.27%
     - 1.23% / 1.27%
   * - workload power at TT
     - 60.5 mW
     - 60.5 mW (leakage 1.31 mW)

Every own check passed on the ECO's database: floorplan 52.06% at the
start and 57.5% placed, clock wire 91.9% on M5/M6, SLVT 6.8% of cells,
skew 61.3, 46.0 and 37.8 ps at SS, TT and FF, clock slew 27.0 ps, scan
shift through all eight chains (chain 2 of 1,150 flops), the abstract, the
five models and the shift-model test, and the hand-off SDCs within 1 ps of
sign-off at every mode and corner. The white-box bench, the ECO 2 and
ECO 3 white-box benches, the reset check and the derate check passed on
the ECO's sources and netlist.

``make LEVEL=hzc_1200 release-eco3`` (``--release``) then passed on the
same build with the record compared and nothing open:

.. code-block:: none

   SIGNOFF PASS hzc_1200_eco3: 31 passed; not applicable: antenna, levels, faults
