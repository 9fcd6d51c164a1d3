009 First back-end pass and whole sign-off run
==============================================

We took the placed block of RTL 453a989 through the tool's own clock tree,
repair at both corners, global and detailed routing on M2 to M7, fill and
GDS, with flow/cts.tcl, flow/grt.tcl, flow/drt.tcl, flow/final.tcl and
scripts/stream_gds.sh at commit 3efeff4, and ran the whole sign-off on the
result (``signoff run signoff/hzc.toml -D build=build/lead_route``). This
pass uses TritonCTS with clustered leaves, not the designed spine and ribs
of the plan, because the designed tree was not ready; it tells us what the
rest of the flow and the sign-off checks make of a routed block.

.. code-block:: none

   after tree        worst slack max -117.8   min -82.6
   after repair      worst slack max   -0.7   min   9.5   area 16640 um^2
   global route      worst slack max  -26.6   tns -2884.6   overflow 0
   detailed route    Number of violations = 0.   elapsed 00:28:17, peak 9.8 GB
   fill              Placed 73111 filler instances.

The first fill failed with DPL-0050 (no fillers for SLVT rows), because
repair had brought SLVT cells; fill now lists fillers of both thresholds.

Sign-off said FAIL. What failed, and why:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack setup/func/SS
     - -29.4 ps, 210 endpoints, 2.6 ns in all
     - the tool's tree left 236 ps of skew between gated and free branches
       (u_slice0 stage-3 gate enable at 369 ps, a gate's clock pin at 160 ps)
   * - slack hold/*/FF
     - -0.6 ps, 2 endpoints
     - prim_data[114] straight into its pin register
   * - clocks port_skew/func/SS/clk_core
     - 48.0 ps against 45.5 ps
     - uneven leaves under the primitive pin registers
   * - electrical slew
     - 214 pins over at SS, worst 230 ps
     - no repair_design after the tree; clock-gate enable nets in the slices
   * - electrical port_buffers
     - mask_ready, rst_core_n, rst_reg_n
     - the flow buffers the other inputs only
   * - ir
     - 2.71% VDD, 2.78% VSS against 2%
     - grid fed over 10 M9 pin shapes, worst at survivor bank 3
   * - equiv
     - 4,686 registers differ
     - the configuration read a synth.v from an older RTL; make now refreshes
       it with every synthesis. Rerun with the matching netlist
       (``--only equiv,gatesim,size``): equiv 6 of 6, gatesim 24 of 24, pass
   * - record
     - no row
     - no whole run has passed yet

Passed: lock, design, bench, coverage, mutants (93.3% and 95%), gatesim (24
runs on both netlists), size, structure, crossings, rtl, placement, macros,
grid, routing, power (55.5 mW), drc (79 of 391 windows, 26,949 markers in
19 rules that stock blocks break too), lvs, corners, parasitics, sdc,
constrained, exceptions, goals. antenna, frozen, rebuilt, levels and faults
had nothing to judge.

The project's own layout scripts (clock wire share, clock slew at every tree
pin, skew, SLVT share, scan shift) were not run on this database. The
fixes for the next pass are the designed tree, repair_design after it,
input buffers on the three ports, and more supply feed points on M9.
