125 Releases 1.0 and 1.1 rebuilt beside the speed grade
=======================================================

The speed grade changed scripts that release 1.0 and release 1.1 share:
the flow settings and SDC readers take a level, the placement stage has
the grade's setup repair behind a setting, and the floorplan check prints
the start's area. This run is ``make release-1.1 THREADS=8`` (without
``--record``) from a clean checkout of commit b4ec6b4, beside run 124.

.. code-block:: none

   SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff: SIGNOFF PASS and every own check passed (check-floorplan test-check checks test-clock test-abstract test-views check-derates test-tech xcheck test-whitebox)
   SIGNOFF PASS hzc_eco1: 31 passed; not applicable: antenna, levels, faults
   release_bench: release 1.0's bench passes on the patched RTL but for address 0x06
   make release-1.1: SIGNOFF PASS for hzc and hzc_eco1, and every own check passed

Both sign-offs compared their figures with the committed record (run 117's
rows) and matched, and both routed databases (``build/hzc/final.odb``,
``build/hzc_eco1/final.odb``) are byte for byte run 117's. The run took
1 h 41 min.

``make release`` and ``make release-eco1`` (six threads each, side by side)
then passed on the same build:

.. code-block:: none

   SIGNOFF PASS hzc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hzc_eco1: 31 passed; not applicable: antenna, levels, faults
