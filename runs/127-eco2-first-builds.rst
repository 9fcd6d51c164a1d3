127 ECO 2: first builds on releases 1.1 and 2.0
===============================================

ECO 2 (``eco2/rtl.patch``) made on the routed databases of run 126, at
eight threads, with ECO 1's cone patch and two-round ECO stage
(``make eco2-views`` and ``make LEVEL=hzc_1200 eco2-views``).

Both netlists give the same 14 changed endpoints: ``u_reg_cdc.request``,
the eleven bits of ``u_reg_cdc.limit``, ``u_regs.core_read`` and the
``reg_ack`` register. No register is added.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.1
   * - gates copied, start gates removed
     - 16, 9
     - 25, 9
   * - repair cells
     - 2 slew buffers
     - 4 slew and 10 hold buffers
   * - cells added (sign-off ``goals``, bound)
     - 18 (32)
     - 39 (50)
   * - start cells moved or resized
     - 0
     - 0
   * - setup at SS, start and after the ECO (ps)
     - +21.1, +20.7
     - +3.6, +3.3
   * - hold at FF, start and after the ECO (ps)
     - +10.0, +10.0
     - +9.8, +10.0

The first trial on the grade ran the ECO's setup repair at the flow's
20 ps margin. It reworked 121 of the grade's closed endpoints, routed at
-0.5 ps, and its second round stopped on a start net that the patch had
not touched:

.. code-block:: none

   ECO: timing after
   worst slack max -0.5
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_slice1.older_select\[4\]$_DFF_P_/QN' and net '_00177_' ...

So the ECO's repair now runs at sign-off's margin (``eco2/repair_margin.tcl``)
and touches only what the patch broke. With it both levels routed with no
violation, and sign-off passed every check on both but ``record``, for
which no row existed yet. Every own check passed on both databases
(floorplan 52.05% and 52.06%, clock wire 92.3% and 91.9% on M5/M6, SLVT
3.2% and 6.8%, skew at SS 62.8 and 61.3 ps, clock slew 27.0 ps, scan shift
through all eight chains, views, abstract, hand-off SDCs within 1 ps).
These views were committed in commit 9721a7f.
