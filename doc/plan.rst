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
     - 8-entry input FIFO behind the pin registers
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
     - 16-entry mask FIFO and the pin registers with the skid buffer
   * - ``hzc_regs``
     - register file on ``clk_reg``
   * - ``hzc_reg_cdc``
     - request/acknowledge crossing of register reads to the core
   * - ``hzc_sram_l0``, ``hzc_sram_l1``, ``hzc_sram_surv``
     - wrappers of the memory macros
   * - ``hzc_clock_gate``, ``hzc_sync``, ``hzc_reset_sync``
     - wrappers of the clock-gate cell and the synchronizers

The block is built with ``LANES = 16``: four bank slices of four lanes, one
lane per tile of a block. ``LANES = 8`` is specified below but not built.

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
       to all four banks; level-0 read at edge 1, left out for a culled block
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

Ordering
--------

A draw is a run of primitives with the same func and write bit. The
scoreboard holds the draws from the input to the end of the pipeline, in
order, at most 16. An entry opens when a primitive is taken at the input
with a func or write that differs from the youngest entry's (or when none
is held), and counts the draw's primitives that are not finished. A
primitive finishes when its last block leaves cycle 7. An entry closes when
its count is zero and it is not the youngest. ``prim_ready`` is low while 16
entries are held, so the 17th draw waits at the input.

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

At bin end the sweep reads the records in order, one a cycle, through a
pipeline register at the inner corner, and hands each to the walker as a
test-only retest primitive. Its blocks use the strict rule of the interface
document, always read level 0 and never write. The masks leave through the
mask queue as usual. Input is held until the last survivor's mask has been
decided.

LANES = 8
---------

With eight lanes each slice has two, which take tile columns 0 and 1 and
then 2 and 3 of the same read, so a block takes two cycles and a test-only
block issues in every other cycle. The single write bubble of the 16-lane
schedule no longer fits: with blocks issued in cycles 0, 2, 4 and 6 the
level-1 reads fall on even edges and the level-0 reads on odd ones, and an
updating block's writes at edges 6 and 7 meet the reads of the block issued
in cycle 6. So an updating block issued in cycle 0 reserves issue cycles 6
and 7, and both levels are written at edge 7 (level 1 from the second
half-block's reduction, which ends in cycle 6). Updates still run at half
the test rate, and forwarding must cover the second half-block. This
variant is not built.
