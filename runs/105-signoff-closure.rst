105 New grid, port buffers and margins to GDS
=============================================

Run 105 took RTL 453a989 from synthesis to GDS in ``build/hzc`` with
``make views`` at eight threads, with the grid of run 103, a buffer at every
switching port, repair margins at global route, the extraction that matches
sign-off's, and the ECO stage of run 104 between fill and GDS (flow as at
commit dadeb42). Then ``signoff run signoff/hzc.toml`` judged the result
and the own layout scripts ran on ``final.odb``.

.. code-block:: none

   placement        port buffers added: 217      worst slack max -15.0 (ideal clocks)
   clock tree       after repair worst slack max 6.6   min 7.2   6377 hold buffers
   global route     worst slack max -17.4   min -2.7
                    Inserted 1954 buffers in 965 nets.   (25% slew margin)
                    after repair worst slack max 11.2   min 9.6
   detailed route   Number of violations = 0.   elapsed time = 00:20:21
   fill, extracted  worst slack max 13.1   min 2.5   1 slew violation (scan_out[2])
   ECO              8 slew buffers, 301 hold buffers, 3331 nets routed again,
                    1 route round, 1225 s, 0 violations
                    worst slack max 11.9   min 9.7
   sign-off         SIGNOFF FAIL hzc (not signed off): 25 passed;
                    failed: ir, slack, electrical; open: record

Every check that judged the layout passed. What failed were the pending
rows of run 101, which matched nothing any more, and the record, which had
no figures yet. Both are fixed in the files since (the rows are gone, and
run 106 recorded the figures).

The slew margin at global route cost 1,954 buffers and took setup from
-17.4 to -96.7 ps before timing repair, which then closed it with 263
resizes (228 of them to SLVT) and 35 buffers. The extraction at the fill
stage read exactly what sign-off reads, so the ECO needed only the one
port slew and the 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 101
     - run 105
   * - setup, worst mode and corner (sign-off)
     - -2.6 ps
     - +8.3 ps (func SS)
   * - hold, worst (sign-off)
     - +0.9 ps
     - +9.7 ps (FF)
   * - data pins over 80 ps
     - 151 at SS
     - 0 (worst 75.4 ps at SS)
   * - ports without a buffer
     - 3
     - 0
   * - static drop VDD / VSS
     - 2.99% / 2.90%
     - 1.67% / 1.37%
   * - clock skew at ports, clk_core SS (sign-off)
     - 16.3 ps
     - 17.9 ps
   * - placed cells, cell area
     - 53,434, 7,346 um2
     - 55,703, 7,550 um2
   * - power, workload (estimate)
     - 55.4 mW
     - 55.8 mW

The own scripts on ``final.odb``:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - clock skew, clk_core, every sink (limit 80 ps)
     - 62.5 ps
     - 46.3 ps
     - 38.2 ps
   * - clock slew, worst of 10,350 tree pins, func and shift (limit 50 ps)
     - 27.0 ps
     - 18.5 ps
     - 15.9 ps
   * - clock wire above the leaf level on M5/M6 (target 90%)
     - 91.4%
     -
     -
   * - SLVT share (limit 25%)
     - 2.7%
     -
     -
   * - scan shift, 8 chains
     - pass
     -
     -

Each script's bad case failed as it should in the same session.
