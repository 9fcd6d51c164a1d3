Plan of hzc
===========

``hzc`` is the hierarchical-Z prepass culler of one raster engine. It walks
each primitive's tile bounding box in aligned blocks of 4 x 4 tiles, tests
every touched tile against a min/max depth pyramid of one 512x512-pixel bin,
updates the pyramid from depth-writing primitives and emits one visibility
mask for each primitive. What is seen at the ports is in the interface
document. This page is the specification of how the block does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - job
   * - ``hzc``
     - top level, pin registers
   * - ``hzc_in_queue``
     - 9-entry input FIFO behind the pin registers
   * - ``hzc_tile_walker``
     - splits a primitive or a survivor record into blocks, one a cycle, each
       with a 16-bit touched mask and a 16-bit covered mask
   * - ``hzc_scoreboard``
     - draw-order scoreboard, 16 draw entries
   * - ``hzc_issue``
     - issue slot reservation for both pyramid levels
   * - ``hzc_coarse_test``
     - level-1 read and test, level-0 read enable, level-1 and level-0 valid
       bits
   * - ``hzc_bank_slice`` (x4)
     - level-0 bank read register, forwarding registers and mux, 4 lanes,
       write data for one bank
   * - ``hzc_lane``
     - one tile's test and merge
   * - ``hzc_l1_reduce``
     - min and max over the 16 merged tiles, two stages
   * - ``hzc_mask_unit``
     - mask accumulation per primitive, survivor decision, record write
   * - ``hzc_sweep``
     - bin-end retest of the survivors through the walker and the lanes
   * - ``hzc_out_queue``
     - mask queue of 16 words: a 14-entry FIFO, the skid register and the
       pin register
   * - ``hzc_regs``
     - register file on ``clk_reg``
   * - ``hzc_reg_cdc``
     - request/acknowledge crossing of register reads to the core
   * - ``hzc_sram_l0``, ``hzc_sram_l1``, ``hzc_sram_surv``
     - wrappers of the memory macros
   * - ``hzc_clock_gate``, ``hzc_sync``, ``hzc_reset_sync``
     - wrappers of the clock-gate cell and the synchronizers

The block is built with ``LANES = 16``: four bank slices of four lanes, one
lane per tile of a block. ``LANES = 8`` is specified below but not built. At
16 lanes the first placement held 50,320 cells with taps and buffers (run
007), the nearest of the two choices to the planned 50,000. The 8-lane
count was estimated, not synthesized: one lane synthesizes alone to about
920 generic cells against 40,517 for the whole block, so dropping eight
lanes and adding the column select leaves about 17% fewer cells, near
42,000 placed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - use
     - macro
     - count
     - organisation
   * - level 0
     - ``fakeram_256x128``
     - 4
     - bank r holds tile row r of every block, address = block index; tile
       column c in bits [32c+31:32c] as {max[31:16], min[15:0]}
   * - level 1
     - ``fakeram7_256x32``
     - 1
     - one word {max, min} per block, the bounds of its 16 tiles
   * - survivors
     - ``fakeram_256x64``
     - 4
     - record n in bank n mod 4 at address n / 4

The block index of block (bx, by) is ``16*by + bx`` with ``bx = x >> 2`` and
``by = y >> 2``. Within a block tile (tx, ty) has bit ``4*ty + tx`` in the
touched and covered masks.

Each level has 256 valid bits in flip-flops. A bin begin clears both sets,
a level's write sets its own bit, and a read of a block whose bit is clear
gives {clear, clear} in place of the macro data. So the pyramid is never
cleared word by word, and no read sees an earlier bin.

Pipeline
--------

Cycle 0 is the cycle in which the walker issues a block, and edge n ends
cycle n.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - walker register drives the level-1 address; level-1 read at edge 0
   * - 1
     - level-1 data and valid bit, coarse test, level-0 address and enable
       to the banks; level-0 read at edge 1, left out for a culled block
   * - 2
     - level-0 data and valid bit into the bank read registers; forwarding
       match vector
   * - 3
     - forwarding select, tile tests, merge; merged block into stage 3
   * - 4, 5
     - level-1 reduction in two stages; mask OR per region
   * - 6
     - level-1 write at edge 6
   * - 7
     - level-0 write at edge 7

