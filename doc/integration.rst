Integration of hzc
==================

``hzc`` is one hardened, flat block, and the raster engine carries one
instance. It is an L of W = 225 um whose bounding box is 225 x 168.75 um.
The northeast notch, 90 x 84.375 um, belongs to the raster setup unit and
holds no shapes of the block on any layer, so the setup unit drops into it.
The L's corners, in um from the block's origin, are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - x
     - y
     - corner
   * - 0
     - 0
     - southwest
   * - 225
     - 0
     - southeast
   * - 225
     - 84.375
     - east end of the notch's lower edge
   * - 135
     - 84.375
     - inner corner of the notch
   * - 135
     - 168.75
     - north end of the notch's inner edge
   * - 0
     - 168.75
     - northwest

The pins face their neighbours:

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 22 24

   * - pins
     - edge
     - layer
     - span (um)
     - faces
   * - ``prim_valid``, ``prim_ready``, ``prim_data[127:0]``
     - notch's inner edge, x = 135
     - M4
     - y 86.7 to 166.4
     - raster setup unit
   * - ``mask_valid``, ``mask_ready``, ``mask_tag``, ``mask_bits``
     - south, y = 0
     - M5
     - x 98.0 to 167.0
     - replay list writer
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - west, x = 0
     - M4
     - y 78.7 to 81.1
     - raster engine's clock and reset logic
   * - ``reg_*``
     - west
     - M4
     - y 17.4 to 77.9
     - raster engine's register bus
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4
     - y 3.6 to 16.6
     - test controller
   * - VDD, VSS
     - M9 straps over the L
     - M9
     - 1.6 um wide, 10.8 um pitch a net
     - raster engine's grid

Signals use M1 to M7, and M8 and M9 carry the block's power straps. The
abstract blocks every layer over the L, so the raster engine routes no
signals over the block, and leaves the notch free on every layer.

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
together with the other, in any order. At power-up both are low, and
``rst_core_n`` stays low until six rising ``clk_reg`` edges have sampled
``rst_reg_n`` low, so that the register side has dropped the request that
its flip-flops powered up with before the core logic leaves reset. Every
release with ``SURVIVOR_LIMIT`` needs this, or the core can take a random
write of the limit after the power-on reset. Every flop has a synchronous
reset, so a clock must run while its reset is low. No port takes a transfer while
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
     - by chain, ``scan_en`` on ``clk_core``
     - 4.0 ns in ``shift``
     - 40% of the 10 ns shift period, chain 7 on ``clk_reg``

The block is timed with ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF
on every output. Transitions are held to 80 ps on data nets and
50 ps on clock nets.

The registers, their addresses and the request/acknowledge rules are in the
Registers section of "Interface of hzc". Release 1.1 adds
``SURVIVOR_LIMIT`` at 0x06 (ECO 1 of hzc). A driver that needs a short
bin-end stall writes a smaller limit once after reset. The register is
kept on ``clk_core``, so a core reset sets it back to 1,024, and the
driver writes it again once the reset has ended (``prim_ready`` high again
is a safe sign). A write of it is the one request that waits for a core
reset to end.

In releases 1.2, 1.3, 2.1 and 2.2 (ECO 2 and ECO 3 of hzc), an acknowledge
of that write that comes after the core logic has left reset always means
that the new value is in effect. A write whose acknowledge comes after ``rst_core_n`` falls
and before the core logic leaves reset leaves 1,024 or the new value, so a
driver that saw ``prim_ready`` fall while its write was open writes it
again after the reset. In releases 1.1 and 2.0 a write taken just before a
core reset reaches the core can be acknowledged after the reset with the
limit at 1,024.

