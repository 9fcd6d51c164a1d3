004 Scan flops by new instances
===============================

Every flop is mapped to DFFHQN in synthesis and must become SDFH. We first
swapped the master in place with ``dbInst swapMaster``, and ODB refused
each one:

.. code-block:: none

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L reg_rdata\[21\]$_SDFF_PP0_

swapMaster accepts only masters with the same pins, and SDFH has SE and SI
besides D, CLK and QN. ``flow/scan.tcl`` now destroys each DFFHQN and makes
an SDFH of the same name and size, connects D, CLK and QN to the old nets
and SE to ``scan_en``. The Liberty functions give QN = D for both cells
with SE low, so the data keeps its sense, and QN = not SI in shift, so
each chain inverts once per flop. The script stops on any other flop,
latch or clock gate than DFFHQNx1 to x3 and ICGx2.

The first netlist also had its ports split into escaped names
(``\scan_in[0]``), because synthesis ran ``splitnets -ports``. The stitcher
then found no ``scan_in[0]`` port and stopped. Synthesis now runs plain
``splitnets``, so the ports stay buses, as in the RTL and the SDC.

.. list-table::
   :header-rows: 1

   * - run
     - scan flops
     - result
   * - swapMaster
     - 0 of 7,639
     - ODB-0045 on every flop
   * - new instances
     - 7,639 of 7,639
     - no flop left without scan
