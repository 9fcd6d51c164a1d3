102 First ECO on the routed block
=================================

``flow/eco.tcl`` took the final database of run 101 with sign-off's SS and
FF parasitics, ran repair_design, setup and hold repair, legalized with the
unchanged cells locked, took the wires off the 889 nets whose pins changed
and routed again. The incremental route stopped partway, as the closing
notes warned, on a pin that the ECO never touched:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 67.
   [ERROR DRT-1231] Pin u_issue.stage0_touched\[13\]$_DFF_P_/D does not have access point
   ECO: DRT-1231, routing every net again

The script now catches DRT-1231, takes every signal wire off and routes the
whole block again on the same guides. That took 74 minutes in all, and the
router ended with 56 markers that its last 20 iterations did not clear,
mostly M2 shorts on nets of buffers that the ECO added. Sign-off's own routing
check, run afresh, found none. Timing and routing were judged with
``--only timing,routing``:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 101
     - after the ECO
   * - setup, func SS
     - -2.6 ps, 3 endpoints
     - -16.5 ps, 25 endpoints, 285 ps in all
   * - data pins over 80 ps, SS
     - 151, worst 104.9 ps
     - 13, worst 81.0 ps
   * - hold, worst corner
     - +0.9 ps
     - +9.0 ps
   * - routing
     - passes
     - passes (router: 56 markers)

The repair on sign-off's parasitics nearly cleared the slews, and the
in-session extraction read +5.3 ps of setup slack, but routing every net
again moved the slice-2 stage-3 paths by 14 ps. The ECO is therefore not
taken, and run 101 stays the reference database. A second round would
start from this database with its own sign-off parasitics, so that only
the 25 endpoints and 13 pins change and the route can stay incremental.

Not run on the ECO database: drc, lvs, ir and the own checks.
