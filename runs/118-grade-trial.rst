118 Speed grade hzc_1200: trial at 833 ps
=========================================

The grade's first synthesis, floorplan, scan and placement at 0.833 ns, on
the grade's sources (release 1.0's RTL with ECO 1's patch, no timing
patch), at eight threads, with scan flops, clock gates, the derates and
the uncertainty in. The per-stage tables come from ``scripts/stage_paths.tcl``
and ``scripts/stage_table.py``. doc/grade.rst has the full table.

Synthesis and start fill
------------------------

.. code-block:: none

   synthesis: 40018 cells, 5.37E+03 um2
   scan flops: 8105
   utilization    pass 51.86% at the start (14871.3 um2, target 52.0 +- 0.5), ...

The ABC script maps for delay without reading the period, so the netlist is
ECO 1's synthesis at 0.909 ns, cell for cell. The start leaves 184.7 um2
below the band's top.

Placement
---------

Placed with release 1.0's placement script, the block read -154.1 ps at SS
with ideal clocks (TNS -20.6 ns). Stage 3 was at -111.5 ps on 508
endpoints, stage 1 at -154.1 ps, the walker at -120.1 ps through a
high-fanout mode register that synthesis left unnamed (``_68096_``).

Release 1.0 closed 65 ps from its placement, so the same flow would have
left the grade 60 to 90 ps short. A setup repair with SLVT allowed was
tried on that placement in a separate session (six threads) and then made
the grade's own step at the end of placement (``flow/place.tcl``, only for
the grade). The flow's run:

.. code-block:: none

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -154.341 |    -2477.3 |   -19547.0 |    549
       final |     243 |     476 |      271 |      5 |    25 |    +0.0% |  -13.901 |        0.0 |      -27.2 |      2
   [INFO RSZ-0051] Resized 476 instances: 65 up, 0 up match, 0 down, 411 VT
   worst slack max -13.9

.. list-table::
   :header-rows: 1

   * - stage
     - placed, before repair
     - placed, after repair
   * - 1: level-1 data, coarse test, level-0 enables
     - -154.1 (9)
     - -13.9 (2)
   * - 3: forwarding select, tests, merge
     - -111.5 (508)
     - -4.9 (66)
   * - 4: level-1 reduction
     - +0.6
     - +0.6
   * - 0: walker
     - -120.1 (20)
     - +26.6
   * - mask unit and survivor banks
     - -81.5 (11)
     - +3.7
   * - sweep
     - -47.5 (5)
     - +37.5

Placed timing is -13.9 ps, inside the trial's bound of -42 ps, with 403
SLVT cells (0.8%). No RTL change was made, so the timing patch is empty and
the grade's start fill stays at 51.86%.

Bench
-----

``signoff run signoff/hzc_1200.toml --only lock,design,bench,coverage,mutants``
on the grade's sources:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 112 s
   figures: bench_test_rate=1 bench_update_rate=0.5 bench_s2_pair_cycles=3 bench_draws_held_peak=16

The three surviving mutants are release 1.0's listed ones (clock gate reset
term, the walker's sweep term of the coarse flag, the recent-source select's
load condition), which change power only. The white-box bench
(``tests/whitebox/run.sh`` with ``WHITEBOX_SOURCES=build/hzc_1200/src``)
passes on the grade's sources and catches all three.
