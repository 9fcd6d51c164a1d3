116 ECO 1: the new cells read the release's buffer trees
========================================================

Run 115 left the register crossing's read path 51.9 ps short at SS. Its
path report showed why: the patch connects each new gate to the source of
the signal that it reads, so the whole copied read mux hung on the select
register's own output. Release 1.0 spreads that output through a tree of
five buffers (``place17254`` to ``place17263``), whose loads were the read
mux gates that the patch removed; the sweep then removed the tree, and the
slew repair strung 20 ``BUFx2`` along the new loads (600 ps). In release
1.0 the same path arrives at 495.9 ps and has 395.8 ps to spare.

The stage now lets a new cell read each start signal at the nearest net of
that signal's buffer tree: the net itself or a net that a start buffer
drives from it through buffers alone, with hold and clock buffers left
out. The first sweep keeps the start's buffers, and a second sweep after
the new cells have chosen their nets removes what is left without loads
(``eco/eco1.tcl``, "taps on the start's buffer trees").

Trial 1: taps after the placement
---------------------------------

The stage as committed: each new cell goes to the mean place of its
neighbours as before, and then takes its inputs from the trees. First
round at eight threads on run 112's database, with the patch of run 113:

.. code-block:: none

   ECO 1: 506 cells added, 45 of them flops
   ECO 1: 272 pins of new cells moved to a nearer net of their input's buffer tree
   ECO 1: 308 gates removed
   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0038] Inserted 244 buffers in 81 nets.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 41 instances: 2 up, 0 up match, 0 down, 39 VT
   [INFO RSZ-0032] Inserted 52 hold buffers.
   ECO 1: 27 resized start cells fit in place, 4 go back to their old size
   ECO: 1 route rounds, 3832 nets, 617 s, 0 violations
   ECO: timing after   worst slack max 21.1   tns max 0.0   min 6.6

The worst setup slack is release 1.0's own (+21.1 ps, on a path that the
ECO does not touch). The read path of the crossing arrives at 570.3 ps,
312.7 ps inside its maximum delay (``u_reg_cdc.hold[2]``, from
``u_regs.core_select[0]``), against 935.5 ps in run 115. The slew repair
added 244 buffers where run 115 added 382.

Trial 2: taps inside the placement, not kept
--------------------------------------------

A variant placed each new cell at the mean place of the drivers of its
inputs and the loads of its outputs, taking the taps again after each of
the four placement rounds (six threads):

.. code-block:: none

   ECO 1: 305 gates removed
   [INFO RSZ-0038] Inserted 208 buffers in 68 nets.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   ECO: 1 route rounds, 3770 nets, 733 s, 0 violations
   ECO: timing after   worst slack max 16.7   tns max 0.0   min 3.4

It added fewer buffers but left 4.4 ps less setup and 3.2 ps less hold
slack, so trial 1 was kept.

Second round
------------

``make eco1-views`` at eight threads made the second timing round of the
stage on trial 1's database (the first round was trial 1's own output,
made with the same inputs and thread count as the make rule):

.. code-block:: none

   ECO: timing before  worst slack max 21.1   min 6.6
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO 1: 2 resized start cells fit in place, 0 go back to their old size
   ECO: 1 route rounds, 2670 nets, 516 s, 0 violations
   ECO: timing after   worst slack max 21.1   min 10.0

Sign-off of this build
----------------------

``make signoff-eco1`` at eight threads, then the ECO's own checks on the
same database (``make eco1-layout-checks`` and ``make eco1-sdc-checks``):

.. code-block:: none

   PASS  equiv, frozen, bench (16 of 16), coverage, mutants, crossings,
         gatesim (24 of 24), rtl, slack (36 of 36), electrical (13 of 13),
         clocks, placement, routing, grid, lvs, drc, power, ir, macros,
         structure, sdc, constrained, exceptions, corners, design, size,
         parasitics, lock
   PASS  goals        cells_moved 0 (at most 0), cells_added 837 (at most 1012)
   ERROR rebuilt      build/hzc_eco1/handoff/hzc_slow.lib is empty or is not a file
   ERROR record       runs/signoff.csv has no row for hzc_eco1

``rebuilt`` read the hand-off folder while ``make eco1-layout-checks``,
started beside it, copied the views into it again through the phony
target ``eco1-views``; ``make release-1.1`` starts the two side by side
too. The folder is now filled once, behind a stamp. ``record`` needs the
recorded run.

Figures of ``hzc_eco1`` (sign-off) beside release 1.0 (run 112):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 112)
     - ECO 1 (run 116)
   * - setup, ``func`` at SS
     - +21.1 ps
     - +21.1 ps (the same path)
   * - hold, ``func`` at FF
     - +8.1 ps
     - +10.0 ps
   * - cells added / removed / resized
     - 
     - 837 / 309 / 27
   * - nets rerouted
     - 
     - 2,211
   * - placed cells
     - 55,495
     - 56,023
   * - cell area (sign-off)
     - 7,552.75 um2
     - 7,609.65 um2
   * - power, workload at 0.909 ns
     - 55.96 mW
     - 56.00 mW
   * - skew (own check, SS / TT / FF)
     - 62.2 / 46.1 / 38.0 ps
     - 62.8 / 46.5 / 38.0 ps
   * - worst clock tree pin slew at SS
     - 27.0 ps
     - 27.0 ps
   * - M5/M6 share of clock wire above the leaves
     - 92.3%
     - 92.3%
   * - SLVT share of cells
     - 3.1%
     - 3.2%

The own checks passed: floorplan (57.6% placed over the L; the check now
leaves the fillers of a routed database out, and reads routed wires shape
by shape, since the wire's bounding box and the wire decoder's end code do
not serve from Tcl in this OpenROAD), clock wire share, SLVT share, skew
and clock slew at every corner in both modes, scan shift through all eight
chains (chain 2 with 1,167 flops and an odd inversion count, chain 7 with
78), the abstract, the functional and shift-mode models with the L's area
and the test of the shift-mode models' bad inputs, and the hand-off SDCs
within 0.002 ps of sign-off's slack for every mode and corner.
