Interface of hzc
================

The ``hzc`` block takes primitives from the position-only pass, tests each
one against a min/max depth pyramid for one 512x512-pixel bin, updates the
pyramid from depth-writing primitives and returns one 88-bit visibility mask
for every primitive. This page gives everything that can be seen at the
ports and the registers. Internal structure and timing are in the plan.

Conventions
-----------

A bin is 64 x 64 tiles of 8 x 8 pixels. Tile coordinates (x, y) run from 0
to 63, x to the east. Depth is an unsigned 16-bit number and 0 is nearest.
A region is 8 x 8 tiles (64 x 64 pixels), and region (rx, ry) holds the
tiles with ``x >> 3 == rx`` and ``y >> 3 == ry``.

All transfers are sampled on the rising edge of their clock. A valid/ready
transfer takes place in a cycle where both are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     - 
     - core clock, 0.909 ns in ``func``, 10 ns in ``shift``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 
     - register clock, 4.0 ns in ``func``, 10 ns in ``shift``; asynchronous
       to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - register reset, active low
   * - ``prim_valid``
     - in
     - core
     - a primitive word is offered
   * - ``prim_ready``
     - out
     - core
     - the block takes the word
   * - ``prim_data[127:0]``
     - in
     - core
     - primitive word
   * - ``mask_valid``
     - out
     - core
     - a mask word is offered
   * - ``mask_ready``
     - in
     - core
     - the replay list writer takes the word
   * - ``mask_bits[63:0]``
     - out
     - core
     - visibility mask, bit ``8*ry + rx`` for region (rx, ry)
   * - ``mask_tag[23:0]``
     - out
     - core
     - tag of the primitive that the mask belongs to
   * - ``reg_req``
     - in
     - reg
     - register request
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - reg
     - register address (one address per 32-bit register)
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - reg
     - one-cycle acknowledge that ends a request
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in ``func``
   * - ``scan_in[7:0]``
     - in
     - 
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 
     - scan chain outputs; tied low in the RTL, driven by the chains after
       scan insertion

Every input and output is registered at its pin, inside the block. A
``prim_valid`` or ``mask_ready`` with its data is therefore seen by the
logic one cycle after the transfer, and ``prim_ready``, ``mask_valid`` and
``reg_ack`` come straight from flip-flops.

Primitive word
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - [127:126]
     - kind
     - 0 primitive, 1 bin begin, 2 bin end, 3 reserved
   * - [125:102]
     - tag
     - returned with the primitive's mask
   * - [101:99]
     - func
     - depth function, see below
   * - [98]
     - write
     - depth write enable
   * - [97:82]
     - zmin
     - nearest depth of the primitive; for a bin begin, the clear depth
   * - [81:66]
     - zmax
     - farthest depth of the primitive
   * - [65:60]
     - x0
     - tile bounding box, west column (inclusive)
   * - [59:54]
     - y0
     - tile bounding box, first row (inclusive)
   * - [53:48]
     - x1
     - tile bounding box, east column (inclusive)
   * - [47:42]
     - y1
     - tile bounding box, last row (inclusive)
   * - [41:36]
     - cx0
     - fully covered tile rectangle, west column (inclusive)
   * - [35:30]
     - cy0
     - fully covered rectangle, first row
   * - [29:24]
     - cx1
     - fully covered rectangle, east column
   * - [23:18]
     - cy1
     - fully covered rectangle, last row
   * - [17]
     - cvalid
     - the fully covered rectangle is given
   * - [16:0]
     -
     - ignored

A bin begin uses only kind and the clear depth. A bin end and a reserved
word use only kind. The producer guarantees that every pixel of every tile
in the covered rectangle is covered by the primitive and that every depth it
writes lies in [zmin, zmax]. The block checks neither.

Depth functions
---------------

The function and the stored tile bounds {min, max} decide whether a tile can
pass. A tile that cannot pass is culled.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - func
     - name
     - tile can pass when
     - update of a passing tile (write = 1)
   * - 0
     - NEVER
     - never
     - none
   * - 1
     - LESS
     - zmin < max
     - min = min(min, zmin); covered: max = min(max, zmax)
   * - 2
     - EQUAL
     - zmin <= max and zmax >= min
     - none
   * - 3
     - LEQUAL
     - zmin <= max
     - as LESS
   * - 4
     - GREATER
     - zmax > min
     - max = max(max, zmax); covered: min = max(min, zmin)
   * - 5
     - NOTEQUAL
     - not (zmin = zmax = min = max)
     - covered: {zmin, zmax}; otherwise min = min(min, zmin), max = max(max, zmax)
   * - 6
     - GEQUAL
     - zmax >= min
     - as GREATER
   * - 7
     - ALWAYS
     - always
     - as NOTEQUAL

