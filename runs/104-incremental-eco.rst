104 Incremental ECO on the routed block
=======================================

Run 102's ECO stopped in its third detailed-routing pass on a flop that it
never touched:

.. code-block:: none

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 80% with 56 violations.
   [ERROR DRT-1231] Pin u_issue.stage0_touched\[13\]$_DFF_P_/D does not have access point

The flop's row was the same before and after the ECO, and the nearest new
cell was a hold buffer two rows up. The cause was the D net's own kept
wire. In run 101's DEF it reaches the pin on M2 in two pieces split at
x = 100.890 um:

.. code-block:: none

   + ROUTED M2 ( 100809 65763 ) ( 100890 * 0 )
   NEW M2 ( 100890 65763 ) ( 100917 * 0 )

The pin's M2 shape spans x = 100.886 to 101.038 um and its access point is
at x = 100.917 um. 100.890 um is a gcell line (177 x 0.570 um), where the
router had cut the wire at a worker's edge. A worker whose box ends on that
line sees the pin as reached by the wire end inside it, finds no access
point in its box and stops. It only opened there because the ECO left
violations nearby.

``flow/eco.tcl`` now also takes the wires off every untouched net that has
a wire end inside one of its pins with a gcell line between the end and the
pin's access point, so the router connects those pins afresh. Should
DRT-1231 still come, the named cell's nets are routed again, at most three
rounds, and any other error stops the stage. The fallback that routed the
whole block again is gone. The stage now reads ``6_final.odb``, which the
fill stage writes, and writes ``final.odb``, its DEF, netlist, SPEF and
abstract, so ``make`` runs it between fill and GDS.

On a copy of run 101, with sign-off's SS and FF parasitics and four
threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 102 ECO
     - this ECO
   * - nets routed again
     - every net, after DRT-1231
     - 3,779 (891 with changed pins, 2,888 with cut ends)
   * - router violations by pass
     - stuck at 56
     - 3,900, 291, 131, 2, 0
   * - time
     - 74 min
     - 37 min (router 31 min)
   * - setup WNS, in-session extraction after the ECO
     - +5.3 ps
     - +5.3 ps
   * - hold WNS, in-session extraction after the ECO
     - +9.0 ps
     - +10.0 ps

The repair itself was the same as run 102's (399 hold and 50 slew buffers).
The cut-end search routes more nets than it needs, because only each pin's
preferred access point can be read from Tcl. Not run on this database:
GDS, sign-off and the own layout checks. The retry rounds and the
stage without sign-off's parasitics did not run here either.
