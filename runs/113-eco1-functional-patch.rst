113 ECO 1: the functional patch
===============================

ECO 1 adds ``SURVIVOR_LIMIT`` (ECO 1 of hzc). The patched RTL was
synthesized with release 1.0's script and settings (40,070 cells against
release 1.0's 40,660: ABC's structure differs even where the logic does
not), and ``eco/cone_patch.py`` worked out the edits of release 1.0's
routed netlist (run 112's database). Each attempt was applied to that
database alone, with no placement or routing (the edits of
``eco/eco1.tcl``, then ``write_db``), and judged by sign-off's ``equiv``
against the new synthesis (``signoff run signoff/hzc_eco1.toml --only
equiv``, 40 to 120 s).

The first test of the finder was the release netlist against its own
synthesis: no endpoint differed. The release named the flop of
``stored[10]`` after ``full``, which was an alias of it, so
``eco/register_names.txt`` pairs the two; five auto-named registers were
paired by the values at their inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 32

   * - attempt
     - finder
     - cells added / removed
     - equiv
   * - a
     - uniform random values, 2,048 a run
     - (not applied)
     - the patched netlist differed from the new one on 26 endpoints at
       another seed: the new full test (``stored == bin_limit``) is met by
       one value in 2,048
   * - b
     - values in segments with a density of ones per state bit, bits of
       one index shared across buses, common densities; a seed that shows
       a wrong endpoint is added and the patch found again
     - 692 / 843
     - ``hold[18]`` and ``hold[21]`` differ: an old net was reused for a
       register bit because its values matched, but it was the sum of the
       spill counter, whose carry the values seldom reach
   * - c
     - reuse and in-place rewiring also need the same support (the state
       bits that a net depends on); endpoints too
     - 1,530 / 1,604
     - pass, but 404 valid-bit registers of the coarse test were judged
       changed only because ABC left different redundant inputs in their
       cones, and their paths went to -285 ps before repair
   * - d
     - endpoints judged by values alone, support for reuse
     - 695 / 848
     - pass
   * - e
     - a new net behind buffers stands for its source, so that the pins of
       one old buffer tree want the same net and the tree is kept
     - 671 / 620
     - pass
   * - f
     - start gates that drove nothing already (the port buffers of the
       unread input bits) are left alone by the sweep
     - 671 / 573
     - pass (sweep only)

After run 114 moved the full test into the flop ``at_limit``, the patch
was found again for that RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 32

   * - attempt
     - finder
     - cells added / removed
     - equiv
   * - g
     - as f, and two cones that depend on at most 16 state bits are
       compared on every combination of them
     - 473 / 276
     - ``at_limit``, ``hold[26]`` and ``u_sweep.total[10]`` differ: each
       reads bit 10 of the count, whose flop release 1.0 named ``full``,
       and sign-off matched the registers by name
   * - h
     - the flop named in ``eco/register_names.txt`` takes its RTL name,
       ``stored[10]``, in the database
     - 473 / 276
     - ``stored[10]`` differs: its input depends on the new flag, but the
       values reach the difference only with a carry through ten bits
   * - i
     - an endpoint that depends on a new register has changed
     - 506 / 329
     - pass

Attempt i copies 461 gates, adds 45 flops and rewires 163 pins; 1,397
endpoints change. It takes about eight minutes, most of it in the
exhaustive comparisons.

Attempt e rewires 411 pins in place, where the old gate computes the same
cell function and drives only pins that want the new value, and copies
627 gates; 1,392 endpoints change, most of them the 1,232 entry bits of the
mask queue, whose write enable now depends on the limit. ``cone_patch.py``
takes about three minutes, with three rounds in which a fresh seed showed
one to fourteen wrong endpoints and was added.

The finder rests on simulation, and sign-off's ``equiv`` is its proof:
attempts b and c would have been wrong or needlessly large without it.
Still unchecked at this point: placement, routing and timing of the patch
(run 114).