A tile is touched when it lies in the bounding box, and covered when it lies
in the bounding box and, with cvalid set, in the covered rectangle. Only
touched tiles are tested and updated. An empty box (x0 > x1 or y0 > y1)
touches nothing. LESS and LEQUAL are the less-type functions, GREATER and
GEQUAL the greater-type ones. A primitive updates the pyramid when write is
set and its function is LESS, LEQUAL, GREATER, GEQUAL, NOTEQUAL or ALWAYS.
EQUAL and NEVER never change a stored depth, so they are treated as
test-only whatever their write bit says.

With ``CULL_EN`` clear (see the registers), every touched tile passes, for
every function, and updates still follow the table.

The result of a primitive is exactly that of testing and then updating every
touched tile, one primitive after another in input order, against a pyramid
that starts each bin with {clear, clear} in every tile. The block's internal
level-1 bounds, forwarding and pipeline never change a result.

Bins
----

A bin begin opens a bin with its clear depth. Primitives inside a bin are
tested against the pyramid and update it. A bin end closes it: the block
waits until every earlier primitive has been tested, then retests the stored
survivors (below) against the final pyramid and emits their masks. No word
leaves the input queue while the retest runs, so ``prim_ready`` falls once
the queue is full.

A bin begin that arrives while a bin is open first ends that bin, exactly as
a bin end would. A bin end outside a bin, and a reserved word anywhere, is
taken and dropped. A primitive outside a bin is not tested: its mask has a
bit set for every region that its box touches, it is never stored and the
pyramid is not touched. After a core reset no bin is open.

Mask word
---------

``mask_bits`` bit ``8*ry + rx`` is set when some touched tile of region
(rx, ry) passes. ``mask_tag`` is the primitive's tag. Every primitive gives
exactly one mask word; bin begins, bin ends and reserved words give none.

Inside a bin a primitive's first test decides what happens to it:

1. A zero mask is emitted at once.
2. A nonzero mask of a less-type or greater-type function is stored as a
   survivor record while ``RETEST_EN`` is set and fewer than 1,024 records
   are stored in the bin. It gives no mask word yet.
3. Any other mask is emitted at once.

At the bin's end each survivor is retested over its touched tiles with the
strict rule of its direction and the retest depth r from its record:

* less-type: r = {zmin[15:1], 0}, and a tile is culled when r > max;
* greater-type: r = {zmax[15:1], 1}, and a tile is culled when r < min.

With ``CULL_EN`` clear no tile is culled in the retest either. Its mask has a
bit for every region with a tile that is not culled. The retest depth is
rounded in the safe direction, so a retest never culls a tile that the
unrounded depth would keep.

Masks of one bin leave in input order, survivors left out. The survivors
follow in the order in which they were stored, after every other mask of the
bin and before any mask of a later word.

Survivor record
---------------

The record is kept in the survivor memories and is not seen at the ports.
It is given here because the retest is defined by it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [63:40]
     - tag
     - primitive tag
   * - [39:16]
     - box
     - x0, y0, x1, y1, 6 bits each, x0 highest
   * - [15]
     - direction
     - 0 less-type, 1 greater-type
   * - [14:0]
     - depth
     - zmin[15:1] for less-type, zmax[15:1] for greater-type

Flow control
------------

``prim_ready`` may fall and rise in any cycle. It is low while the input
queue is full (no word leaves the queue while a bin-end retest runs), while
the scoreboard holds 14 or more draws (a draw is a run of primitives with
the same func and write, and up to two more words can still enter, so at
most 16 are held), and in every cycle in
which the core logic is in reset. The producer may hold
``prim_valid`` high with stable data or drop it at any time; a word is taken
only in a cycle with both high.

``mask_valid`` stays high with stable ``mask_bits`` and ``mask_tag`` until
the word is taken. ``mask_ready`` may be held low for any length of time,
during a bin or during the retest, and the block then stops taking input
once its queues are full. No word is lost or repeated.

