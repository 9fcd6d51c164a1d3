002 First synthesis at full size
================================

The first complete RTL (commit c9f2b60) was synthesized flat with
``flow/synth.tcl``: LVT cells at SS, ABC's delay script at 909 ps, the
kit's Kogge-Stone carry map, and every flop without a scan twin kept out.
It took 2 minutes on one core. The other columns are later RTL, of the
first placement runs (ae2a84d) and of the CI run (453a989).

.. list-table::
   :header-rows: 1

   * - cells
     - c9f2b60
     - ae2a84d
     - 453a989
   * - all, macros included
     - 39,169
     - 39,705
     - 40,673
   * - flops (DFFHQNx1)
     - 7,639
     - 7,752
     - 7,947
   * - clock gates (ICGx2)
     - 33
     - 34
     - 38
   * - buffers
     - 3,345
     - 3,310
     - 3,138
   * - inverters
     - not counted
     - 5,109
     - 5,239
   * - other logic
     - not counted
     - 23,490
     - 24,301
   * - tie cells
     - 1
     - 1
     - 1
   * - SRAM macros
     - 9
     - 9
     - 9
   * - cell area, macros left out
     - 5,233 um2
     - 5,318 um2
     - 5,428 um2
   * - of which flops
     - 2,228 um2
     - 2,260 um2
     - 2,317 um2

Flops are a fifth of the cells and 42% of the area, most of them in the
four bank slices (read, forwarding and write registers of 128 bits each).
Every flop maps to DFFHQNx1, so the inverters are mostly the QN outputs
put right. The SRAM wrappers, the 34 clock gates and the synchronizer
flops keep their names, for example ``u_reg_cdc.u_request_sync.stage1``.

The core budget of the plan assumed about 6,000 um2 of cells. With scan
flops (0.073 um2 more each), taps and macros, the starting utilization
over the L is 52.3% at ae2a84d and 52.8% at 453a989, against the plan's
52%, so W stays at 222 um for now.

The first netlist split its ports into escaped bits (``\scan_in[0]``),
which the later stages and the SDC do not match. Synthesis now keeps the
ports as buses.
