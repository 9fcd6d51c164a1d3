119 Speed grade hzc_1200: first full pass
=========================================

Run 118's placement taken through release 1.0's clock tree, routing, fill
and timing ECO at 0.833 ns (``make LEVEL=hzc_1200 gds``, eight threads),
with no timing patch. Detailed routing ended with 0 violations and no
global-route overflow.

.. code-block:: none

   clock trunk: spine at y 63.4 from x 28.9 to 196.1, 9 ribs, 72 taps
   4_cts    worst slack max -41.0   worst slack min 8.5
   5_route  worst slack max -51.1   (global route, after repair at a 15 ps margin)
   6_final  worst slack max -27.3   tns max -89.3   worst slack min -0.4   (extracted)
   ECO      worst slack max -38.5   tns max -650.1  worst slack min 9.4

The per-stage table at SS (worst ps, endpoints below zero), with the tree
and extracted wires from 6_final on:

.. list-table::
   :header-rows: 1

   * - stage
     - placed
     - tree
     - routed
     - after the ECO
   * - 1: level-1 data to the level-0 enables
     - -13.9 (2)
     - -25.5 (3)
     - -27.3 (4)
     - -38.5 (4)
   * - 3: forwarding select, tests, merge
     - -4.9 (66)
     - -16.4 (66)
     - -1.2 (1)
     - -6.5 (5)
   * - 4: level-1 reduction
     - +0.6
     - -24.3 (14)
     - +10.0
     - +21.2
   * - mask output queue and interface
     - +16.1
     - -32.9 (80)
     - -9.9 (31)
     - -18.7 (80)

Everything else keeps at least +13 ps from the routed database on.

Two classes are left, and the timing ECO could repair neither.

Cycle 1. The level-1 macro's ``rd_out`` runs through the coarse test's two
17-bit comparisons (a ripple of seven ``MAJx2`` cells, about 230 ps) and
the enable logic to ``u_sram_l0.u_bank1/ce_in``, with both ends on SRAM
clock pins. The ECO's resizer read it at -27.3 ps and left it at -35.9 ps.

The mask interface. ``mask_ready`` has 455 ps from the mean register clock
arrival, and that reference is timed late with the aging derate while the
capture flop is timed early, so the path loses about 70 ps to on-chip
variation before its first gate (reference at 364.8 ps, ``mask_bits[37]``
captured at 293.9 ps). The same port needs hold padding at FF for
``mask_valid``, ``u_out_queue.skid_valid`` and ``u_out_queue.credit``,
whose clocks arrive 44 ps after the reference there. The route stage and
the ECO each put a hold buffer on the shared trunk (``hold29224``,
``hold29657``), which the ``mask_bits`` paths then carry.

.. code-block:: none

   mask_ready (in)                        828.5
   port_buffer19284/Y (BUFx6f_ASAP7_75t_SL)   849.0
   hold29224/Y (BUFx4f_ASAP7_75t_SL)          867.7
   hold29657/Y (BUFx2_ASAP7_75t_L)            898.9
   ...
   mask_bits[37]$_DFFE_PP_/D                 1092.7   required 1074.0   slack -18.7

Taking the two hold buffers out and padding the hold endpoints on their own
branches instead was tried on the ECO's database in a separate session: the
mask path then read -22.8 ps on placement estimates, since the buffers also
drove the trunk. It was not kept.

What followed: the timing hunk for cycle 1 (run 121) and late clocks on the
mask output registers (run 122).