A read of ``SURVIVOR_LIMIT`` does not wait. While the core logic is in
reset, or when the read meets the start of a core reset, it is
acknowledged with 0 or with the value from before the reset, as for every
core register. A driver that checks the limit after a core reset reads it
once the reset has ended.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 5
hold 1,144 flops each and chain 6 holds 1,140, all on ``clk_core``, and
chain 7 holds the 56 flops of ``clk_reg``. They shift at 100 MHz with
``scan_en`` high. ``scan_en`` also opens every clock gate, and it must be 0
in ``func``. In ``shift`` it is timed like a scan input, from the mean
``clk_core`` arrival with 4.0 ns outside the block, and the block's buffer
tree reaches every scan enable and clock-gate test pin within the rest of
the 10 ns period. The chains invert, and the chain table that comes with
the layout gives each chain's parity.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch
for each net, running north to south over the L. The raster engine's grid
should join every one of them. The static drop inside the block is held to
2% per rail, measured from those pins; run 112 reads 1.21% on VDD and
1.28% on VSS, so the block uses about 64% of its limit. The raster
engine's grid drop adds to it and must fit in the chip's own share.

The macro power that the drop is judged with is the kit's SRAM views'
power for the workload (about 3.1 mW a macro) plus the specification's
figures (1.2 mW for each level-0 macro, 0.7 mW for each survivor macro and
0.4 mW for the level-1 macro). Both are estimates, because the views are
placeholders. The standard-cell power comes from the testbench's workload
activity at 0.909 ns, and the run records give the total.

Hand-off views
--------------

``make views`` builds the hand-off into ``build/hzc/handoff`` from a clean
checkout. Release 1.0 is run 112, one ``make signoff`` from a clean
checkout of commit 3b284bf with its record at f46cd59 (Release notes of
hzc), and the views committed in ``views/`` are the ones that it built:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``hzc.gds``
     - full layout of the block
   * - ``hzc.lef``
     - abstract: the bounding box as SIZE, pins, and blockages over the L
       only, also committed as ``views/hzc.lef``
   * - ``hzc_slow.lib``
     - timing model at SS 0.63 V 100 C with the 6% aging derate, for
       chip-level setup, also in ``views/``
   * - ``hzc_fast.lib``
     - timing model at FF 0.77 V 0 C with no aging credit, for chip-level
       hold, also in ``views/``
   * - ``hzc_typical.lib``
     - timing model at TT 0.7 V 25 C, for reference only, also in
       ``views/``
   * - ``hzc.v``
     - netlist after the final ECO, scan chains included
   * - ``hzc.spef``
     - extracted parasitics of the routed block
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode, which read ``tech.sdc`` from their
       own folder
   * - ``tech.sdc``, ``tech_setup.tcl``
     - the technology set-up and the script that derives it from the
       installed kit (aging derate, no aging credit on hold, transition
       limits of 80 ps on data and 50 ps on clocks, clock nets above the
       leaves on M5 and M6); it stops if a setting would loosen the kit

The abstract LEF gives the bounding box as its SIZE and blocks every layer
up to M9 with two rectangles that cover the L only, so the notch is free on
every layer. The kit's technology LEF has no OVERLAP layer, so the L itself
cannot be drawn in the abstract, and the corners above stand in for it.
``make check-abstract`` reads the abstract with the kit's technology LEF
and checks the size, the L, a free notch, each pin's edge and layer, and
the supply pins.

Each timing model is written in a session that loads only its own corner,
with the derates of the functional SDC, and its arcs start and end at the
pins, with no driving cell and no port budget. The fast model's
clock-to-output arcs give the early arrival, since it serves hold, and the
slow model's give the late one. ``make check-views`` times the routed block
at each corner with the same SDC and holds every model to it within 1% or
1 ps, at ``prim_data``, ``mask_ready`` and ``reg_wdata`` (setup and hold)
and at ``prim_ready``, ``mask_valid``, ``mask_bits`` and ``reg_ack``
(clock to output).

The kit gives only the slow, typical and fast corners above, so no model
at another temperature can be given. The automotive grade rests on the
aging derate and the tighter limits applied at those corners. The SRAM
macros have typical views only, so every figure that includes them (macro
delays at SS and FF, power, static drop) is an estimate.

