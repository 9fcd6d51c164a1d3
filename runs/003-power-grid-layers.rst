003 Power grid needs M7 between M6 and M8
=========================================

The first grid had M5 and M6 straps under M8 and M9 straps, joined by
``add_pdn_connect -layers {M6 M8}``. pdngen stopped:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (219.8340, 89.6010) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 89.6010) - (133.1280, 164.1690) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

In ASAP7, M6 and M8 both run horizontally, so their straps never cross and
no via can join them. The grid now has sparse M7 straps (0.544 um wide at
21.6 um), which cross both. M6 to M7 uses a cut pitch of 0.34 by 0.08 um,
because pdngen's default V6 arrays stand closer than the deck allows, and
M8 to M9 uses 0.114 um for the same reason. M7 still carries signals
between the straps.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M1/M2 rails, M5/M6, M8/M9
     - PDN-0179, no grid
   * - M1/M2 rails, M5/M6 at 10.8 um, M7, M8/M9 at 21.6 um
     - built, 0 shapes in the notch, SRAM M4 pins joined by M5

Not checked yet: the via spacing against the DRC deck and the static drop,
both at the first routed run.
