120 Speed grade hzc_1200: level-1 macro clock ahead of the banks
================================================================

The review of the grade's plan (finding G5) showed that the common lead of
the SRAM clocks gives the cycle-1 path nothing, since both of its ends are
SRAM clock pins. This run gave the level-1 macro's tap a target 20 ps
earlier than the other SRAMs' and rebuilt the tree on run 118's placement
(six threads). It was stopped after the tree.

.. list-table::
   :header-rows: 1

   * - at the tree, placement estimates
     - run 119
     - run 120
   * - worst setup after the tree's repair
     - -41.0 ps
     - -24.9 ps
   * - level-1 macro clock pin (late, SS)
     - 385.9 ps
     - 369.6 ps
   * - clk_core sinks, earliest to latest
     - 66.7 ps
     - 76.1 ps

The lead gained 16 ps, and the level-1 macro became the earliest sink. The
skew at the tree rose to 76.1 ps against the 80 ps target, with run 119's
routed skew 1.7 ps above its tree figure, and the path would still have
been about 11 ps short once routed. The lead was not kept; the grade takes
the architecture's fallback for cycle 1 instead (run 121).
