007 Register names and slice copies
===================================

Run 006's flow on the RTL of commit 3638886 gave a WNS of -63.7 ps. Every
one of the 200 worst paths started at ``u_slice0.select`` and ended in all
four slices:

.. code-block:: none

   -63.7 u_slice0.select[3]$_DFF_P_/CLK merged[478]$_DFF_P_/D SDFHx1,OA222x2,AOI22x1,XNOR2x2,... +13 buffers

The RTL holds a copy of the forwarding select in each bank slice, but the
four copies had the same inputs, and flat synthesis merged them into one
flop that drove 512 bits across the bank row. The RTL was changed (commits
d6594ab and 0ba4f9f) so that each copy loads only for its own bank or
lane, which synthesis can no longer merge.

The next synthesis stopped the placement stage on a constraint that named
nothing:

.. code-block:: none

   [WARNING STA-0363] pin 'u_reg_cdc.hold*/D' not found.

The register ``hold`` in ``hzc_reg_cdc`` drives the module's output
``read_data``, which is a top-level wire of the same name. After
flattening one net carries both names, Yosys keeps the shorter one, and
``rename -wire`` then names the flops ``read_data[n]$_SDFFCE_PN0P_``.
Synthesis now marks the wire of every register with an attribute right
after ``proc``, so its own name wins and the flops keep the RTL name
(``u_reg_cdc.hold[n]$_SDFFCE_PN0P_``). Flops that drive a top-level output
port still take the port's name, since Yosys ranks ports first.

With both changes (RTL 0ba4f9f) the placed design has three violating
endpoints, all level-0 bank enables:

.. code-block:: none

   worst slack max -36.1
   tns max -59.8
   -36.1 u_sram_l1.u_ram/clk u_sram_l0.u_bank0/ce_in fakeram7_256x32,OR3x1,OA211x2,AO221x1,AO22x1,MAJx2,OA221x2,OA31x2,OA222x2,OA21x2,OA31x2,OAI21x1 +6 buffers

.. list-table::
   :header-rows: 1

   * - item
     - RTL 3638886
     - RTL 0ba4f9f, register names
   * - WNS
     - -63.7 ps
     - -36.1 ps
   * - TNS
     - -7.37 ns
     - -0.06 ns
   * - violating endpoints
     - over 200
     - 3
   * - flops
     - 7,752
     - 7,947
   * - placed cell area
     - 15,547 um2
     - 15,576 um2

The remaining path is the cycle-1 path of the plan: the level-1 macro's
read (254 ps with the SRAM derate), the coarse compare (11 cells, about
340 ps) and 120 um of wire from the inner corner to the first bank's
enable. It is the RTL's to fix, for example by the plan's fallback of
reading level 0 at edge 1 without condition.
