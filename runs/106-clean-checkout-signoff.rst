106 Clean checkout to SIGNOFF PASS
==================================

``make signoff THREADS=8 RECORD=--record`` ran in a fresh clone of commit
dadeb42 with an empty build folder. It synthesized, placed, built the
designed clock tree, routed, ran the ECO stage, streamed the GDS, wrote the
views of the three corners and ran the whole sign-off, in 119 minutes:

.. code-block:: none

   fill, extracted  worst slack max 13.1   min 2.5
   ECO              615 nets with changed pins, 3331 nets to route again
                    1 route rounds, 1225 s, 0 violations
   sign-off         SIGNOFF FAIL hzc (not signed off): 25 passed;
                    failed: ir, slack, electrical, record

Every stage repeated run 105 to the picosecond, as it should at a fixed
thread count. The four failures were again the pending rows of run 101,
which the clone still carried, and the record row. The tool wrote
``runs/signoff.csv`` from this run. With the rows gone and the figures
committed (d732b68), ``signoff run signoff/hzc.toml`` judged the same
build again, and the own layout scripts ran on its ``final.odb``:

.. code-block:: none

   SIGNOFF PASS hzc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS (worst)
     - +8.3 ps, ``mask_ready`` to ``mask_bits[56]``
   * - hold, func FF (worst)
     - +9.7 ps
   * - setup, shift SS
     - +415.8 ps
   * - clock skew (sign-off), port skew
     - 34.5 ps, 17.9 ps
   * - clock slew, worst clock pin at TT
     - 34.2 ps
   * - data pins over 80 ps
     - 0, worst 75.4 ps at SS
   * - static drop VDD / VSS
     - 1.67% / 1.37%
   * - routing, drc, lvs
     - 0 router violations, drc and lvs pass
   * - placed cells, cell area
     - 55,703, 7,550 um2
   * - power, workload (estimate)
     - 55.8 mW
   * - own scripts
     - skew 62.5 ps SS, clock slew 27.0 ps SS, 91.4% of upper clock wire
       on M5/M6, SLVT 2.7%, 8 chains flushed; each bad case failed

The ``make signoff`` target itself stopped after the sign-off FAIL, so the
own scripts were run with the same commands as ``make checks test-clock``
on that build, not through make.
