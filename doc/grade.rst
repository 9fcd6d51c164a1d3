Speed grade hzc_1200
====================

The speed grade ``hzc_1200`` is release 1.1's function closed at 1.2 GHz
(``clk_core`` 0.833 ns at SS) as a new layout in the same notch of the
raster engine, with the same pins. The product that runs the raster front
end at 1.2 GHz ships in the cockpit controller too, so the grade keeps
every target of the automotive grade: the +6% aging derate at SS, hold
without aging credit, 80 ps data and 50 ps clock transitions, the M5/M6
clock trunks and at most 25% SLVT cells. Release 1.0 and release 1.1 build
and sign off as before. The grade ships as release 2.0.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - ``hzc_1200``
   * - core clock at SS 0.63 V 100 C, aging derate +6%
     - 0.909 ns
     - 0.833 ns
   * - setup and hold uncertainty
     - 27 and 8 ps
     - 27 and 8 ps
   * - primitive input and ``prim_ready``, from the mean register clock
     - 365 ps
     - 365 ps
   * - mask output and ``mask_ready``
     - 455 ps
     - 455 ps
   * - register port on ``clk_reg`` (250 MHz)
     - 1.6 ns
     - 1.6 ns
   * - shift clocks, ``scan_en`` timed in ``shift``
     - 100 MHz
     - 100 MHz
   * - data and clock transition
     - 80 and 50 ps
     - 80 and 50 ps
   * - skew, SRAM clock pins included
     - 80 ps
     - 80 ps
   * - clock wire above the leaf level on M5 and M6
     - at least 90%
     - at least 90%
   * - SLVT cells
     - at most 25%
     - at most 25%
   * - static drop per rail
     - 2%
     - 2%
   * - macro power for the drop (level 0, survivor, level 1)
     - 1.2, 0.7, 0.4 mW
     - 1.31, 0.77, 0.44 mW
   * - outline, ports, pins and pin order
     - W = 225 um
     - as release 1.1
   * - starting utilization
     - 52 +- 0.5%
     - 52 +- 0.5%, same outline
   * - read to write, both levels
     - 6 cycles
     - 6 cycles
   * - test and update rate per lane
     - 1.0 and 0.5
     - at least 0.99 and 0.495

The port budgets keep their picoseconds because the neighbours'
clock-to-output and wire do not shrink with our period. At 0.833 ns the
primitive input therefore keeps 833 - 365 - 27 = 441 ps before the clock
arrival, 76 ps less than at 1.1 GHz, and the mask output 351 ps.

Sources and constraints
-----------------------

The grade's sources are release 1.0's RTL, bench and specification with
ECO 1's patches (``eco/rtl.patch``, ``eco/bench.patch``,
``eco/spec.patch``), the grade's clock period in the interface document
(``grade/spec.patch``) and the grade's own timing patch
(``grade/timing.patch``, applied where present), made by ``make grade-src``
in ``build/hzc_1200/src``. The grade's design file is release 1.0's with the
file lists, the core clock (0.833 ns) and the flow's SDC changed, so every
bench run, seed and time-out stays. The bench is release 1.1's and is not
changed for the grade.

The mode SDCs in ``constraints/hzc_1200`` are release 1.0's with every use
of the core period (the clock, the scan ports' 40% share and the bounds of
the reset pin and the crossings) at 833 ps. ``scripts/grade_sdc.py`` writes
them, and the build stops where the committed copies differ from its output.

The stages are release 1.0's flow scripts run for the level ``hzc_1200``
(``make LEVEL=hzc_1200 ...``), in ``build/hzc_1200``. The flow differs in
one step: the grade repairs setup at the end of placement, with SLVT
allowed, before the clock tree is built.

Area budget
-----------

The outline is fixed, so the starting utilization must stay in the
floorplan check's band of 52 +- 0.5% of the 28,678 um2 core. We measured
the start at the first synthesis at 0.833 ns, before any RTL change:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist after scan insertion, with taps and macros
     - cells
     - area
     - utilization
   * - release 1.0 (run 117)
     - 40,660
     - 14,927.4 um2
     - 52.05%
   * - ``hzc_1200``, first synthesis (run 118)
     - 40,018
     - 14,871.3 um2
     - 51.86%
   * - ``hzc_1200`` with the timing hunk (runs 121 and 124)
     - 40,625
     - 14,929.9 um2
     - 52.06%
   * - top of the band
     -
     - 15,056.0 um2
     - 52.5%

