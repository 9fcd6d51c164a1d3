103 Power grid for the static drop
==================================

Run 101 missed the 2% drop limit with 2.99% on VDD and 2.90% on VSS, worst
beside the clock driver of survivor bank 1:

.. code-block:: none

   fail drop/VDD: 2.9939 % (at most 2), 21 mV at clock_sram_drive_65 (76.95, 42.93)
   fail drop/VSS: 2.8963 % (at most 2), 20.3 mV at clock_sram_tap_65 (77.571, 43.2)

Sign-off's power list gives each macro its view's power for the workload
(3.1 mW at 0.909 ns) plus the specification's figure, so a level-0 bank
draws 4.3 mW and a survivor bank 3.8 mW, 6 and 5.4 mA at 0.7 V. The
current file of the run shows where that goes. Over survivor bank 1 one M5
strap of each net collected the whole macro current (0.88 mA in a single
segment), and the M5 to M6 and M6 to M7 crossings around the bank carried
1.1 to 1.3 mA each. The cells at the bank's corner add their own current
through single-cut M2 to M5 stacks, 0.1 mA in the worst one, after up to
5.4 um of followpin.

We rebuilt the grid on a copy of run 101's routed database for each idea
and let ``signoff run --only ir`` judge the copy (signal wires left as
they were, so shorts were not looked at):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 101: M5 and M6 at 10.8 um, M7 to M9 at 21.6 um
     - 2.99%
     - 2.90%
   * - M5 straps at 2.16 um over each macro
     - 2.85%
     - 2.76%
   * - and M7 to M9 at 10.8 um
     - 2.45%
     - 2.42%
   * - and core M5 at 5.4 um
     - 1.55%
     - 1.03%
   * - and core M5 0.216 um wide
     - 1.46%
     - 0.89%

The fourth row is taken: M5 straps at 2.16 um over the macros, core M5 at
5.4 um and M7 to M9 at 10.8 um, with M5 at its narrow width so that the
straps take about 4% of the M5 tracks. Each pitch halving moved the worst
point little, since the hot spot is the same corner of survivor bank 1,
but spread its current over twice the crossings and halved the followpin
run to the nearest stack. The routed result of the new grid is judged in
the next whole run.
