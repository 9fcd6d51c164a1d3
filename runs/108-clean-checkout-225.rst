108 make signoff from a clean checkout at W = 225 um
=====================================================

``make signoff RECORD=--record`` ran once in a fresh clone of commit
963721f with an empty build folder, at the Makefile's eight threads. In
that one invocation it synthesized, placed, built the designed clock tree,
routed, ran the ECO stage, streamed the GDS, wrote the hand-off views, ran
the whole sign-off in both modes and at every corner, and then every own
check and its bad case:

.. code-block:: none

   clock tree       after repair worst slack max 4.8   min 8.8   7005 hold buffers
   fill, extracted  worst slack max 11.8   min 2.8
   sign-off         SIGNOFF OPEN hzc (not signed off): 25 passed;
                    open: bench, coverage, mutants, gatesim;
                    not applicable: frozen, antenna, levels, faults, record

Every stage repeated run 107 to the picosecond, and the figures that the
tool wrote to ``runs/signoff.csv`` equal the committed ones of run 107. The
rebuilt check found the built abstract and timing models equal to those in
``views/``, and the crossings check passed with the reset entry covering
``shift``. The record check was not applicable, because a run with
``--record`` writes the figures rather than comparing them.

What is open is the review run's 16-draw case and the three checks that
need every bench run to pass, all listed in ``signoff/pending``. So sign-off
says OPEN rather than PASS, and the target fails on that verdict.

The own checks then ran in the same invocation, and every one passed,
each with its bad case failing as it must:

.. code-block:: none

   utilization    pass 52.0% at the start (target 52.0 +- 0.5), 54.2% placed (at most 70), of 28678 um2
   clock_layers pass: 523 non-leaf clock nets, 7268.3 of 7940.7 um on M5/M6, 91.5% (target 90%)
   vt_share pass: 1586 of 56158 cells SLVT, 2.8% (limit 25%)
   skew pass slow clk_core: 7900 sinks, latency 242.0 to 304.1 ps, skew 62.2 ps (limit 80)
   clock_slew pass slow func: 1234 nets, 10420 pins, worst 27.0 ps, 0 over 50 ps
   scan_shift pass: 8 chains flushed
   check_abstract: all passed
   check_views: slow, typical and fast, all passed
   test-check, test-clock, test-abstract, test-views, test-tech: each bad case failed
   check-derates, xcheck, test-whitebox: pass

The target ended with ``make signoff: FAILED: sign-off`` after 176 minutes
(10,554 s), on the OPEN verdict alone. ``signoff run --release`` was not
run, since the pending rows are open and a release allows none. The view
test made the three timing models again, because the
set-up files that the view rule depends on are written on every make; the
models came out the same and took about four minutes. CI (``.ci/run`` from
a clean clone with an empty HOME, at four threads) passed on ac8f441, whose
flow and checks equal 963721f, in 1,224 s.
