115 ECO 1: the stage with the at_limit flag
===========================================

``make eco1-views`` at eight threads on run 112's database, with the RTL
of ECO 1 of hzc and the patch of run 113, attempt i (the patch step was
given that attempt's result, which ``make`` would otherwise find again).

.. code-block:: none

   ECO 1: 506 cells added, 45 of them flops
   ECO 1: 329 gates removed
   ECO 1: 872 nets with new pins keep the placement estimate
   [INFO RSZ-0038] Inserted 382 buffers in 104 nets.
   [INFO RSZ-0051] Resized 45 instances: 5 up, 0 up match, 0 down, 40 VT
   [INFO RSZ-0032] Inserted 44 hold buffers.
   ECO 1: 20 resized start cells fit in place, 6 go back to their old size
   ECO: 1 route rounds, 3947 nets, 656 s, 0 violations
   ECO: timing after   worst slack max -51.9   tns max -66.7   min 7.6

The chains gained the new flops: chain 2 holds 1,167 flops (odd
inversions) and chain 7 holds 78. The patch and the repair add 938 cells,
within the goal of 1,012 that ``signoff/hzc_eco1.toml`` sets.

The full test is no longer on a failing path. Two endpoints miss setup at
SS on the routed block:

* ``u_reg_cdc.hold[2]``, -51.9 ps against the crossing's maximum delay:
  the read select ``u_regs.core_select[1]`` reaches the copied read mux
  through a chain of 20 ``BUFx2`` cells (``load_slew27763`` to
  ``load_slew27783``, 600 ps) that the slew repair strung along the new
  mux gates. The patch places each new gate at the mean place of what it
  connects to, and the read mux's gates connect the register port's
  select, on the west edge, with the counts in the core.
* ``u_mask_unit.spilled[31]``, -14.8 ps: the spill count's carry chain,
  rebuilt with the new enable.

Both were met on the placement estimate (+16.8 ps), so the miss comes from
the routed wires of the new nets.

Sign-off of this database
-------------------------

``signoff run signoff/hzc_eco1.toml`` on this build (views not committed,
so ``rebuilt`` could not run):

.. code-block:: none

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement, routing, grid, lvs, power, ir, macros, structure, sdc, constrained, exceptions, corners
   FAIL  electrical   slew/func/SS: 7 pins over; worst eco1_cell_432/A2 0.1059 ns (at most 0.08)
   FAIL  slack        setup/func/SS: -0.051879 ns, u_regs.core_select[1]$_DFFE_PP_/QN to u_reg_cdc.hold[2]$_SDFFCE_PN0P_/D
   FAIL  clocks       slew/func/TT: 52.356 ps (at most 50), u_regs.core_write_data[0]$_DFFE_PP_/CLK; 11 of 8105 pins over
   ERROR rebuilt      there is no file views/release_1.1/hzc.lef

The patched netlist is proved equivalent to the resynthesized RTL, the
frozen table holds (no start cell moved; the removed gates, the new flops
and the renamed register are the listed exceptions), and the patched bench
passes on both netlists. The clock slew miss comes from the clock step of
``eco/eco1.tcl``: it hung eleven of the new ``clk_reg`` flops on the leaf of
the nearest flop, which already had 14 sinks. The step now gives a leaf new
flops only up to the sinks of the start tree's largest leaf (20); with the
four ``clk_reg`` leaves at 10 to 14 sinks, the 22 new ones spread over
them. That change has been applied to the database alone and not yet
routed or signed off.

Second timing round
-------------------

Release 1.0's timing ECO was run once more on this database by hand
(flow/eco.tcl at six threads, with the start-cell step), repairing on the
extracted parasitics of the first round:

.. code-block:: none

   ECO: timing before  worst slack max -51.9   min 1.8
   [INFO RSZ-0038] Inserted 13 buffers in 7 nets.
   [INFO RSZ-0051] Resized 13 instances: 4 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO: 2680 nets to route again
   ECO: timing after   worst slack max -6.5   min 10.0

It left ``u_reg_cdc.hold[2]`` at -6.5 ps against the crossing's maximum
delay, and ``u_mask_unit.spilled[30]`` and ``[31]`` at -1.8 and -0.2 ps.
The ECO stage of ``eco/eco1.mk`` now makes these two rounds; that make rule
has not been run yet. The read mux's place is the next thing to change:
its gates should sit by the hold register, in the core, so that only the
select crosses the distance.

Placement by the loads
----------------------

A trial placed each new gate at the mean place of the cells that its
outputs drive, so that the read mux would sit by the hold register (first
round only, eight threads):

.. code-block:: none

   [INFO RSZ-0038] Inserted 480 buffers in 110 nets.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   ECO: 1 route rounds, 4062 nets, 629 s, 0 violations
   ECO: timing after   worst slack max -35.7   tns max -47.6   min -1.6

The read mux still missed the crossing's maximum delay (``hold[23]`` at
-35.7 ps, ``hold[24]`` at -11.0 ps), hold went to -1.6 ps, and the cells
added came to 1,031, over the goal of 1,012. The change was not kept. The
crossing's read path needs its own treatment: the select bits cross once
to a mux by the hold register, as release 1.0's did, and the patch should
keep release 1.0's mux gates where their function allows.