Both levels read, merge and write in exactly 6 cycles (D = 6).

A block reads only what its result depends on. The level-1 read is made for
a block that may use its coarse result. A test-only block enables the banks
of its touched tile rows, and an updating block enables all four, because
its write carries the whole merged block. Blocks outside a bin, test-only
blocks of a bin with ``CULL_EN`` clear, and test-only NEVER and ALWAYS
blocks read nothing, since every tile's result is known without the depth.

Test-only blocks issue every cycle. A block that updates reserves issue cycle
6 after its own and nothing issues then. Because the level-0 read trails the
level-1 read by one cycle, that one bubble frees the level-1 macro at edge 6
and the level-0 banks at edge 7, which are exactly the block's two writes.
A stream of updating blocks therefore issues six blocks and then waits six
cycles, one block per two cycles on average.

Forwarding
~~~~~~~~~~

A block read while an older update of the same block is in flight merges
onto the youngest older merged value, never onto the stale macro data. For
an older updating block issued d cycles earlier the sources are:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - d
     - source in the reader's cycle 3
     - why
   * - 1
     - stage 3 register
     - merged one cycle before
   * - 2
     - stage 4 register
     -
   * - 3
     - stage 5 register
     -
   * - 4
     - stage 6 register (level-0 write data)
     - written at the end of this cycle
   * - 5
     - write-hold register
     - the reader's read was one cycle before the write (distance D - 1)
   * - 6
     - none
     - the reserved bubble: nothing issues there
   * - 7 and more
     - macro data
     - the write is in the macro

So the mux is 6:1 (macro data and five registers). The match vector compares
block indices a cycle ahead, in cycle 2. Only updating blocks that were read
(not coarse-culled) are sources. The level-1 word is computed from merged
level-0 data only, so level 1 has no read-modify-write hazard. It can be up
to six cycles stale for the coarse test.

Coarse test
~~~~~~~~~~~

The coarse test uses the function's rule on the level-1 bounds. A coarse
cull means every tile of the block would be culled too, as long as the
level-1 bound errs in the safe direction for the function. Within one draw
this holds: less-type writes only lower max and the less-type test reads
only max; greater-type writes only raise min and the greater-type test reads
only min; EQUAL and NEVER write nothing; ALWAYS never culls.

NOTEQUAL is never coarse-culled. Its writes move both bounds, so a stale
level-1 word within one NOTEQUAL draw could cull a tile whose true depth
already differs from the primitive's.

Across a change of draw the argument fails (ALWAYS with writes followed by
LESS, for example). The coarse result is then ignored and the block always
reads level 0, where forwarding keeps the result exact. The walker never
waits for a write-back.

The coarse result gates the level-0 read in cycle 1, as the pipeline table
gives. In cycle 0 each rule becomes two 17-bit thresholds, and the block
is culled when the level-1 max is below the upper one or the level-1 min
is at or above the lower one. LESS, for example, gives the upper threshold
zmin + 1 and a lower one that no depth reaches. The thresholds, the valid
bit and the result for the clear depth are registered at edge 0, so the
path from the level-1 macro is two magnitude comparisons and the bank
enables. The fallback of reading level 0 for every block is not used.

Ordering
--------

A draw is a run of primitives with the same func and write bit. The
scoreboard holds the draws from the input to the end of the pipeline, in
order, at most 16. An entry opens when a primitive is taken at the input
with a func or write that differs from the youngest entry's (or when none
is held), and counts the draw's primitives that are not finished. A
primitive finishes when its last block leaves cycle 7. An entry closes when
its count is zero and it is not the youngest. The scoreboard holds
``prim_ready`` low from 14 entries on. While 13 are held, ``prim_ready`` is
still raised for the next cycle, so three more words can still enter the
input queue (the word in the pin register, the word taken in that cycle
and the one taken in the next) and each may open an entry. So at most 16
entries are held, and the 17th draw waits at the input.

