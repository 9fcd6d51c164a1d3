110 scan_en in every slew repair, from a clean checkout
=======================================================

Two clean checkouts ran ``make signoff RECORD=--record`` at eight threads
side by side: a810ba7, whose ECO estimates the nets that it creates from
placement, and cfba31f, which also frees ``scan_en`` for the slew repair
after the tree and at global route (run 109). Both repeated run 109 up
to fill where their flows agree: synthesis, placement and the clock tree
gave the same figures in both, and a810ba7's routed block equalled run
109's (10.9 ps setup and 0.3 ps hold on the extracted block).

At global route the freed enable gave the repair four more nets:

.. code-block:: none

   a810ba7   [INFO RSZ-0034] Found 1016 slew violations.
             [INFO RSZ-0038] Inserted 1819 buffers in 905 nets.
   cfba31f   [INFO RSZ-0034] Found 1020 slew violations.
             [INFO RSZ-0038] Inserted 1825 buffers in 909 nets.
   both      detailed route: Number of violations = 0.  elapsed time = 00:14 (a810ba7), 00:13:35 (cfba31f)
   fill      a810ba7: worst slack max 10.9  min 0.3     cfba31f: max 8.0  min -0.5

Both stopped in the ECO as soon as the repair began:

.. code-block:: none

   ECO: timing before
   worst slack max 8.0
   worst slack min -0.5
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 74 EST-0104

The placement estimate makes the estimator follow every edit of the
database, and the ECO removed the fillers after it: the nets so marked
made the resizer refuse to start. No run before had seen this, because
run 109's last ECO had only reached its timing report when the run ended.
The fillers now go before the estimate (3ba8678). The same ECO then ran on
cfba31f's routed database:

.. code-block:: none

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 304 hold buffers.
   ECO: 614 nets with changed pins
   ECO: 3300 nets to route again