The cell counts are synthesis's, before scan. The ABC script that synthesis
uses maps for delay without reading the period, so synthesis at 0.833 ns
gives the same netlist as ECO 1's synthesis at 0.909 ns (40,018 cells,
5,369.9 um2). It is smaller than release 1.0's because the mapper took other
structures once ECO 1's logic was in. The grade has 184.7 um2 of room for
RTL changes. The trial below needed none. The first full pass then asked
for one timing hunk (Cycle 1 below), which changes the source of four
enables and adds no logic of its own. The mapper nevertheless took other
structures elsewhere, and the netlist grew by 607 cells and 58.6 um2,
which leaves 126.1 um2 below the band's top.

Timing by stage
---------------

``scripts/stage_paths.tcl`` times a database at SS at 0.833 ns and
``scripts/stage_table.py`` groups every endpoint within 200 ps of failing by
pipeline stage (rules in ``grade/stages.txt``, cycles as in the Pipeline
section of the plan of hzc). The table gives the worst slack in ps and the
number of endpoints below zero. A placed database is timed with ideal
clocks and wires estimated from placement; release 1.1's routed database
with its extracted wires and propagated tree.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - stage
     - release 1.1 routed, at 0.833 ns (run 117)
     - release 1.0 placed, at 0.909 ns (run 117)
     - ``hzc_1200`` placed, before repair (run 118)
     - ``hzc_1200`` placed, after setup repair (run 118)
     - lever
   * - 0: walker issue, coarse thresholds
     - -35.5 (21)
     - +73.4
     - -120.1 (20)
     - +26.6
     - buffering of the mode bits
   * - 1: level-1 data, coarse test, level-0 enables
     - -38.8 (6)
     - -65.4 (4)
     - -154.1 (9)
     - -13.9 (2)
     - bank enables from a register (timing hunk)
   * - 2: level-0 data into read registers, match vector, lane controls
     - +130.2
     - above +200
     - above +200
     - above +200
     - room to take logic
   * - 3: forwarding select, tile tests, merge
     - -54.9 (499)
     - -43.4 (109)
     - -111.5 (508)
     - -4.9 (66)
     - sizing, SLVT on the cone, early cycle-2 launch
   * - 4: level-1 reduction, first stage
     - -52.2 (37)
     - +83.3
     - +0.6
     - +0.6
     - sizing
   * - 5: level-1 reduction, second stage, mask OR
     - +5.1
     - above +200
     - +59.4
     - +59.4
     -
   * - 0 and 6: level-1 address, enable, write data, valid bits
     - +106.4
     - above +200
     - +76.7
     - +76.7
     -
   * - 7: level-0 write, valid bits
     - +42.4
     - +187.1
     - above +200
     - above +200
     -
   * - 3 to 7: stage registers, write-hold register, stage clock-gate enables
     - +179.5
     - above +200
     - above +200
     - above +200
     -
   * - slot reservation and stage valid bits
     - +177.5
     - above +200
     - above +200
     - above +200
     -
   * - primitive input and input queue
     - +85.2
     - +137.1
     - +48.3
     - +87.1
     -
   * - mask unit and survivor banks
     - -47.8 (6)
     - +18.7
     - -81.5 (11)
     - +3.7
     - sizing
   * - sweep
     - +9.4
     - +75.8
     - -47.5 (5)
     - +37.5
     -
   * - mask output queue and interface
     - -49.2 (175)
     - +77.3
     - +16.1
     - +16.1
     - sizing, output registers near the south pins
   * - register port and crossing
     - +46.3
     - above +200
     - above +200
     - above +200
     -
   * - reset synchronizers and scan ports
     - above +200
     - above +200
     - above +200
     - above +200
     -

Release 1.1's routed figures come from a tree and a repair made for
0.909 ns, so they say which paths are long, not what a layout made for
0.833 ns gives. Release 1.0's placed database timed at 0.833 ns reads
-119.4 ps on stage 3 and -141.4 ps on stage 1.

Cycle 3
~~~~~~~

Cycle 3 holds a one-cycle recurrence. The stage-3 register feeds the next
block's merge as the d = 1 forwarding source, so the merge cannot move into
cycle 4: a same-block update one cycle behind would merge onto an unmerged
value and write a wrong depth. The recurrence itself (``stage3_row``
through the recent-source mux and the lane back to ``stage3_row``) keeps
about 74 ps at placement, though. The worst paths start at the
older-source select, a register loaded in cycle 2, and run through the
select buffers (144 ps for 128 bits before repair), the 6:1 mux, the
16-bit comparisons, the pass decision and the merge mux into
``stage3_row`` and ``pass_bits``.

