101 Designed tree to GDS and whole sign-off
===========================================

We took the placed database of run 008 (RTL 453a989, placed WNS -36.1 ps),
the same one that run 009 took through the tool's tree, to GDS with
``flow/clock.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` at commit
de4b077, six threads, and streamed it with ``scripts/stream_gds.sh``. Then
``signoff run signoff/hzc.toml -D build=... --out build/signoff_full -j 6``
judged it, and the project's own scripts ran on the same database.

.. code-block:: none

   clock tree   754 leaf and branch buffers, 209 delay buffers, 9m42s
   after repair worst slack max 5.9   min 7.8   6067 hold buffers
   global route worst slack max 2.1   min 9.8   no overflow
   detail route Number of violations = 0.   Found 0 net violations.  37m52s
   fill         Placed 373110 filler instances.
   sign-off     SIGNOFF FAIL hzc (not signed off): 24 passed; failed: slack, clocks;
                open: ir, electrical, record

The first routing attempt stopped when detailed routing began, on ``-bottom_routing_layer``,
which this OpenROAD refuses (DRT-0509); the layer range comes from
``set_routing_layers`` alone now. One rib driver on the east channel got no
tap north of the spine and stayed in the netlist with no load. The own
checks first refused to run on its unrouted net, and ``flow/clock.tcl`` now
removes such drivers (commit a19ac2d). This database still holds that one
buffer.

The tree did what run 009's could not. Sign-off reads 36 ps of clock skew,
16 ps of port skew and 28 ps of clock slew, so the clocks check passes, and
hold passes at every corner. What failed under ``clocks`` were the pending
rows of run 009 that no longer match anything.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009, tool's tree
     - run 101, designed tree
   * - setup, func SS (sign-off)
     - -29.4 ps, 210 endpoints
     - -2.6 ps, 3 endpoints
   * - hold, worst corner (sign-off)
     - -0.6 ps
     - +0.9 ps (FF)
   * - port skew, clk_core SS (sign-off)
     - 48.0 ps
     - 16.3 ps
   * - clock skew, every sink, SS (own check)
     - 82.8 ps
     - 62.7 ps
   * - clock latency SS, earliest to latest sink (own check)
     - 190 to 273 ps
     - 226 to 288 ps
   * - hold buffers after the tree
     - 10,004
     - 6,067
   * - data pins over 80 ps at SS (sign-off)
     - 214
     - 151
   * - static drop VDD / VSS
     - 2.71% / 2.78%
     - 2.99% / 2.90%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0 (26,004 markers in stock rules)

The own scripts on this database:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - clock skew, clk_core (limit 80 ps)
     - 62.7 ps
     - 46.5 ps
     - 38.3 ps
   * - clock slew, worst tree pin, func and shift (limit 50 ps)
     - 27.0 ps
     - 18.5 ps
     - 15.9 ps
   * - clock wire above the leaf level on M5/M6 (target 90%)
     - 92.8%
     -
     -
   * - SLVT share (limit 25%)
     - 2.2%
     -
     -
   * - scan shift, 8 chains at 100 MHz
     - pass
     -
     -

The earliest sink is level-0 bank 0's clock pin, aimed 20 ps early, and
the latest an input-queue flop. The clk_reg tree has one leaf net, so its
56 sinks see the same edge.

What stays open: setup misses by 2.6 ps on three paths from
``u_slice2.older_select[3]`` to stage-3 row flops; 151 data pins run over
80 ps at SS, the worst on a select net of 27 pins (``net15579``) that read
within the limit at global route; ``mask_ready``, ``rst_core_n`` and
``rst_reg_n`` have no input buffer; the static drop is 3.0% against 2%,
worst beside the survivor banks' clock drivers at (77, 43), with the grid
fed over only 10 M9 pin shapes. The ECO stage takes the first two on this
database (run 102).
