130 ECO 3: first builds on releases 1.2 and 2.1
===============================================

ECO 3 (``eco3/rtl.patch``) made on the routed databases of release 1.2 and
release 2.1 that the build folder held from commit 9721a7f, at eight
threads each, side by side (``make eco3-views`` and ``make LEVEL=hzc_1200
eco3-views``), then signed off at seven threads each without a record.

The first form synchronized ``reg_ack`` into ``clk_core`` and kept the
limit on ``core_write & (acknowledge | port_acknowledge_seen)``, two flops.
It routed clean on both levels (first round +21.1 and +3.1 ps setup,
+10.0 and +9.6 ps hold). The design review of the change (Design review
of hzc, ECO 3 review, F1) then showed a gap: the core's acknowledge and
the synchronized ``reg_ack`` only meet where the two synchronizers see
their common ``clk_reg`` edge at most one core edge apart. With
``reg_ack``'s wire 880 ps long, inside the SDC's one-core-period bound, an
Icarus case at 0.833 ns set the limit to 1,024 in that gap, and the
formal model with a skewed synchronizer failed:

.. code-block:: none

   crossing_formal: limit_undelayed FAIL     (the first form, skewed wire)
   crossing_formal: limit_skew PASS          (the final form, skewed wire)

We stopped both builds in their second round. The final form keeps the
core's acknowledge one more cycle (``acknowledge_delayed``), a third flop,
and both levels were built again from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.2
   * - changed endpoints, new registers
     - 14, 3
     - 14, 3
   * - patch cells (gates, flops), start gates removed
     - 10, 3; 13
     - 9, 3; 11
   * - repair cells
     - 7 slew and 2 hold buffers
     - 3 slew and 2 hold buffers
   * - cells added (sign-off ``goals``, bound)
     - 22 (26)
     - 17 (24)
   * - start cells moved or resized
     - 0
     - 0
   * - setup at SS, start and after the ECO (ps)
     - +20.7, +21.0
     - +3.3, +3.3
   * - hold at FF, start and after the ECO (ps)
     - +10.0, +10.0
     - +10.0, +10.0

The development sign-off at that time bounded the added cells at 24 and
26, from the cone patch's summary with the levels swapped; the bounds now
count the ECO stage's own patch cells. Every other check passed on both
levels, and ``record`` failed for want of a row:

.. code-block:: none

   SIGNOFF FAIL hzc_eco3 (not signed off): 30 passed; failed: record
   SIGNOFF FAIL hzc_1200_eco3 (not signed off): 30 passed; failed: record

All three flops join scan chain 2 on both levels, which grows by three
and no longer inverts. The wires into the two first stages at SS, from
the ``clk_reg`` flop's clock pin:

.. code-block:: none

   release 1.3  u_request_sync.stage1/D 105.9 ps   u_port_acknowledge_sync.stage1/D 130.9 ps
   release 2.2  u_request_sync.stage1/D 103.5 ps   u_port_acknowledge_sync.stage1/D 114.2 ps

Tests on the sources of ECO 3 and, as the failing reference, of ECO 2:

.. code-block:: none

   tests/eco3 on ECO 3's sources: 20 runs pass, ECO3 PASS
   tests/eco3 on release 1.2's sources: ECO3 FAIL
     pairs-0.909-acknowledge: read 02 right after write 06 (phase 0.363 ns)
       acknowledged 8 clk_reg cycles after reg_req, more than seven
   tests/eco2 on ECO 3's sources: ECO2 PASS

The formal model's 15 tasks, run once side by side with both builds (15
minutes at four and then eight jobs), gave every expected verdict but one:
the cover of a reset without a write after a new value had been written
(``before_fall_cover``) found no trace within its 150 steps. Run alone
with 260 steps it reached the cover at step 164 in 30 minutes, so the task
now searches 180 steps and runs only when named. ``before_fall_skew``,
whose skewed wire may also be as fast as the request's, stands in the
default list for ``before_fall_mended``, which took 27 minutes.