The physical levers nearly close it at placement. The setup repair at the
end of placement resized 476 cells (411 of them to SLVT), added 271
buffers, removed 243 and cloned 5 gates, and reached -4.9 ps with 403 SLVT
cells in all (0.8% of cells), for no measurable area. The clock tree can
launch the cycle-2 registers early, since cycle 2 keeps more than 190 ps.
Capturing ``stage3_row`` late does not help, because stage 4 reads it with
only +0.6 ps to spare.

Had the levers fallen short, the cycle-2 registers would have been the
place for a restructuring. The five older sources are one stage earlier in
cycle 2, so the 5:1 older-source select can be made there and loaded into
the read register at edge 2, with no flops added. A copy of the select in
each lane, loaded like the recent-source copies, would instead cut the
select's fan-out from 128 to 32 bits for 60 more flops (about 21 um2).
Merging with each forwarded source before selecting would repeat the lane
logic five times and does not fit the area budget. None of them is needed,
and each would be an architecture change for review.

Cycle 1
~~~~~~~

The level-1 macro's read data runs through two 17-bit magnitude
comparisons to the enables of all four level-0 banks, across the inner
corner. With ideal clocks it misses by 13.9 ps after repair. This path
starts and ends on SRAM clock pins, so the tree's common lead of the SRAM
clocks (``sram_lead`` in ``flow/clock.tcl``, 20 ps ahead of the flops) gives
it nothing. Mapping leaves the comparisons as a ripple of majority gates
(about 230 ps at SS), since the mapper sees no late arrival on the macro's
outputs.

The first full pass (run 119) routed it at -27.3 ps into
``u_sram_l0.u_bank1/ce_in``, and the timing ECO made it -35.9 ps: it is the
only path left in cycle 1. A lead of 20 ps for the level-1 macro alone
gained 16 ps at the tree but took the skew at the tree from 66.7 to
76.1 ps, too close to the 80 ps target to keep. So the grade takes the
architecture's fallback. The banks read every block that asks for level 0,
and the coarse result cancels only the load of the read register, the
merge and the writes (``grade/timing.patch``). The enables then come from
the ``read_pending`` register, and cycle 1 keeps only paths from the
level-1 macro to flops. Function is unchanged, the hunk adds no cells, and
a coarse-culled block costs one level-0 read. A read slot is reserved at
issue, before the coarse result is known, so the extra read never meets a
write.

Loop latency
~~~~~~~~~~~~

No stage is added, so both levels still read, merge and write in 6 cycles,
and the bench's workload run keeps the rates (1.0 and 0.5 tile per lane per
cycle on the grade's sources, run 118).

Closure
-------

With the bank-enable hunk the grade routed with every stage positive (run
121), and the configuration rebuilt at eight threads gave the same
database (run 123). The timing ECO then took setup from +2.1 to +3.6 ps and
hold from +2.8 to +9.8 ps. The per-stage table of the routed database
(extracted, propagated tree, SS):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - run 119, first pass
     - run 121, routed
     - worst path in run 121
   * - 1: level-1 data, coarse test, level-0 enables
     - -27.3 (4)
     - +29.5
     - level-1 data into a slice's ``read_load``
   * - 3: forwarding select, tile tests, merge
     - -1.2 (1)
     - +2.1
     - ``u_slice1.older_select`` into ``stage3_row``
   * - 4: level-1 reduction, first stage
     - +10.0
     - +15.1
     -
   * - mask unit and survivor banks
     - +43.8
     - +11.7
     - walker mode bit into a survivor bank's enable
   * - mask output queue and interface
     - -9.9 (31)
     - +19.0
     - ``mask_ready`` into ``mask_bits``

The release run (run 124, ``make release-2.0`` at eight threads from a
clean checkout) gave the same database. Sign-off said SIGNOFF PASS with
every check in both modes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - slack (ps)
     - release 1.1, func
     - ``hzc_1200``, func
     - release 1.1, shift
     - ``hzc_1200``, shift
   * - setup at SS with aging
     - +21.1
     - +3.6
     - +312.8
     - +369.1
   * - setup at TT
     - +125.5
     - +102.5
     - +489.4
     - +506.4
   * - setup at FF
     - +177.2
     - +143.8
     - +588.9
     - +584.5
   * - hold at SS
     - +23.3
     - +23.3
     - +23.3
     - +23.3
   * - hold at TT
     - +14.4
     - +14.2
     - +14.4
     - +14.2
   * - hold at FF
     - +10.0
     - +9.8
     - +10.0
     - +9.8

The grade costs 6.9% SLVT cells against release 1.1's 3.2%, and 60.5 mW of
workload power at TT against 56.0 mW, with 1.31 mW of leakage against
1.28 mW.

