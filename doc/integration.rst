Integration of hzc
==================

``hzc`` is one hardened, flat block, and the raster engine carries one
instance. It is an L whose bounding box is W wide and 0.75W tall. The
northeast notch, 0.4W by 0.375W, belongs to the raster setup unit and holds
no shapes on any layer of the block, so the setup unit drops into it. The
layouts so far use W = 222 um (166.5 um tall). At RTL freeze the
scan-inserted area gives W = 225 um for the 52% fill of the plan's Floorplan
section (RTL freeze section of the plan), and the outline is then fixed at
that width.

The pins face their neighbours:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins
     - edge
     - faces
   * - ``prim_*``
     - notch's inner vertical edge
     - raster setup unit
   * - ``mask_*``
     - south
     - replay list writer
   * - ``reg_*``, clocks, resets, scan
     - west, below the level-0 bank row
     - raster engine's register and test logic
   * - VDD, VSS
     - M9 straps over the L
     - raster engine's grid

Signals use M1 to M7, and M8 and M9 carry the block's power straps. The
abstract blocks every layer over the L, so the raster engine routes no
signals over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - port
     - ``func`` / ``shift``
     - notes
   * - ``clk_core``
     - 0.909 ns / 10 ns
     - enters at the middle of the west edge
   * - ``clk_reg``
     - 4.0 ns / 10 ns
     - asynchronous to ``clk_core``
   * - ``rst_core_n``
     - low at least 16 ``clk_core`` cycles
     - asynchronous, active low
   * - ``rst_reg_n``
     - low at least 4 ``clk_reg`` cycles
     - asynchronous, active low

Each reset is synchronized inside the block and may be given alone or
together with the other, in any order. Every flop has a synchronous reset,
so a clock must run while its reset is low. No port takes a transfer while
the logic behind it is in reset. The interface document gives what each
reset clears.

Port budgets
------------

The budgets below are in ``func`` unless marked, with 27 ps setup and 8 ps
hold uncertainty. Every port is registered at its pin inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - ports
     - clock
     - budget in and out
     - notes
   * - ``prim_*``
     - ``clk_core``
     - 365 ps
     -
   * - ``mask_*``
     - ``clk_core``
     - 455 ps
     -
   * - ``reg_*``
     - ``clk_reg``
     - 1.6 ns
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - by chain
     - 5.0 ns
     - ``shift`` only, chain 7 on ``clk_reg``

The block is timed with ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF
on every output. Transitions are held to 80 ps on data nets and
50 ps on clock nets.

The registers, their addresses and the request/acknowledge rules are in the
Registers section of "Interface of hzc".

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are
on ``clk_core`` and chain 7 on ``clk_reg``, and they shift at 100 MHz with
``scan_en`` high. ``scan_en`` also opens every clock gate, and it must be 0
in ``func``. The chains invert, and the chain table that comes with the
layout gives each chain's length and parity.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch
for each net, running north to south over the L. The raster engine's grid
should join every one of them. The static drop inside the block is held to
2% per rail, measured from those pins. The raster engine's grid drop adds
to it and must fit in the chip's own share.

The macro power that the drop is judged with is the kit's SRAM views'
power for the workload (about 3.1 mW a macro) plus the specification's
figures (1.2 mW for each level-0 macro, 0.7 mW for each survivor macro and
0.4 mW for the level-1 macro). Both are estimates, because the views are
placeholders. The standard-cell power comes from the testbench's workload
activity at 0.909 ns, and the run records give the total.

Hand-off views
--------------

``make views`` builds these views under ``build/hzc`` from a clean
checkout: ``final.gds``, ``hzc.lef``, ``views/hzc_slow.lib``,
``views/hzc_typical.lib``, ``views/hzc_fast.lib``, ``final.v`` and
``final.spef``. Each Liberty view is written in a session that loads only
its own corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - GDS
     - full layout of the block
   * - abstract LEF
     - outline as an L, pins, and blockages on M1 to M9 over the L only
   * - Liberty
     - timing models at SS 0.63 V 100 C with the aging derate, and at FF
       0.77 V 0 C for hold
   * - netlist
     - Verilog netlist after the final ECO, scan chains included
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for ``func`` and ``shift``, which read
       ``tech.sdc`` from their own folder
   * - set-up script
     - ``scripts/tech_setup.tcl``, which derives the tightened technology
       set-up from the installed kit (aging derate, transition limits,
       clock layer rule) and writes ``tech.sdc``

The timing models use the kit's only slow and fast corners. The automotive
grade of the block rests on the 6% aging derate and the tighter limits
applied at those corners, and models at other temperatures cannot be given
with this kit. Figures that rest on the typical-only SRAM views are
estimates.
