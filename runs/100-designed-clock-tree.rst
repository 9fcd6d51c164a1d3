100 Designed clock tree
=======================

The clock plan wants a spine on M6 through the lower half, M5 ribs up the
long arm, tap buffers on the ribs and leaf clusters below them. We built it
on a copy of the placed database of RTL ae2a84d (placed WNS -105 ps) and
judged each version with placement parasitics at SS, derates included, and
then with global-route parasitics. These are trial runs of
``flow/clock.tcl`` and not yet sign-off figures.

First version: trunk and taps of our own, the tool's trees below them
----------------------------------------------------------------------

The first trunk fed 17 taps, and ``clock_tree_synthesis -clk_nets`` built
a tree below each tap and each clock gate. The skew was far off:

.. code-block:: none

   Clock clk_core
     501.2 source latency merged[174]$_DFF_P_/CLK ^
    -180.6 target latency pass[5]$_DFF_P_/CLK ^

Most flops sit behind the 34 clock gates, and the placer had put the gates
near their enable logic, up to 45 um from their flops. With listed nets
the tool balances no gated branch against a free one, so every gated flop
came a gate, a long wire and a deeper tree later. Moving each gate to the
middle of its flops and adding small buffers in front of early taps
brought the spread to 63 ps, but the tool's leaf trees then broke the
50 ps clock slew limit at 185 pins (worst 81 ps, at the level-1 reduction
flops, whose gate clocks flops across the whole bank row).

Second version: leaf and branch clusters of our own
---------------------------------------------------

The leaves are now built by the script. A leaf buffer takes at most 20
sinks within 12 um, and a tap, gate driver or branch buffer at most 8
loads within 35 um. Wide groups get a branch level, so depths differ, and
the balancing loop then delays every early tap, gate driver and SRAM tap
with BUFx2 cells until all meet the latest (SRAM clocks 20 ps early). A
strong buffer right behind each gate drives its tree, the spine is fed
from its middle and each half from its own middle, and the co-located
gates of a spot share one tap on the rib, which kept the rib loads down.

Long trunk nets were the last slew problem. The root net ran 125 um to the
middle of the spine and arrived at 68 ps, so the root moved 10 um in from
the pin and a feed buffer halfway now splits that wire. Moving the clock
cells to SLVT took the latest tap from 465 to 400 ps.

.. list-table::
   :header-rows: 1

   * - version (placement parasitics, SS)
     - sink latency (ps)
     - spread (ps)
     - pins over 50 ps
   * - own taps, tool's trees, gates where placed
     - 181 to 501
     - 321
     - not measured
   * - gates at their flops, tool's leaf trees, balanced
     - 351 to 414
     - 63
     - 185 (worst 81 ps)
   * - own leaf and branch clusters, LVT
     - 435 to 494
     - 59
     - 16
   * - same, SLVT clock cells
     - 359 to 401
     - 42
     - 0

With global-route parasitics the last version read 374 to 467 ps and 32
pins over the limit, the worst a branch input at 117 ps on a net that the
router took well around its Steiner length. So the placement estimate
does not settle slew, and the routed database is judged by
``scripts/check_clock_slew.tcl`` after extraction.

Repair after the tree reached a setup slack of +0.3 ps and met hold with
5,926 hold buffers on this database, with ``scan_en`` free so that the
chain paths were held too.

Not judged here: the share of M5 and M6, which needs detailed routes, and
the fast and typical corners.
