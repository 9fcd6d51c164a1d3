112 ECO setup margin of 20 ps: release 1.0
==========================================

Run 111 signed off at +7.9 ps of setup at SS. Its worst paths run from
``u_slice3.older_select[0]``, the forwarding select of slice 3, to the
stage-3 rows of the same slice: the first five endpoints lie between
+7.9 and +9.7 ps. The ECO's setup repair, at a margin of 5 ps, found no
path to repair on the extracted block. With a margin of 20 ps
(``eco_setup_margin`` in flow/config.tcl), the ECO ran by hand on run
111's routed database (``openroad flow/eco.tcl``, then the three views
and the GDS as ``make views`` writes them):

.. code-block:: none

   ECO: timing before   worst slack max 8.0   min -0.5
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 22 instances: 2 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 304 hold buffers.
   ECO: 1 route rounds, 3372 nets, 531 s, 0 violations
   ECO: timing after    worst slack max 21.1   min 9.6

Sign-off's ``slack``, ``electrical``, ``clocks`` and ``corners`` checks
(``signoff run --only``) passed on that database with +21.1 ps of setup at
SS, +8.1 ps of hold at FF and a worst data transition of 72.9 ps, as in run
111. Its timing models are committed with the margin (3b284bf); the
abstract did not change.

Clean checkout of 3b284bf
-------------------------

One ``make signoff RECORD=--record`` at eight threads from a clean
checkout of 3b284bf, in 72 minutes. Its stages up to fill equal run 111's;
the ECO gave the figures of the trial above:

.. code-block:: none

   ECO: 1 route rounds, 3372 nets, 505 s, 0 violations
   ECO: timing after   worst slack max 21.1   min 9.6

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hzc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   vt_share pass: 1727 of 55495 cells SLVT, 3.1% (limit 25%)
   clock_layers pass: 526 non-leaf clock nets, 6885.3 of 7460.2 um on M5/M6, 92.3% (target 90%)
   skew pass slow clk_core: 8013 sinks, latency 242.0 to 304.1 ps, skew 62.2 ps (limit 80)
   scan_shift pass: 8 chains flushed
   make signoff: SIGNOFF PASS and every own check passed (check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox)

Against run 111 the record moved in setup (+7.9 to +21.1 ps), hold
(+8.07 to +8.11 ps), cell area (7,552.3 to 7,552.7 um2), wire length
(321,031 to 321,053 um) and power (55.9559 to 55.9572 mW). The views
that it built equal those committed at 3b284bf (``rebuilt``). The record
is committed at f46cd59.

Release
-------

``make release`` on the same build, from a checkout of f46cd59 inside the
project's folder, where the lock is compared:

.. code-block:: none

   signoff run -j 8 signoff/hzc.toml --release --out build/signoff_release
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): rtl/hzc_clock_gate.v:11: u_issue.u_stage0_gate.reset inverted in 'enable | reset', ...
           note: survivor 23 (all): rtl/hzc_tile_walker.v:197: '!sweeping' inverted in 'read & test & coarse_rule & !sweeping', ...
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives the verdict PASS with the release flag set. The three
survivors that sign-off notes (13, 23 and 92) are caught by the
white-box bench, which ran in the same ``make signoff`` (Design review of
hzc, Tests added at layout closure). This is release 1.0.

