126 Clock-tree settings moved: release 1.0, 1.1 and 2.0 rebuilt
===============================================================

The clock tree section of ``flow/config.tcl`` held the tool tree's
settings (root buffer, buffer list, cluster size and diameter, a repair
utilization and a don't-use list), which no script read, while
``flow/clock.tcl`` set its own SLVT cells, pitches, leaf and branch
limits, balance step, SRAM lead and repair margins. Those now stand in the
section and ``clock.tcl`` reads them (commit c5c00e8), with the same
values.

Release 1.0 (``make views THREADS=8``), the grade (``make grade-gds`` and
``make grade-views``, eight threads) and ECO 1 (``make eco1-views``) were
rebuilt from an empty build folder with the change. The stamp of the clock
tree stage changed, so the tree, routing and ECO stages all ran again.

.. code-block:: none

   release 1.0  4_cts worst slack max 4.3, min 8.8   ECO max 21.1, min 9.6
   grade        4_cts worst slack max 4.2, min 6.8   6_final max 2.1, min 2.8

Every committed view came out byte for byte the same: ``views/`` (the
abstract and three timing models of release 1.0), ``views/release_1.1``
(abstract, five models, seven SDCs, 13 files) and ``views/release_2.0``
(the same 13). ``make update-eco1-frozen`` rewrote ``signoff/hzc_eco1.frozen.toml``
unchanged with the ECO scripts as generalized for ECO 2.
