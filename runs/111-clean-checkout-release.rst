111 Clean checkout of 16863d7: sign-off and a release run
=========================================================

One ``make signoff RECORD=--record`` at eight threads from a clean
checkout of commit 16863d7, the flow of 3ba8678 with the views that it
builds committed (run 110). It rebuilt the block from synthesis to GDS
and the views, ran ``signoff run signoff/hzc.toml`` and then every own
check, in one invocation. From the stage logs:

.. code-block:: none

   placement        port buffers added: 208      worst slack max -65.4 (ideal clocks)
   clock tree       after repair worst slack max 4.3   min 8.8   4680 hold buffers
   global route     0 overflow, 1020 slew violations, 1825 buffers in 909 nets
                    after repair worst slack max 14.2   min 9.4
   detailed route   Number of violations = 0.   elapsed time = 00:12:01
   fill, extracted  worst slack max 8.0   min -0.5
   ECO              Found 5 slew violations.  Inserted 4 buffers in 5 nets.
                    Inserted 304 hold buffers.
                    1 route rounds, 3300 nets, 524 s, 0 violations
                    worst slack max 7.9   min 9.6

Sign-off:

.. code-block:: none

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hzc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clean checkout outside the project's
folder, since there is no lock to compare with; the release run below
compares it. The worst data transition is 72.9 ps at SS
(``wire27139/A``), where run 109's clock-gate test pins had 83 ps. The
views that the run built equal the committed ones (``rebuilt``), so the
flow repeats exactly at eight threads: they had been made by a separate
build of the same flow (run 110).

The worst setup paths at SS run from ``u_slice3.older_select[0]`` to the
stage-3 rows of the same slice, at +7.9 to +9.7 ps for the first five.

Own checks in the same invocation, every one passed:

.. code-block:: none

   utilization    pass 52.1% at the start (target 52.0 +- 0.5), 54.4% placed (at most 70), of 28678 um2
   clock_layers pass: 526 non-leaf clock nets, 6885.3 of 7460.2 um on M5/M6, 92.3% (target 90%)
   vt_share pass: 1707 of 55492 cells SLVT, 3.1% (limit 25%)
   skew pass slow clk_core: 8013 sinks, latency 242.0 to 304.1 ps, skew 62.2 ps (limit 80)
   clock_slew pass slow func: 1190 nets, 10445 pins, worst 27.0 ps, 0 over 50 ps
   scan_shift pass: 8 chains flushed
   check_abstract: all passed
   check_views: slow, all passed
   make signoff: SIGNOFF PASS and every own check passed (check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox)
   real  75m27.365s

Its figures were committed as the record (9f789ce), and ``make release``
then ran ``signoff run signoff/hzc.toml --release`` on the same build from
a checkout of that commit inside the project's folder, where the lock is
compared:

.. code-block:: none

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults

The block was signed off at +7.9 ps of setup at SS, thinner than the
+8.3 ps of run 106, so the ECO's setup margin was raised before the
release was named (run 112).
