008 CI from a clean clone
=========================

We ran ``.ci/run`` in a fresh clone of commit 82d3d33 (RTL 453a989), with
HOME set to an empty folder and six threads. It took 18 minutes and
stopped on the last but one step:

.. code-block:: none

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 144 s
   synthesis: 40673 cells, 5.43E+03 um2
   PASS  placement    2 of 2 items passed, 10 s
   PASS  constrained  19 of 19 items passed, 113 s
   PASS  exceptions   3 of 3 items passed, 113 s
   PASS  sdc          23 of 23 items passed, 113 s
   floorplan check passed
   1 passed, 0 failed
   XCHECK PASS
   scripts/xcheck/xcheck_tb.v:149: $finish called at 296205 (1ps)
   make[1]: *** [Makefile:100: xcheck] Error 1

The flow, the early sign-off run on the placed database, the floorplan
check and its test passed. The four-state check printed its pass line, but
its script takes the last line of the simulator's output as the verdict,
and Icarus prints the ``$finish`` line after it. The derate check did not
run, since make stops at the first failure. Both scripts belong to the RTL
checks, and this record only notes the failure. The lock check was not
applicable in the clone, which has no lock folder beside it.

The placed figures equal those of run 007, so the flow gives the same
database from a clean checkout.

Each check that the placement stage adds was seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraint that names nothing
     - RTL renamed ``u_reg_cdc.hold`` (run 007)
     - ``STA-0363 pin 'u_reg_cdc.hold*/D' not found``, stage failed
   * - unconstrained endpoint
     - func.sdc without the mask output delays
     - ``There are 89 unconstrained endpoints``, matched by the stage's test
   * - unconnected supply
     - repair buffers before ``global_connect`` (run 005)
     - ``51976 supply pins unconnected``, stage failed
   * - illegal macro
     - a survivor bank moved onto its neighbour
     - ``macros u_sram_surv.u_bank0 and u_sram_surv.u_bank1 overlap``
   * - floorplan check
     - ``tests/cases/floorplan_bad/bad.def``
     - outline, notch, utilization, orientation, macros, keep-out, pin
       sides and scan fail
