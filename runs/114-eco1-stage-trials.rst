114 ECO 1: the stage on the routed database
===========================================

The ECO stage is release 1.0's timing ECO (flow/eco.tcl) with two hooks:
``eco/eco1.tcl`` applies the patch of run 113 once the incremental global
route has started, and ``eco/eco1_hold_places.tcl`` runs between the repair
and the legalizer. Trials ran by hand on run 112's database, at six or
eight threads.

Start cells held as they are
----------------------------

The first trial set ``dont_touch`` on every start cell, so that the repair
could neither resize nor move them:

.. code-block:: none

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_57495_/A2' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _27663_

A net that the patch gave more loads can only be buffered by moving some of
its load pins, and those were start cells. ``dont_touch`` went. The repair
may now resize start cells; ``eco1_hold_places.tcl`` keeps a resized one in
place, locked, where its new size overlaps no other start cell, and gives
it back its old size where it would, since the legalizer would move it.
Before that, the edits had left nets marked for a new estimate, and the
repair stopped at once:

.. code-block:: none

   [ERROR EST-0104] inconsistent parasitics state

The patch step now estimates every net again from placement and reads the
release's SPEF back for the nets that kept their pins, leaving the
estimate on the nets whose pins it changed (a filtered copy of the SPEF,
``6_final_kept.spef``).

Trial with attempt e of run 113
-------------------------------

.. code-block:: none

   ECO 1: 671 cells added, 44 of them flops
   ECO 1: 573 gates removed
   ECO 1: 1287 nets with new pins keep the placement estimate
   [INFO RSZ-0038] Inserted 478 buffers in 144 nets.
   [INFO RSZ-0051] Resized 118 instances: 22 up, 1 up match, 0 down, 95 VT
   [INFO RSZ-0032] Inserted 46 hold buffers.
   ECO 1: 24 resized start cells fit in place, 8 go back to their old size
   ECO: 1 route rounds, 4471 nets, 895 s, 0 violations
   ECO: timing after   worst slack max -7.4   tns max -40.6   min 5.4

The repair met setup on the placement estimate (+21.1 ps) and the routed
block missed it by 7.4 ps. The worst path runs from ``bin_limit[7]``
through the 11-bit full test (XOR, OR4, OR3: 135 ps), the store decision
and the write enables of the mask queue, whose 14 enables drive 88 entry
bits each through five levels of buffers, to ``u_out_queue.entry[0][46]``.
In release 1.0 the full test was bit 10 of the count, a flop output. The
comparison therefore moved out of that cycle: ``at_limit`` is a flop, set
at the bin begin when the limit is 0 and by the store that brings the count
to the limit (ECO 1 of hzc, RTL change). The patched bench, coverage and
mutants passed again with it (sign-off on ``hzc_eco1``), and the patch of
run 113, attempt i, is proved equivalent. A register named ``full`` was
avoided, since release 1.0's database already has a flop of that name
(bit 10 of the count).

The trial's views and frozen table were not kept; run 115 builds them with
the flag.
