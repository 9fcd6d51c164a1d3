--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -271,10 +271,17 @@
 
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
+and every mask of the bin is emitted at once. A primitive that would be
+stored but finds the limit reached is emitted at its first test and counted
+in ``SPILL_COUNT``.
+
 At the bin's end each survivor is retested over its touched tiles with the
 strict rule of its direction and the retest depth r from its record:
 
@@ -349,7 +356,8 @@
 the table reads 0, and a write to it or to a read-only register is
 acknowledged and has no effect. A request to ``ID``, ``CONTROL`` or an
 unmapped address is acknowledged two ``clk_reg`` cycles after ``reg_req``
-rises, and a read of a core register within seven.
+rises, and a read of a core register, or a write of ``SURVIVOR_LIMIT``,
+within seven.
 
 .. list-table::
    :header-rows: 1
@@ -394,7 +402,13 @@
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
@@ -403,6 +417,17 @@
 block is quiet, and a read that meets a count update returns either the old
 or the new value.
 
+``SURVIVOR_LIMIT`` is kept on ``clk_core`` too. A write crosses to the core
+with the same request and acknowledge as a read of a core register, and is
+acknowledged only once the core holds the new value (see the resets below
+for a write that meets a core reset). A read returns bits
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
@@ -427,17 +452,19 @@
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
+       acknowledge. The core keeps running. ``SURVIVOR_LIMIT`` is not reset,
+       and a write of it that the reset ends may or may not take effect.
 
 The core reset's minimum covers the synchronizer, the clock-gate latch and
 one clock cycle of reset, with margin. The register reset's minimum also
-lets the crossing to the core clear a read that the reset drops. The read
-crossing keeps answering through a core reset, so no reset length of either
-domain can hang the register port.
+lets the crossing to the core clear a read or a write that the reset
+drops. The crossing keeps answering reads through a core reset, so no reset
+length of either domain can hang a read.
 
 While the core logic is in reset ``prim_ready`` and ``mask_valid`` are low,
 from the first cycle on, and stay low until the cycle after it leaves reset.
@@ -447,8 +474,18 @@
 
 A read of a core register while the core logic is in reset, or across the
 start of a core reset, is acknowledged with read data 0 or with the value
-from before the reset. A read never waits for the core reset to end, and
-the register port never hangs on a reset of either domain.
+from before the reset. A read never waits for the core reset to end.
+
+A write of ``SURVIVOR_LIMIT`` is not taken while the core logic is in reset.
+It waits, and is acknowledged within seven ``clk_reg`` cycles after the core
+logic leaves reset, with the new value in effect. This is the one request
+that waits for a reset, and only for the core reset. A write that is
+acknowledged before a core reset starts is undone by it, since the reset
+sets the limit to 1,024. A write that a register reset ends without its
+acknowledge leaves the limit at its old value or at the written one. In
+every case the limit is one whole value. The register port never hangs on a
+register reset, and on a core reset only while a write of
+``SURVIVOR_LIMIT`` waits for it.
 
 Scan
 ----
