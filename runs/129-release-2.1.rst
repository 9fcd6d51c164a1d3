129 Release 2.1: clean run of ECO 2 on the speed grade
=====================================================

One ``make release-2.1 RECORD=--record THREADS=8`` from a clean checkout
of commit 9721a7f, with an empty build folder: release 1.0 to its pins,
the grade from synthesis to its routed database, ECO 2 on it to GDS and
views, sign-off of ``hzc_1200_eco2`` beside the own layout checks, then
the hand-off SDC checks and the benches on the ECO's sources. It ran
beside run 128 and took 2 h 29 min.

.. code-block:: none

   ECO: timing after    worst slack max 3.3   worst slack min 10.0
   SIGNOFF PASS hzc_1200_eco2: 30 passed; not applicable: antenna, levels, faults, record
   make release-2.1: SIGNOFF PASS for hzc_1200_eco2, and every own check passed

The grade's database equals run 124's stage for stage (placement -4.6 ps,
tree +4.2 ps, routed +2.1 ps, after its ECO +3.6 ps), and its routed
netlist is byte for byte the one of run 126, whose views equal release
2.0's. Sign-off's
``rebuilt`` found the committed views of release 2.1 equal to the built
ones. ``frozen`` found no change of ports, pins, pin order, outline,
placement or clock tree against release 2.0's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 124)
     - release 2.1 (run 129)
   * - setup, func, SS / TT / FF (ps)
     - +3.6 / +102.5 / +143.8
     - +3.3 / +101.1 / +142.6
   * - hold, func, SS / TT / FF (ps)
     - +23.3 / +14.2 / +9.8
     - +23.3 / +14.3 / +10.0
   * - setup, shift, SS / TT / FF (ps)
     - +369.1 / +506.4 / +584.5
     - +369.0 / +506.3 / +584.4
   * - cells added, moved, removed (bound)
     -
     - 39, 0, 9 (50)
   * - placed cells, cell area
     - 55,012, 7,569.2 um2
     - 55,042, 7,571.6 um2
   * - SLVT share
     - 6.9%
     - 6.8% (3,769 cells)
   * - skew at SS / TT / FF (ps)
     - 61.3 / 46.0 / 37.8
     - 61.3 / 46.0 / 37.8
   * - clock wire on M5/M6
     - 91.9%
     - 91.9%
   * - static drop VDD / VSS
     - 1.23% / 1.27%
     - 1.23% / 1.27%
   * - workload power at TT
     - 60.5 mW
     - 60.5 mW (leakage 1.31 mW)

The white-box bench, the ECO 2 white-box bench at both periods with the
synchronizer as built and one edge late, the reset check and the derate
check passed on the ECO's sources and netlist, and the hand-off SDCs were
within 1 ps of sign-off at every mode and corner. The scan chains are
release 2.0's: 1,147 flops in chains 0 to 5, 1,145 in chain 6, 78 in
chain 7.

``make LEVEL=hzc_1200 release-eco2`` (``--release``) then passed on the
same build with the record compared and nothing open:

.. code-block:: none

   SIGNOFF PASS hzc_1200_eco2: 31 passed; not applicable: antenna, levels, faults
