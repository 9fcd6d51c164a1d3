--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -271,10 +271,16 @@
 
 1. A zero mask is emitted at once.
 2. A nonzero mask of a less-type or greater-type function is stored as a
-   survivor record while ``RETEST_EN`` is set and fewer than 1,024 records
-   are stored in the bin. It gives no mask word yet.
+   survivor record while ``RETEST_EN`` is set and the bin holds fewer
+   records than its survivor limit. It gives no mask word yet.
 3. Any other mask is emitted at once.
 
+A bin's survivor limit is the value of ``SURVIVOR_LIMIT`` at its bin begin,
+or 1,024 where that value is larger. With the reset value the limit is 1,024,
+the capacity of the survivor memories. With a limit of 0 no record is stored,
+and every mask of the bin is emitted at once. A primitive that finds the
+limit reached is emitted at its first test and counted in ``SPILL_COUNT``.
+
 At the bin's end each survivor is retested over its touched tiles with the
 strict rule of its direction and the retest depth r from its record:
 
@@ -349,7 +355,8 @@
 the table reads 0, and a write to it or to a read-only register is
 acknowledged and has no effect. A request to ``ID``, ``CONTROL`` or an
 unmapped address is acknowledged two ``clk_reg`` cycles after ``reg_req``
-rises, and a read of a core register within seven.
+rises, and a read of a core register, or a write of ``SURVIVOR_LIMIT``,
+within seven.
 
 .. list-table::
    :header-rows: 1
@@ -394,7 +401,13 @@
      - RO
      - 0
      - primitives of the open bin that would have been stored but found
-       1,024 records already stored
+       the bin's survivor limit reached
+   * - 0x06
+     - ``SURVIVOR_LIMIT``
+     - RW
+     - 0x00000400
+     - [10:0] most survivor records that a bin stores, taken at its bin
+       begin; a value above 1,024 acts as 1,024; other bits read 0
 
 ``ID`` and ``CONTROL`` are kept on ``clk_reg``. The other registers are kept
 on ``clk_core``: a read of one of them crosses to the core and back, and
@@ -403,6 +416,16 @@
 block is quiet, and a read that meets a count update returns either the old
 or the new value.
 
+``SURVIVOR_LIMIT`` is kept on ``clk_core`` too. A write crosses to the core
+with the same request and acknowledge as a read of a core register, and is
+acknowledged only once the core holds the new value. A read returns bits
+[10:0] as they were written, so 0x7FF reads back as 0x7FF although it acts as
+1,024. Each bin takes the limit at its bin begin, as it takes ``CONTROL``. A
+bin that begins after a write's acknowledge has the new limit, and a bin that
+begins while the write crosses has either the old limit or the new one, never
+a mix of their bits. A bin keeps its limit to its end, so a write during an
+open bin applies from the next bin begin.
+
 ``CONTROL`` is seen by the core through a synchronizer and is taken by each
 bin at its bin begin, so a bin keeps the settings it started with. A write
 reaches the core within 3 ``clk_reg`` cycles plus 3 ``clk_core`` cycles of
@@ -427,17 +450,19 @@
      - empties the input and mask queues, the pipeline, the scoreboard and
        the survivor list, closes the bin and clears the counts and
        ``STATUS``. Words taken before the reset reached the logic are lost
-       without a mask. ``CONTROL`` is not changed.
+       without a mask. Sets ``SURVIVOR_LIMIT`` to 1,024. ``CONTROL`` is
+       not changed.
    * - ``rst_reg_n``
      - 4 ``clk_reg`` cycles
      - resets ``CONTROL`` to 0x00000003 and ends an open request without an
-       acknowledge. The core keeps running.
+       acknowledge. The core keeps running, and ``SURVIVOR_LIMIT`` is not
+       changed.
 
 The core reset's minimum covers the synchronizer, the clock-gate latch and
 one clock cycle of reset, with margin. The register reset's minimum also
-lets the crossing to the core clear a read that the reset drops. The read
-crossing keeps answering through a core reset, so no reset length of either
-domain can hang the register port.
+lets the crossing to the core clear a read or a write that the reset
+drops. The crossing keeps answering through a core reset, so no reset length
+of either domain can hang the register port.
 
 While the core logic is in reset ``prim_ready`` and ``mask_valid`` are low,
 from the first cycle on, and stay low until the cycle after it leaves reset.
@@ -447,8 +472,13 @@
 
 A read of a core register while the core logic is in reset, or across the
 start of a core reset, is acknowledged with read data 0 or with the value
-from before the reset. A read never waits for the core reset to end, and
-the register port never hangs on a reset of either domain.
+from before the reset. A write of ``SURVIVOR_LIMIT`` that meets a core reset
+is acknowledged too, and leaves the limit at 1,024 or at the written value.
+A write that a register reset ends without its acknowledge leaves the limit
+at its old value or at the written one. In every case the limit is one whole
+value, and a write whose request starts after both resets have ended takes
+effect. A read never waits for the core reset to end, and the register port
+never hangs on a reset of either domain.
 
 Scan
 ----
