005 First placement
===================

The first full placement (RTL ae2a84d) reached repair and timing, then
stopped on its own supply check:

.. code-block:: none

   worst slack max -143.9
   tns max -20579.1
   unconnected supply wire39562/VDD
   Error: place.tcl, 49 51976 supply pins unconnected

Three faults of the flow showed up, and each was fixed before the next run.

Supply pins. The buffers that repair_design adds have no supply
connections until ``global_connect`` runs again. place.tcl now runs it
after the repair, and the check finds every supply pin on VDD or VSS, with
``check_power_grid`` clean on both nets.

Scan-out paths. The worst path was the output of chain 4:

.. code-block:: none

   Startpoint: l0_write_data[368]$_DFF_P_
   Endpoint: scan_out[4] (output port clocked by clk_core)
   ...  21 buffers ...
   -128.9   slack (VIOLATED)

The chains ran as a serpentine across the die and ended wherever their
share of flops ran out, up to 200 um from the scan pins on the west edge.
Folding each serpentine piece into a U still left chain 1 at -99.6 ps,
because a piece could start and end in the middle of a band. Each chain now
takes one band of equal flop count across the die, runs east along its
southern half and comes back west along its northern half, which left the
worst scan-out path at -30.8 ps (chain 6, whose band holds no flops west
of the bank row).

Scan enable. The functional SDC holds ``scan_en`` at 0, and repair_design
leaves a constant net alone, so the enable net to 7,639 SE pins kept a
slew of 85 ns. place.tcl now lifts the case analysis for the repair only,
and the enable gets its buffer tree.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - after the fixes (runs 006 and 007)
   * - WNS, same RTL and placement
     - -143.9 ps
     - -105.2 ps
   * - TNS
     - -20.6 ns
     - -15.5 ns
   * - worst scan-out path
     - -128.9 ps
     - -99.6 ps, then -30.8 ps with bands
   * - SE pins over the slew limit
     - 7,786
     - 0
   * - unconnected supply pins
     - 51,976
     - 0

Not checked: the shift-mode timing of the chains, which only sign-off
runs, in its own mode.
