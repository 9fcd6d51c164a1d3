Release notes of hzc
====================

Release 1.0 is not made. The block's layout at the frozen outline passes
every layout, timing, power and hand-off check, but sign-off stays open on
one failing testbench case, so the block is not signed off and
``signoff run signoff/hzc.toml --release`` does not pass.

What the hand-off contains
--------------------------

``make views`` builds the hand-off into ``build/hzc/handoff`` from a clean
checkout, and ``make signoff`` builds it and then runs sign-off and every
own check. The views are those of "Integration of hzc", Hand-off views: the
GDS, the abstract LEF, timing models at SS (with the aging derate), FF and
TT, the netlist, the SPEF, the SDC of ``func`` and ``shift``, and the
technology set-up with its script. The abstract and the three timing models
are also committed in ``views/``. The views come from run 108, a
``make signoff`` from a clean checkout of commit 963721f, and equal those
of run 107. That run's sign-off said SIGNOFF OPEN with 25 checks passed,
and every own check passed.

Figures against the targets
---------------------------

The README's target table gives every figure with its run. In short, at
W = 225 um: setup +11.2 ps at SS and hold +9.9 ps at FF in ``func``, shift
setup +400.9 ps with ``scan_en`` timed, no data pin over 80 ps and no clock
pin over 50 ps, 62.2 ps of clock skew at SS, 91.5% of the upper clock wire
on M5 and M6, 2.8% SLVT, a static drop of 1.19% on VDD and 1.22% on VSS,
no routing or DRC violation, LVS clean, and 56.0 mW of workload power (an
estimate, since the SRAM views are typical only).

What stays open
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - bench, review run
     - the 16-draw case reaches 14 held draws (Design review of hzc, Tests
       added at layout closure). It needs a change of the design or of the
       specification's bound of 16, which this release does not make.
   * - coverage, mutants, gate-level simulation
     - sign-off measures them only when every bench run passes. With the
       one failing check off in a scratch copy, coverage was 100% of lines
       and branches and 28 of 30 and 19 of 20 mutants were caught, and
       every other run passed on both netlists.
   * - three mutants
     - caught by the white-box bench only, which sign-off does not count
   * - ``LANES = 8``
     - specified, not built
   * - macro power
     - the kit's SRAM views are placeholders, so drop and power are
       estimates