The input queue is sized so that this limit, not the queue, is the one
that binds. ``prim_ready`` is raised for the next cycle only when the FIFO
has room for every word that can still arrive: the words it holds after
this edge (the walker's take of this cycle counted), the word taken in
this cycle, and the one that may be taken in the next. While one block
issues a cycle the FIFO then keeps its depth less two words, and with
seven draws in the pipeline, one in the walker and the oldest still held,
nine entries let the held draws reach 16. An 8-entry FIFO that did not
count the walker's take kept five words, and the draws held stopped at 14
(Design review of hzc, Tests added at layout closure).

A block may use its coarse result only when its own draw is the oldest entry
held, that is when no older draw has a block in the pipeline. The first
coarse read of a new draw that may cull therefore sees every older write.

Every primitive issues at least one block, so every primitive finishes at
the end of the pipeline. A primitive with an empty box issues one block with
an empty touched mask. The blocks of a primitive outside a bin read and
write nothing, and each of their touched tiles passes.

A bin begin waits until the pipeline is empty, then clears both valid-bit
sets, loads the clear depth and takes ``CONTROL``. A bin end waits until the
pipeline and the mask unit are empty, then the retest runs.

Mask unit and retest
--------------------

The mask unit ORs each block's per-region pass bits into the primitive's
mask. At the primitive's last block it decides, as the interface document
gives, to emit the mask or to store a survivor record. A record is written
to bank (count mod 4) at address count / 4, one access per primitive.

The walker reserves a place in the mask queue for each primitive when it
issues its first block, and the place is given back when the mask leaves
the block or the primitive is stored. So the pipeline never stalls.

At bin end the sweep reads the records in order, one a cycle, into a
two-entry buffer at the inner corner, and hands each to the walker as a
test-only retest primitive. A read is issued only when the buffer has room
for its data. The retest blocks use the strict rule of the interface
document, are never coarse-culled and never write. The masks leave through the
mask queue as usual. Input is held until the last survivor's mask has been
decided.

LANES = 8
---------

With eight lanes each slice has two, which take tile columns 0 and 1 and
then 2 and 3 of the same read, so a block takes two cycles and a test-only
block issues in every other cycle. The single write bubble of the 16-lane
schedule no longer fits. With blocks issued in cycles 0, 2, 4 and 6 the
level-1 reads fall on even edges and the level-0 reads on odd ones, so an
updating block's writes at edges 6 and 7 would meet the reads of the block
issued in cycle 6. The second half-block also merges in cycle 4, so its
reduction ends in cycle 6 and misses edge 6.

For eight lanes both levels are therefore read at edge 1, the coarse result
only cancels the merge and the writes, and both levels are written at edge
7, so each level still reads, merges and writes in 6 cycles. An updating
block issued in cycle 0 reserves the issue cycle whose reads would fall on
edge 7 (cycle 6). Updates still run at half the test rate, and forwarding
must cover the second half-block. This variant is not built, and its test
plan is the 16-lane one with the review case of eight-lane write-back
(distance 6 and 7 accesses to an updating block) added.

Floorplan
---------

The block is an L in a W by 0.75W bounding box. The northeast notch,
0.4W wide and 0.375W tall, belongs to the raster setup unit and holds no
rows, no shapes on any layer and no grid. The L's area is
0.75W\ :sup:`2` - 0.15W\ :sup:`2` = 0.6W\ :sup:`2`.

W is set at RTL freeze so that standard cells, tap cells and macros fill 52%
of the L's core after scan insertion. The fill is counted as the sign-off
utilization counts it, but over the L only. Until freeze we use W = 222 um
(H = 166.5 um). The macro area comes from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 20

   * - macro
     - count
     - size (um)
     - area (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84
     - 5,618
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - 351
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 2,809
   * - total
     - 9
     -
     - 8,778

About 50,000 cells of about 6,000 um\ :sup:`2` bring the fill to
14,780 um\ :sup:`2`. At 52% that needs 28,420 um\ :sup:`2` of core, and
0.6W\ :sup:`2` = 28,420 um\ :sup:`2` gives W = 217.6 um. At W = 222 um the
whole outline is 29,570 um\ :sup:`2` and the fill is 50% of it. The core
margin takes up the difference. With 1.5 um on every side the L's core is
(222 - 3) x (166.5 - 3) - 88.8 x 83.25 = 28,410 um\ :sup:`2`, and the fill
is 52% of that. At freeze we solve the same equation with the
scan-inserted area.

The level-0 macros are 84 um tall and the short arm only 0.375W = 83.25 um,
so all four banks go into the long arm, and the 512-bit loop stays on one
side of the inner corner. From the west edge the long arm must then hold
four banks (4 x 16.72 = 66.9 um), two lane channels of about 20 um and an
input strip of about 20 um, 127 um in all. With a little room we ask for
0.6W of at least about 130 um, that is W of at least about 217 um. At
W = 222 um the long arm is 133.2 um wide and the input strip gets about
26 um. The two rules give nearly the same W today, so the fit is checked
beside the 52% rule whenever W changes.

The regions below are placed at W = 222 um, with x to the east and y to the
north from the southwest corner of the outline, before the core margin.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - region
     - place
     - holds
   * - bank row
     - x 0 to 107, y 82.5 to 166.5
     - the four level-0 banks, flush with the north core edge, the first
       flush with the west core edge, as two facing pairs (``MY`` then ``R0``)
       with a 20-um channel inside each pair for the bank slices and lanes
   * - input strip
     - x 107 to 133, y 83 to 166.5
     - primitive pin registers, input queue, walker, scoreboard, issue
   * - inner corner
     - around x 133, y 42 to 83
     - level-1 macro flush with the notch's south edge, pins facing west,
       and the coarse test
   * - west edge
     - x 0 to about 20, y 42 to 82
     - register block and its crossing, ``clk_reg`` tree, clock, reset,
       register and scan pins
   * - south band
     - y 0 to about 42, both arms
     - mask unit, sweep, four survivor banks flush with the south core edge
       with narrow channels (one access a primitive), output queue at the
       south pins

Macros sit flush with a core edge or face a channel of at least 20 um.
Narrow rows between macros get no tap cells, and the pin-side channel needs
room for hold buffers, because every SRAM input has a 50 ps hold time in the
library. The level-0 row alone has 4 x 138 = 552 such inputs, which the two
channels share.

Only narrow paths cross the inner corner: the coarse test's bank enables,
survivor record writes, sweep reads and the clock spine. Record writes and
sweep reads pass through a pipeline register there. The bank enables cannot,
because they close the cycle-1 path (see Sizes and margins).

The pin count fits every edge with a wide pitch:

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - edge
     - length (um)
     - pins
     - pitch (um)
   * - notch's inner vertical edge
     - 83.25
     - 130 (``prim_*``)
     - 0.64
   * - south
     - 222
     - 90 (``mask_*``)
     - 2.5
   * - west, below the bank row
     - 82.5
     - 96 (register port, clocks, resets, scan)
     - 0.86

Clocking and resets
-------------------

``clk_core`` enters at the middle of the west edge, just below the bank row.
A spine on M6 runs east through the lower half of the block into the short
arm, so the short arm is fed around the notch and never across it. M5 ribs
rise from the spine up the long arm to the bank row, the channels and the
input strip. A rib that runs up to the north edge has a repeater halfway
up its north part, so that no driver's wire spans the whole arm: a wire's
slew grows with the square of its length, and one driver of the whole
north part is over the 50 ps slew target at its far taps. At W = 222 um
the spine is about 200 um long. Every clock net
above the leaf level is routed on M5 and M6 only, which the set-up script
enforces, and leaf nets route freely. ``clk_reg`` has a small tree of its
own at the west edge for the register block and the register half of its
crossing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clock target
     - value
   * - skew, every sink including SRAM clock pins
     - 80 ps
   * - slew at every pin of the tree, every corner and mode, with the
       routed wires' extracted parasitics
     - 50 ps
   * - share of non-leaf clock wire on M5 and M6
     - at least 90%

SRAM clock pins may be skewed early, as long as they stay within the 80 ps
skew target. An early macro clock starts the read sooner, which helps the
cycle-1 and cycle-2 read paths, and it also eases the 50 ps hold time on the
macro inputs.

Every clock gate sits in ``hzc_clock_gate``. Its enable is forced high while
its domain is in reset, so every gated flop sees its synchronous reset, and
``scan_en`` drives the cell's test enable.

Each reset pin feeds a three-stage ``hzc_reset_sync`` on its own clock. The
third stage is the domain's synchronous reset. The registers of
``prim_ready``, ``mask_valid`` and ``reg_ack`` are held low by the second
stage as well, so they fall one cycle before the rest of the domain enters
reset and are low in its first cycle in reset. They rise no earlier than
the cycle after the domain leaves reset. Every flop has a synchronous reset
only, so the clock must run while the reset pin is low.

The domain is in reset for as long as the pin was low, shifted by three
cycles, but one cycle can be lost in sampling the asynchronous pin. The
minimum lengths come from what the reset window must cover:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum
     - why
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The window must hold for the clock-gate latch and one cycle of reset
       at every flop, and the register side must catch it, which takes one
       ``clk_reg`` period plus setup (4.0 ns, about 5 core cycles). With the
       lost sampling cycle that is 6 cycles. We ask for 16 (14.5 ns), so the
       window spans at least three ``clk_reg`` edges and a read of a core
       register is always ended.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - The window must hold for the clock-gate latch and one cycle of reset,
       plus the lost sampling cycle, which is 3 cycles. The fourth is margin.
       A window of at least 12 ns is long enough for the core half of the
       crossing to see the request fall through its two-flop synchronizer
       (about 3 core cycles, 2.7 ns).

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - use
   * - M1, M2
     - followpins along the standard-cell rows
   * - M5, M6
     - straps over the whole L, M5 at a 5.4 um pitch for each net and M6
       at 10.8 um. The M5 straps also cross the macros and reach their M4
       supply pins, and over each macro further M5 straps run at 2.16 um.
   * - M7, M8, M9
     - straps at a 10.8 um pitch, with the block's supply pins on the M9
       straps
   * - M1 to M7
     - signal routing (M8 and M9 carry power only)

The macros' supply pins are horizontal M4 stripes across their full width,
so a vertical M5 strap over a macro reaches them anywhere. Every macro must
be crossed by at least one VDD and one VSS strap. Over the 8.36-um level-1
macro that means a pitch of at most about 8 um for each net.

The static drop is at most 2% per rail. Sign-off judges it at the typical
corner (0.7 V, so 14 mV) with the workload run's activity. The macro power
is fixed by the specification at the figures below, and sign-off adds them
to the power that the kit's SRAM views give for the workload, about 3.1 mW
for each macro at 0.909 ns. The grid is therefore sized for 4.3, 3.8 and
3.5 mW per level-0, survivor and level-1 macro, about 3.5 times the
specification's figures. Both sets are estimates, since the views are the
kit's placeholders.

Most of the drop sat in the via stacks and the M6 to M7 crossings next to
the survivor banks, where the macro current and the SRAM clock drivers
meet. The dense M5 straps over the macros, an M5 pitch of 5.4 um (which
halves the followpin length to the nearest stack) and M7 to M9 at 10.8 um
brought the worst drop of the routed block of run 101 from 2.99% to 1.55%
(run 103).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - macro
     - count
     - each (mW)
     - total (mW)
     - at 0.63 V (mA)
   * - level 0, ``fakeram_256x128``
     - 4
     - 1.2
     - 4.8
     - 7.6
   * - survivors, ``fakeram_256x64``
     - 4
     - 0.7
     - 2.8
     - 4.4
   * - level 1, ``fakeram7_256x32``
     - 1
     - 0.4
     - 0.4
     - 0.6
   * - all macros
     - 9
     -
     - 8.0
     - 12.7

Scan
----

Scan is full, and every flop has a synchronous reset only, because no ASAP7
scan flop has an asynchronous one. Eight chains are stitched in the flow:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - chain
     - clock
     - holds
   * - 0 to 6
     - ``clk_core``
     - the core flops, stitched by location
   * - 7
     - ``clk_reg``
     - the register-domain flops

No chain crosses a domain, and no chain ends on the first stage of a
synchronizer. A first stage then drives only its second stage and a short
scan connection, and no metastable value reaches a pin. The SDFH scan flops
give QN only, so every flop in a chain inverts, and the chain table of the
layout gives each chain's parity. ``scan_en`` drives every scan enable and
every clock gate's test enable, and it must be 0 in ``func``.

The registers named in this plan come to about 7,500 core flops, the five
512-bit forwarding registers, the bank read registers, the valid bits and
the two queues being most of them. That makes about 1,070 flops a core
chain, which shifts in about 10.7 us at 100 MHz. Chain 7 holds about 120.
These counts are estimates until scan insertion gives the chain table.

In ``shift`` both clocks run at 10 ns. The scan ports get 40% of the
period on each side, from the mean register clock arrival, which leaves the
block 6 ns for its pin to flop paths:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - port
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``scan_en``, ``scan_in[6:0]``
     - ``clk_core``
     - 0 to 4.0
     -
   * - ``scan_in[7]``
     - ``clk_reg``
     - 0 to 4.0
     -
   * - ``scan_out[6:0]``
     - ``clk_core``
     -
     - 0 to 4.0
   * - ``scan_out[7]``
     - ``clk_reg``
     -
     - 0 to 4.0

``scan_en`` is timed in ``shift`` and not held there by case analysis. Its
buffer tree reaches the SE pin of every scan flop and the test enable of
every clock gate, and the change from shift to capture has to cross that
tree within one shift period. With the enable free, the timer checks setup,
hold and transition at every sink, and it times the functional D paths at
the shift period as well. The enable is timed from ``clk_core`` only, and
its paths into ``clk_reg`` flops are timed as paths of one clock, since
both shift clocks come from the tester in phase. In ``func`` the enable stays at 0. The flow frees
it during every repair and gives it the early budget of 0 ns, so hold
repair sees the enable paths too.

RTL freeze
----------

The RTL is frozen at commit 453a989 (``rtl/`` and ``design.json``). From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and its run record names that reason.

After scan insertion the block holds 6,008 um\ :sup:`2` of standard cells
(40,664 cells), 131 um\ :sup:`2` of tap cells (4,486) and the macros'
8,778 um\ :sup:`2`, 14,917 um\ :sup:`2` in all (run 105). With the flow's
core margin of 2.16 um the L's core is
(W - 4.32) x (0.75W - 4.32) - 0.15W\ :sup:`2`, which is 27,876 um\ :sup:`2`
at W = 222 um once the rows are snapped, so the fill is 53.5% there. A fill
of 52% takes 28,690 um\ :sup:`2` of core, which gives W = 225.0 um
(168.75 um tall). The long arm is then 0.6W = 135.0 um wide, so it holds the
four banks, the two lane channels and an input strip of about 28 um, and
both rules of the Floorplan section agree on W = 225 um. The layouts of
this document's runs still use W = 222 um.

One RTL change came after freeze, for a failing test: the review run's
16-draw case held 14 draws at most (Design review of hzc, Tests added at
layout closure). The input queue grew from eight to nine words and counts
the walker's take of the same cycle when it raises ``prim_ready``
(commit f99c765, Ordering above). The scan flops went from 7,947 to 8,060
(the new entry keeps only the word bits that the walker reads, and each
pointer gained a bit), and the fill after scan at W = 225 um rose from
52.0% to 52.1% (run 109), inside the floorplan check's band.

Sizes and margins
-----------------

Memory sizes
~~~~~~~~~~~~

A bin of 512 x 512 pixels is 64 x 64 tiles, 4,096 tiles in 256 blocks of
4 x 4. Level 0 keeps 32 bits a tile, 131,072 bits, which is four banks of
256 x 128 with one tile row of a block in each bank. Level 1 keeps one
32-bit word a block, 256 x 32. The survivor list keeps 1,024 records of
64 bits, four banks of 256 x 64. At 16 tiles a cycle a bin's 256 blocks pass
in 256 cycles for a test-only primitive that covers the bin, and in 512
cycles for an updating one.

Cycle budget
~~~~~~~~~~~~

At SS, 0.63 V and 100 C the late derate is 1.05 x 1.06 on cells and
1.10 x 1.06 = 1.166 on the typical-only SRAM views. Every macro read is
218 ps in the library, so 218 x 1.166 = 254 ps of the 909 ps period. The
SRAM figures are estimates for the same reason. What is left in each path
below covers the logic, the wire and the capturing register's setup.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - path
     - fixed cost (ps)
     - left (ps)
   * - level-0 read to the bank read registers (cycle 2)
     - 254 read, 27 uncertainty
     - 628
   * - level-1 read, coarse test, bank enables (cycle 1)
     - 254 read, 50 macro setup, 27 uncertainty
     - 578
   * - ``prim_*`` pin to its register
     - 365 input delay, 27 uncertainty
     - 517 plus clock insertion
   * - register to ``mask_*`` pin
     - 455 output delay, 27 uncertainty
     - 427 minus clock insertion

The output path is the tighter one, because the clock insertion delay counts
against it. With 150 ps of insertion, for example, 277 ps remain for
clock-to-Q and the wire to the pin, so the output registers are placed at
the south pins.

As a planning rule a path that crosses more than about 60 um gets a pipeline
register. The cycle-1 path is the exception. It runs from the level-1 macro
at the inner corner to the enables of all four banks, about 120 um to the
farthest one, and it has the 578 ps above for the valid-bit select, the
16-bit compare and that wire. If it does not close in placed timing, level 0
is read for every block and the coarse result cancels only the merge and the
writes. Results stay the same, read power rises, and the pipeline table
above changes with it.

The level-1 reduction over 16 tiles takes two stages (cycles 4 and 5), and
the forwarding mux's match vector is computed a cycle ahead (cycle 2), so
the 512-bit select in cycle 3 sees only a decoded select.

Issue slots
~~~~~~~~~~~

A block issued in cycle c reads level 1 at edge c and level 0 at edge c + 1.
If it updates, it writes level 1 at edge c + 6 and level 0 at edge c + 7, and
issue cycle c + 6 is reserved for it. Take an updating primitive that covers
blocks 0 to 5 (tiles (0, 0) to (23, 3)) and issues them in cycles 0 to 5:

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - cycle
     - issue
     - level-1 macro at the edge
     - level-0 banks at the edge
   * - 0
     - block 0
     - read 0
     -
   * - 1 to 5
     - blocks 1 to 5
     - read 1 to 5
     - read 0 to 4
   * - 6
     - bubble of block 0
     - write 0
     - read 5
   * - 7 to 11
     - bubbles of blocks 1 to 5
     - write 1 to 5
     - write 0 to 4
   * - 12
     - next block
     - read
     - write 5
   * - 13
     - next block
     - read
     - read

No edge has two accesses to one macro. Six blocks take twelve cycles, half
the test-only rate, as the throughput requirement allows. A test-only block
may use any cycle that no updating block has reserved.

Forwarding depth
~~~~~~~~~~~~~~~~

Take a reader issued in cycle c and an older updating block of the same
index issued in cycle c - d. The older block writes level 0 at edge
c - d + 7 and the reader reads it at edge c + 1, so the reader sees the
write in the macro only when d is 7 or more. At d = 6 the reader would have
issued in the older block's reserved bubble, which cannot happen. That
leaves d = 1 to 5, and each needs its own register, the four stage registers
from merge to write for d = 1 to 4 and the write-hold register for d = 5.
Five registers and the macro data make the 6:1 mux.

Draw ordering
~~~~~~~~~~~~~

A block uses its coarse result only when its own draw is the oldest entry
that the scoreboard holds. For example, an earlier draw that has drained
left block 5 at 0x2000 in every tile. Draw A (ALWAYS, write) has one
primitive P1 that fully covers block 5 at 0x8000 and issues in cycle 0.
Draw B (LESS, no write) has P2 (zmin = zmax = 0x6000) on block 5, issued in
cycle 1. In draw order block 5 holds 0x8000 when P2 is tested, so P2
passes.

Level 1 still holds {0x2000, 0x2000} for block 5 in cycle 1, because P1
writes it only at edge 6, and on that word the coarse test would cull P2.
Draw A is still held, so P2 makes no level-1 read at all and reads level 0
at edge 2.
Its match vector finds P1 at d = 1, the stage-3 register supplies
{0x8000, 0x8000}, and P2's tiles pass. P1 leaves cycle 7 at edge 7, draw A
closes, and blocks of draw B from cycle 8 on use their coarse results again,
since level 1 then holds P1's write. The walker never waited.

Survivors and retest
~~~~~~~~~~~~~~~~~~~~

Take a LESS primitive with tag 0x00ABCD, box (5, 3) to (20, 9) and zmin
0x4003 whose first test passes. Its record is:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - field
     - value
     - bits
   * - tag
     - 0x00ABCD
     - [63:40]
   * - box
     - 5, 3, 20, 9
     - [39:16] = 0x143509
   * - direction
     - 0 (less-type)
     - [15]
   * - depth
     - zmin[15:1] = 0x2001
     - [14:0]

The whole record is 0x00ABCD1435092001. At bin end the retest depth is
r = {0x2001, 0} = 0x4002, at or below zmin. A tile is culled when
r > max, so a tile with a final max of 0x4001 is culled. A tile with max
0x4002 is kept, although the exact zmin would have culled it. Rounding costs
at most one depth step of culling and never culls a visible tile. For a
greater-type primitive with zmax 0x1234 the record keeps 0x091A, and
r = {0x091A, 1} = 0x1235, at or above zmax.

Mask bits
~~~~~~~~~

A block lies inside one region, because a region is two blocks wide and two
tall, so each block sets at most mask bit ``8*(by >> 1) + (bx >> 1)``. The
box from tile (5, 3) to (20, 9) touches regions rx 0 to 2 and ry 0 and 1,
so its possible mask bits are 0, 1, 2, 8, 9 and 10 (``mask_bits`` =
0x0000000000000707 when every region passes). It issues 15 blocks, bx 1 to 5
and by 0 to 2 (block indices 1 to 5, 17 to 21 and 33 to 37). Block 1, for
example, has the touched mask 0xE000, that is block tiles (1, 3), (2, 3)
and (3, 3), which are bin tiles (5, 3) to (7, 3).

Sweep
~~~~~

At bin end the block drains, then the sweep reads one record a cycle and
the walker issues its blocks as test-only, one a cycle with no bubbles. The
sweep therefore takes about as many cycles as the survivors have blocks.
A thousand survivors of four blocks each take about 4,000 cycles
(3.6 us at 1.1 GHz). The worst case is 1,024 records that each cover the
whole bin, 262,144 cycles or about 238 us, and input is held all that time.
A held ``mask_ready`` stops the sweep as it stops the bin.