The mode SDCs take their port budgets from the mean register clock arrival
through the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which
the integration flow has to provide as well.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1's hand-off (``make eco1-views``, into
``build/hzc_eco1/handoff``) has the files above for the ECO's database, and
three changes:

* The SDCs read nothing outside the hand-off. ``func_slow.sdc``,
  ``func_typical.sdc``, ``func_fast.sdc`` and the same three of ``shift``
  give every port budget as a number: the budget plus or minus the clock
  arrival, at that corner, of the register that sign-off's helper takes as
  the mean, the late arrival for ``-max`` and the early one for ``-min``.
  The register differs from corner to corner, so there is one SDC a
  corner. ``make eco1-checks`` reads each in a bare ``sta`` session with the
  hand-off netlist and SPEF and holds its slacks, and each port's worst
  slack, to sign-off's within 1 ps. The timer must set
  ``sta_recovery_removal_checks_enabled`` and
  ``sta_gated_clock_checks_enabled``, as sign-off does.
* Shift-mode models, ``hzc_shift_slow.lib`` (SS with the aging derate) and
  ``hzc_shift_fast.lib``, carry the arcs of ``scan_en``, ``scan_in`` and
  ``scan_out`` in ``shift``, held to the block's own shift timing within 1%
  or 1 ps.
* Every model gives the L's footprint, 30,375 um2, as its area, in place
  of the sum of the instance areas.
* The scan chains gain the ECO's 45 new flops: chain 2 holds 1,167 flops
  and inverts the shifted data (an odd count of inversions), chain 7, on
  ``clk_reg``, holds 78, and the other chains are as in release 1.0. The
  test program must take chain 2's inversion and both lengths from
  release 1.1's chain table (``build/hzc_eco1/reports/scan_chains.txt``,
  which the ECO stage writes and the scan shift check reads).
* The pins, their order and the outline are those of release 1.0; sign-off
  holds them to release 1.0's database (``frozen`` in
  ``signoff/hzc_eco1.toml``). ``reg_wdata[10:2]``, unread in release 1.0,
  now load the register port's write-data register for ``SURVIVOR_LIMIT``;
  ``reg_wdata[31:11]`` stay unread.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the speed grade ``hzc_1200``, for a raster engine whose
``clk_core`` runs at 0.833 ns. Its hand-off (``make grade-views``, into
``build/hzc_1200/handoff``; the committed copies are in
``views/release_2.0``) has the same files as release 1.1's, made from the
grade's database:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``hzc.gds``, ``hzc.v``, ``hzc.spef``
     - the layout, the routed netlist and its extracted parasitics
   * - ``hzc.lef``
     - the abstract: the L with a free notch, pins as release 1.1's
   * - ``hzc_slow.lib``, ``hzc_typical.lib``, ``hzc_fast.lib``
     - functional models at SS with the aging derate, TT and FF
   * - ``hzc_shift_slow.lib``, ``hzc_shift_fast.lib``
     - shift-mode models at SS with aging and at FF
   * - ``func_slow.sdc`` to ``shift_fast.sdc``
     - the mode SDCs at 833 ps with the port budgets as numbers, one for
       each mode and corner
   * - ``tech.sdc``, ``tech_setup.tcl``
     - derates and transition limits, and the script that derives them

Every model gives the L's footprint, 30,375 um2, as its area. The models,
the SDCs and the abstract are checked as release 1.1's are (``make
grade-checks``).

The notch, the pins, their order and the outline are release 1.1's, so
the grade drops into the same place of the floorplan. The inputs and
outputs keep their budgets in picoseconds, so the neighbours see the same
interface timing at the faster clock: 365 ps on the primitive input and
``prim_ready``, 455 ps on the mask output and ``mask_ready``, 1.6 ns on the
register port, each from the mean register clock arrival.

