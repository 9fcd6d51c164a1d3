117 Release 1.1: one clean run of make release-1.1
==================================================

``make release-1.1 RECORD=--record`` at eight threads (``THREADS=8``, the
Makefile's pinned count) from a clean checkout of commit 7877290, with an
empty ``build/``. It rebuilt release 1.0 from its RTL, signed it off with
every own check, applied ECO 1 to its routed database and signed the ECO
design off with every own check. It took 1 h 42 min.

.. code-block:: none

   SIGNOFF PASS hzc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passed (check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox)
   SIGNOFF PASS hzc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   release_bench: release 1.0's bench passes on the patched RTL but for address 0x06
   make release-1.1: SIGNOFF PASS for hzc and hzc_eco1, and every own check passed

Release 1.0's database and netlist came out byte for byte as in the
development build (run 112's), and so did the ECO's patch
(``patch.txt``); the stage then gave the figures of run 116. The record
added 17 rows for ``hzc_eco1`` to ``runs/signoff.csv`` and left release
1.0's rows as they were (commit 436044e). ``lock`` compared the locked
files in this run.

The ECO stage
-------------

.. code-block:: none

   ECO 1: 506 cells added, 45 of them flops
   ECO 1: 272 pins of new cells moved to a nearer net of their input's buffer tree
   ECO 1: 308 gates removed
   [INFO RSZ-0038] Inserted 244 buffers in 81 nets.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   ECO 1: 27 resized start cells fit in place, 4 go back to their old size
   ECO: 1 route rounds, 3832 nets, 490 s, 0 violations
   (second round)
   [INFO RSZ-0038] Inserted 19 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO 1: 2 resized start cells fit in place, 0 go back to their old size
   ECO: 1 route rounds, 2670 nets, 502 s, 0 violations

Cells added, against the goal: the patch is 461 gates and 45 flops, 506
cells; the goal allows the repair one cell for each, 1,012 in all. The
repair added 244 + 5 + 52 cells in the first round and 19 + 10 in the
second, 330, so the stage added 836 cells. Sign-off's ``frozen`` counts
837 added and 309 removed, because the renamed register
(``u_mask_unit.full`` to ``u_mask_unit.stored[10]``) counts once as
added and once as removed beside the 308 removed gates.

Before and after
----------------

Sign-off's figures of this run, ``hzc`` (release 1.0 as rebuilt) and
``hzc_eco1``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``hzc``
     - ``hzc_eco1``
   * - setup, ``func``, SS / TT / FF
     - +21.1 / +125.6 / +177.6 ps
     - +21.1 / +125.5 / +177.1 ps
   * - hold, ``func``, SS / TT / FF
     - +23.0 / +14.4 / +8.1 ps
     - +23.3 / +14.4 / +10.0 ps
   * - setup, ``shift``, SS
     - +395.8 ps
     - +312.8 ps (the register crossing's read path)
   * - cells added / removed / resized / moved
     -
     - 837 / 309 / 27 / 0
   * - nets rerouted
     -
     - 2,211
   * - placed cells
     - 55,495
     - 56,023
   * - registers
     - 8,060
     - 8,105
   * - cell area
     - 7,552.7 um2
     - 7,609.7 um2
   * - wire length
     - 321,053 um
     - 327,615 um
   * - power, workload at 0.909 ns
     - 55.96 mW
     - 56.00 mW
   * - leakage
     - 1.279 mW
     - 1.281 mW
   * - worst data slew at SS
     - 72.9 ps
     - 71.6 ps
   * - static drop, VDD / VSS
     - 1.21% / 1.28%
     - 1.21% / 1.28%
   * - port registers' clock arrival from the mean, ``clk_core`` at SS
     - 12.0 ps
     - 12.0 ps
   * - skew, own check, SS / TT / FF
     - 62.2 / 46.1 / 38.0 ps
     - 62.8 / 46.5 / 38.0 ps
   * - M5/M6 share of clock wire, own check
     - 92.3%
     - 92.3%
   * - SLVT share of cells, own check
     - 3.1%
     - 3.2%

The ECO's own checks, all passed on its database: floorplan (52.1% at
the start, 57.6% placed), clock wire share, SLVT share, skew and clock slew
at every corner in both modes (27.0 ps worst tree pin at SS), scan shift
through all eight chains (chain 2 of 1,167 flops, inverting; chain 7 of
78), the abstract, the functional and shift-mode models with the L's area
and the test of their bad inputs, and the hand-off SDCs within 0.002 ps
of sign-off for every mode and corner, with the test of their bad inputs.

Release runs
------------

With the record committed (436044e), on the same build, side by side at
eight threads each:

.. code-block:: none

   make release-eco1:  SIGNOFF PASS hzc_eco1: 31 passed; not applicable: antenna, levels, faults
   make release:       SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults
