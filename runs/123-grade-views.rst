123 Speed grade hzc_1200: the release configuration at eight threads
====================================================================

Run 121's configuration (the bank-enable hunk, no late clocks) rebuilt
from synthesis at eight threads, the release's count, with release 2.0's
views (``make grade-views THREADS=8``), so that the views could be
committed before the clean release run.

.. code-block:: none

   synthesis: 40625 cells, 5.43E+03 um2
   3_place  worst slack max -4.6
   4_cts    worst slack max 4.2    worst slack min 6.8
   5_route  worst slack max -10.8
   6_final  worst slack max 2.1    worst slack min 2.8
   ECO      worst slack max 3.6    worst slack min 9.8

Every figure equals run 121's at six threads, and so do the routed
netlist, the abstract, the five timing models and the six hand-off SDCs
(byte for byte; the GDS differs only in its time stamp). The views were
committed as ``views/release_2.0`` (commit b4ec6b4).

Run 121's build also served to try every own check of the grade before the
release run: the floorplan check (52.06% at the start, 57.5% placed), clock
wire 91.9% on M5/M6, SLVT 6.9% of cells, skew 61.3 ps at SS and 46.0 ps at
TT, clock slew 27.0 ps, scan shift through all eight chains, the abstract,
the eight model checks and the shift-model test, and the hand-off SDC
check with its two bad cases. All passed, once the hand-off netlist and
SPEF were in that build's hand-off folder.