The block sustains one block of 4 x 4 tiles per cycle for test-only
primitives and one per two cycles for updating ones, when ``prim_valid`` and
``mask_ready`` are held high.

Registers
---------

A request starts in a ``clk_reg`` cycle with ``reg_req`` high while no other
request is open. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay
stable and ``reg_req`` high until the cycle in which ``reg_ack`` is high.
``reg_ack`` is high for exactly one cycle, and for a read ``reg_rdata`` holds
the data in that cycle (it is 0 in every other cycle). A new request may
start in the cycle after ``reg_ack``. A request to an address that is not in
the table reads 0, and a write to it or to a read-only register is
acknowledged and has no effect. A request to ``ID``, ``CONTROL`` or an
unmapped address is acknowledged two ``clk_reg`` cycles after ``reg_req``
rises, and a read of a core register within seven.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x485A4301
     - block identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000003
     - [0] ``CULL_EN``, [1] ``RETEST_EN``; other bits read 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] bin open (until its bin-end retest has ended), [1] retest
       running, [2] block idle (no word held anywhere and no mask waiting;
       stored survivors do not count), [8:4] draws held by the scoreboard
       (the youngest draw is held until the next one opens, so an idle block
       reads 1 here after its first primitive, until a core reset),
       [26:16] survivors stored in the open bin, 0 between bins
   * - 0x03
     - ``PRIM_COUNT``
     - RO
     - 0
     - primitives taken since the last bin begin (wraps at 2^32)
   * - 0x04
     - ``CULLED_COUNT``
     - RO
     - 0
     - masks emitted with all bits zero since the last bin begin, counted
       when the mask is decided, not when it leaves the block
   * - 0x05
     - ``SPILL_COUNT``
     - RO
     - 0
     - primitives of the open bin that would have been stored but found
       1,024 records already stored

``ID`` and ``CONTROL`` are kept on ``clk_reg``. The other registers are kept
on ``clk_core``: a read of one of them crosses to the core and back, and
returns the value of one core cycle between the request and the
acknowledge. The counts and ``STATUS`` therefore only read exactly while the
block is quiet, and a read that meets a count update returns either the old
or the new value.

``CONTROL`` is seen by the core through a synchronizer and is taken by each
bin at its bin begin, so a bin keeps the settings it started with. A write
reaches the core within 3 ``clk_reg`` cycles plus 3 ``clk_core`` cycles of
its acknowledge. A bin that begins while a write crosses takes each bit old
or new. Primitives outside a bin follow neither bit.

Resets
------

Each reset is asserted asynchronously at its pin and is synchronized inside
the block. The logic of a domain is in reset from the third rising edge of
its clock that samples the pin low until the third that samples it high.
``prim_ready``, ``mask_valid`` and ``reg_ack`` fall at the third edge that
samples the pin low and can rise at the fourth that samples it high.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum low time
     - what it does
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - empties the input and mask queues, the pipeline, the scoreboard and
       the survivor list, closes the bin and clears the counts and
       ``STATUS``. Words taken before the reset reached the logic are lost
       without a mask. ``CONTROL`` is not changed.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - resets ``CONTROL`` to 0x00000003 and ends an open request without an
       acknowledge. The core keeps running.

The core reset's minimum covers the synchronizer, the clock-gate latch and
one clock cycle of reset, with margin. The register reset's minimum also
lets the crossing to the core clear a read that the reset drops. The read
crossing keeps answering through a core reset, so no reset length of either
domain can hang the register port.

While the core logic is in reset ``prim_ready`` and ``mask_valid`` are low,
from the first cycle on, and stay low until the cycle after it leaves reset.
While the register logic is in reset ``reg_ack`` is low and ``reg_req`` is
ignored. A request that is still high when the register reset ends is taken
as a new request in the first cycle after the reset, and its acknowledge
times count from that cycle, so a request to ``ID``, ``CONTROL`` or an
unmapped address is acknowledged within two.

A read of a core register while the core logic is in reset, or across the
start of a core reset, is acknowledged with read data 0 or with the value
from before the reset. A read never waits for the core reset to end, and
the register port never hangs on a reset of either domain.

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks run at 10 ns. There are
eight chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the
``clk_core`` flip-flops and chain 7 the ``clk_reg`` ones. Each chain inverts
an odd or even number of times, as the chain table of the layout gives.
``scan_en`` also opens every clock gate. In ``func`` it must be 0.
