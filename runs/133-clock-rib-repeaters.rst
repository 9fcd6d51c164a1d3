133 Clock slew with the wires: rib repeaters and release 1.4
=============================================================

The own clock slew and skew checks extracted the routed block but did not
read the parasitics back into the timer, so every clock tree pin read its
driver's slew alone. Read with the wires (the flow's extraction, written
to a SPEF and read back), release 1.0's layout, rebuilt at eight threads
in this checkout, broke the 50 ps clock-path limit at four pins of rib 3's
north part, on its routed database before the ECO stage:

.. code-block:: none

   clock_slew (old check)   slow func: 1190 nets, 10445 pins, worst 27.0 ps, 0 over 50 ps
   clock_slew (fixed check) slow func: 1190 nets, 10445 pins, worst 58.5 ps, 4 over 50 ps
     over 58.5 ps clock_gate_tap_6/A
     over 57.6 ps clock_delay_225/A
     over 57.2 ps clock_delay_223/A
     over 53.7 ps clock_gate_tap_5/A
   skew (fixed check)       slow clk_core: 8013 sinks, latency 324.2 to 380.5 ps, skew 56.3 ps

Ribs 0 and 5 read up to 49.0 and 46.4 ps. The grade's layout, rebuilt at
this commit at eight threads with views equal to release 2.0's
(sign-off's ``rebuilt``, 13 of 13 items), reads 57.4 ps at SS, 56.2 ps at
TT and 57.7 ps at FF at ``clock_gate_tap_7/A``, 4 pins over in both modes,
and 49.9 ps of skew at SS.

Trials of the tree (``flow/clock.tcl``, level ``hzc``, judged on the tree
with placement and global-route estimates before routing):

* A second north driver at the rib's midpoint fed from the spine: the
  far taps fell from 118 to about 60 ps on placement estimates, but the
  west spine half's pins rose to 110 to 143 ps, with the stubs up to the
  midpoints on its net. Not kept.
* A repeater at the midpoint on the north driver's net (kept): worst
  43.5 ps on global-route estimates (64.4 ps before), and after routing
  40.6 ps at SS, 38.9 ps at TT, 40.2 ps at FF in both modes. The balance
  target moved from 362.9 to 362.0 ps.

The same repeaters on the grade raised its balance target from 345.8 to
361.8 ps. Its routed block entered the ECO stage at -18.5 ps and left it
at -12.6 ps at SS (``u_slice2.older_select[0]`` to
``u_slice2.stage3_row[1]``, whose data path came out 28.6 ps longer than
in release 2.0, with the clock arrivals at both ends 23 ps later); a
second ECO round on the extracted block reached -2.2 ps on its own
estimate and -12.7 ps once routed. The grade so keeps its released tree
(``rib_repeaters`` is 0 at ``hzc_1200``).

The ``rib_repeaters`` setting was added after level ``hzc``'s tree was
built; the tree built again with it came out byte for byte the same
(``4_cts.odb``), so the builds below stand for the sources of commit
d1f6d6c.

Builds at eight threads in this checkout: level ``hzc`` to its views,
then ECO 1 (+6.1 ps setup, +10.0 ps hold), ECO 2 (+6.1, +10.0) and ECO 3
(+5.9, +10.0) on it, with the rules of releases 1.1 to 1.3. ECO 3's patch
is 10 gates and 3 flops as before, and its frozen table came out
unchanged.

.. code-block:: none

   SIGNOFF PASS hzc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passed (check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox)
   SIGNOFF PASS hzc_eco3: 30 passed; not applicable: antenna, levels, faults, record
   ECO 3 of hzc: SIGNOFF PASS for hzc_eco3, and every own check passed

Both runs wrote their records, and ``--release`` then passed on the same
build with the records compared and nothing open:

.. code-block:: none

   SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hzc_eco3: 31 passed; not applicable: antenna, levels, faults

 CI (``HOME= THREADS=4 bash .ci/run`` on a fresh clone of d1f6d6c) passed
on its second run. The first stopped at sign-off's ``mutants``: ``error
run: the bench did not start: prlimit: failed to execute .../test=spill,
seed=4.sh: Text file busy``; the second run's ``mutants`` passed (2 of 2
items).

Level ``hzc``'s timing models changed
(the ``clk_reg`` arcs by up to 2 ps) and are renewed in ``views/``; its
abstract is unchanged. Release 1.4's views are in ``views/release_1.4``.

.. list-table::
   :header-rows: 1

   * - figure
     - level ``hzc``
     - release 1.4 (``hzc_eco3``)
   * - setup, func, SS / TT / FF (ps)
     - +14.0 / +118.9 / +172.8
     - +5.9 / +119.4 / +173.2
   * - hold, func, SS / TT / FF (ps)
     - +24.4 / +15.1 / +9.8
     - +24.0 / +15.0 / +10.0
   * - setup, shift, SS (ps)
     - +394.7
     - +312.5
   * - worst clock tree pin, SS / TT / FF (ps)
     - 40.6 / 38.9 / 40.2
     - 40.6 / 38.9 / 40.2
   * - clock skew, SS / TT / FF (ps)
     - 55.2 / 47.1 / 43.9
     - 55.2 / 47.1 / 43.9
   * - placed cells, cell area
     - 55,487, 7,554.4 um2
     - 56,041, 7,614.4 um2
   * - cells added, moved, removed (bound)
     -
     - 19, 0, 13 (26)
   * - static drop, worst rail
     - 1.28%
     - 1.28%
   * - workload power at TT
     - 56.0 mW
     - 56.1 mW (leakage 1.28 mW)
