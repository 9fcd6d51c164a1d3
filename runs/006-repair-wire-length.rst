006 Repeaters every 12 um
=========================

After the fixes of run 005, repair_design still added 10,754 buffers, more
than a quarter of the synthesized cell count:

.. code-block:: none

   [INFO RSZ-0034] Found 2719 slew violations.
   [INFO RSZ-0038] Inserted 10754 buffers in 2719 nets.

The worst paths showed why. Long nets were cut every 12 um or so, each
piece driving 2.8 fF at 25 ps, for example 21 buffers over the 200 um from
``l0_write_data[368]`` to ``scan_out[4]``. That is about 2 ps/um, where a
repeated M4 wire on this kit needs well under 1 ps/um. With no
``-max_wire_length`` given, repair_design derives a wire limit from the
buffer and the layer RC, and on this kit it comes out near 12 um, so every
longer net counts as a slew violation.

We repeated the repair on the same global placement with explicit limits.
Any limit from 60 um up found only the real violations, and every run
ended with no slew or capacitance violation at the estimate:

.. list-table::
   :header-rows: 1

   * - max_wire_length
     - nets repaired
     - buffers
     - WNS
     - TNS
   * - derived (about 12 um)
     - 2,719
     - 10,754
     - -105.2 ps
     - -15.5 ns
   * - 60 um
     - 288
     - 1,770
     - -82.8 ps
     - -11.3 ns
   * - 100 um
     - 122
     - 1,590
     - -82.9 ps
     - -10.4 ns
   * - 200 um
     - 122
     - 1,590
     - -82.9 ps
     - -10.4 ns

The flow now passes 100 um (``max_wire_length`` in the placement
settings). Most of the 1,590 buffers are the scan enable tree.

Not checked: slew after global routing, when the wires have real layers.