The scan chains differ from release 1.1's, because the grade is placed and
stitched anew. The test program takes each chain's length and inversion
from the grade's chain table (``build/hzc_1200/reports/scan_chains.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chain
     - clock
     - flops
     - shifted data
   * - 0 to 5
     - ``clk_core``
     - 1,147 each
     - inverted
   * - 6
     - ``clk_core``
     - 1,145
     - inverted
   * - 7
     - ``clk_reg``
     - 78
     - not inverted

The workload power at 0.833 ns and TT is 60.5 mW, against 56.0 mW for
release 1.1 at 0.909 ns: 39.0 mW of it is the macros' estimate (35.8 mW in
release 1.1), 7.8 mW the clock tree and 1.31 mW leakage (1.28 mW). The
grade has 6.9% SLVT cells, against 3.2%. The static drop, with the macro
power scaled by 1.2 / 1.1, is 1.23% on VDD and 1.27% on VSS (run 124).

Views of releases 1.2 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is ECO 2 on release 1.1's database and release 2.1 ECO 2 on
release 2.0's. Their hand-offs (``make eco2-views`` and ``make
LEVEL=hzc_1200 eco2-views``, into ``build/hzc_eco2/handoff`` and
``build/hzc_1200_eco2/handoff``; committed copies in ``views/release_1.2``
and ``views/release_2.1``) have the same files as the release below each,
made from the ECO's database and checked in the same way (``make
eco2-checks``). The ECO adds no flip-flop and moves no start cell, so the
pins, the outline, the clock tree and the scan chains, with their table,
are those of release 1.1 and release 2.0. The chain tables are in
``build/hzc_eco2/reports/scan_chains.txt`` and
``build/hzc_1200_eco2/reports/scan_chains.txt``.

The workload power at TT is that of the release below: 56.0 mW at
0.909 ns for release 1.2 and 60.5 mW at 0.833 ns for release 2.1, with
leakage of 1.28 and 1.31 mW (runs 128 and 129).

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 is ECO 3 on level ``hzc`` rebuilt with rib repeaters. Its
hand-off (``make eco3-views`` into ``build/hzc_eco3/handoff``; committed
copies in ``views/release_1.4``) has the same files as release 1.3's,
checked in the same way (``make eco3-checks``). The pins, their order and
the outline are release 1.3's, so the block drops into the same notch.
The clock latency and the port budgets in the hand-off SDCs change by a
few picoseconds: read the budgets from ``views/release_1.4``, not from
release 1.3's. Chain 2 holds 1,170 flops and does not invert; the other
chains are release 1.3's lengths
(``build/hzc_eco3/reports/scan_chains.txt``). The workload power at TT is
56.1 mW at 0.909 ns, with leakage of 1.28 mW (run 133).

Views of releases 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is ECO 3 on release 1.2's database and release 2.2 ECO 3 on
release 2.1's. Their hand-offs (``make eco3-views`` and ``make
LEVEL=hzc_1200 eco3-views``, into ``build/hzc_eco3/handoff`` and
``build/hzc_1200_eco3/handoff``; committed copies in ``views/release_1.3``
and ``views/release_2.2``) have the same files as the release below each,
checked in the same way (``make eco3-checks``). The pins, the outline and
the clock tree's start cells are those of release 1.2 and release 2.1.

ECO 3 adds three flops on ``clk_core``, and all three join chain 2. In
release 1.3 chain 2 holds 1,170 flops and in release 2.2 1,150, and in
both it no longer inverts the shifted data (an even count of
inversions). The other chains are as in the release below. The test
program takes chain 2's length and parity from the ECO's chain table
(``build/hzc_eco3/reports/scan_chains.txt`` and
``build/hzc_1200_eco3/reports/scan_chains.txt``).

The workload power at TT is that of the release below: 56.0 mW at
0.909 ns for release 1.3 and 60.5 mW at 0.833 ns for release 2.2, with
leakage of 1.28 and 1.31 mW (runs 131 and 132).

