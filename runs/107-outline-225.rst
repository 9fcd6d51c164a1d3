107 Closure at W = 225 um
=========================

Run 107 took RTL 453a989 from synthesis to GDS in ``build/hzc`` with
``make views`` at eight threads, at the frozen outline of W = 225 um
(168.75 um tall, notch 90 x 84.375 um), with ``scan_en`` timed in
``shift``, the technology set-up derived from the kit, the abstract cut to
the L and the timing models carrying the SDC's derates. Then
``signoff run signoff/hzc.toml --record`` judged it, and the own layout
scripts ran on ``final.odb``.

.. code-block:: none

   floorplan        utilization 52.0% at the start (target 52.0 +- 0.5), of 28678 um2
   placement        port buffers added: 209      worst slack max -22.6 (ideal clocks)
   clock tree       after repair worst slack max 4.8   min 8.8   7005 hold buffers
   global route     0 overflow   worst slack max -29.8   min -3.9
                    Inserted 1866 buffers in 928 nets.   (25% slew margin)
                    after repair worst slack max 14.2   min 9.0
   detailed route   Number of violations = 0.   elapsed time = 00:30:19
   fill, extracted  worst slack max 11.8   min 2.8
   ECO              2 slew buffers, 273 hold buffers, 3191 nets routed again,
                    1 route round, 1416 s, 0 violations
                    worst slack max 11.2   min 9.9
   sign-off         SIGNOFF FAIL hzc (not signed off): 24 passed;
                    failed: crossings, record; open: bench, coverage, mutants, gatesim

The first attempt stopped in placement, because ``place_macro`` puts a
macro's y on a 48 nm grid and the bank row's top edge came 18 nm above the
core. The banks are now rounded down to that grid like the level-1 macro.

The floorplan check now holds the starting utilization to 52 +- 0.5% and
takes it from the scan-inserted database (``2_floorplan.odb``). On the
placed database it had subtracted the repair's cells, but the repair also
resizes netlist cells, so the placed W = 225 um block read 51.3% there
against 52.0% after scan. On the W = 222 um floorplan, rebuilt to scan
insertion with that outline in the settings, the check fails as it should:

.. code-block:: none

   utilization    FAIL 53.5% at the start (target 52.0 +- 0.5), 55.8% placed (at most 70), of 27876 um2
   floorplan check FAILED: utilization

What moved from W = 222 um: the bank row rose by 2.4 um with the north
edge (y 80.16 to 82.56), the level-1 macro followed the inner corner (from
131.00, 38.98 to 132.84, 40.08), the east survivor pair moved east by
2.97 um, and the west pair stayed. The input strip between the bank row
and the notch widened from 21.96 to 23.80 um. The pins were spread again
over the longer edges by the same rules.

The two sign-off failures were in the configuration, not the layout. With
``scan_en`` free in ``shift``, sign-off now searches that mode for
crossings, and the reset entry named ``func`` alone, so both reset pins
showed as unlisted there. The entry now names both modes, and a crossings
run on the same build passed. The record row was pending while this run
wrote the figures, and a pending row that nothing fails under is itself a
failure. The open items are the 16-draw case of the review run and the
checks that need every bench run to pass (Design review of hzc, Tests added
at layout closure).

Timing the enable in ``shift`` first gave -5.08 ns on the W = 222 um block,
because an input delay against ``clk_reg`` fell under the functional
``clk_reg`` to ``clk_core`` bound of 909 ps. It is now timed from the mean
``clk_core`` arrival only. Its hold was -12.1 ps there at one SE pin near
the port, which the flow's hold repair now sees. The enable tree is a
buffered line of about 1.9 ns to its far sinks, well inside the shift
period, and its worst pin is the worst data slew of the block (75.9 ps at a
clock gate's SE pin, against 80).

.. list-table::
   :header-rows: 1

   * - figure
     - run 106 (W = 222 um)
     - run 107 (W = 225 um)
   * - setup, worst mode and corner
     - +8.3 ps (func SS)
     - +11.2 ps (func SS)
   * - hold, worst
     - +9.7 ps (FF)
     - +9.9 ps (FF)
   * - setup, shift SS (now with ``scan_en`` timed)
     - +415.8 ps
     - +400.9 ps
   * - clock skew (sign-off), port skew
     - 34.5 ps, 17.9 ps
     - 29.5 ps, 14.9 ps
   * - clock slew, worst clock pin at TT
     - 34.2 ps
     - 23.5 ps
   * - data pins over 80 ps
     - 0, worst 75.4 ps
     - 0, worst 75.9 ps
   * - static drop VDD / VSS
     - 1.67% / 1.37%
     - 1.19% / 1.22%
   * - placed cells, cell area
     - 55,703, 7,550 um2
     - 56,158, 7,586 um2
   * - die area
     - 36,963 um2
     - 37,969 um2
   * - power, workload (estimate)
     - 55.8 mW
     - 56.0 mW

The short arm's east half, above the east survivor pair, stays mostly
empty in the placement and routing pictures. The logic that feeds the
survivor banks sits by the mask pins and the level-1 macro, and the east
pair's pins face each other across their 20 um channel, which holds their
drivers. No worst path of any mode or corner reaches the east pair (the
worst setup path runs from ``u_slice2.older_select[4]`` to a stage-3 row
flop of slice 2 in the long arm), so nothing was moved, and the free area
serves the router and the repair buffers.
