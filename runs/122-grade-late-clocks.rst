122 Speed grade hzc_1200: late clocks on the mask registers, not kept
=====================================================================

Run 119 left the mask interface (``mask_ready`` into ``mask_bits`` and
``mask_tag``) 9.9 ps short after routing. The 88 mask output registers
have over 150 ps to spare on their own outputs, so this run gave their
clock pins two delay buffers behind their leaf buffers (36 buffers in all)
after the tree's balance, on run 121's placement at eight threads.

.. code-block:: none

   late clocks: 36 delay buffers
   4_cts    worst slack max 4.2    worst slack min 6.8    (4,718 hold buffers)
   5_route  worst slack max -10.1
   6_final  worst slack max -1.3   worst slack min 3.0

It ended 3.4 ps below run 121, which routed the same interface at
+19.0 ps without late clocks. The mask registers are also port registers,
which sign-off holds within 5% of the period (41.65 ps) of the mean clock
arrival; run 121 has them within 12.6 ps, and two buffers would have taken
about 30 ps of that room. The step was taken out of the flow and the run
stopped before its ECO.
