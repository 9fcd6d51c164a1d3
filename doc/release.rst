Release notes of hzc
====================

Release 1.4
-----------

Release 1.4 is release 1.3's function on a new layout whose clock tree
meets the 50 ps clock slew limit at every tree pin. Each rib that runs up
to the north edge has a repeater halfway up its north part, and the own
clock slew and skew checks now time the tree with the routed wires'
extracted parasitics; the checks of releases 1.0 to 1.3 and 2.0 to 2.2
timed it with pin loads only. The RTL, the patches of ECO 1, ECO 2 and
ECO 3, the interface, the ports, the pins and their order, the outline
and the scan chains' lengths are release 1.3's (Integration notes of hzc,
Views of release 1.4). Every mask changes.

Run 133 built level ``hzc`` and, on it, ECO 1, ECO 2 and ECO 3 at eight
threads in the development checkout. Sign-off of ``hzc`` and of
``hzc_eco3`` said SIGNOFF PASS with every own check passed, and their
records are in ``runs/signoff.csv``. The worst clock tree pin reads
40.6 ps at SS, 38.9 ps at TT and 40.2 ps at FF in both modes. Setup at SS
with aging is +5.9 ps (release 1.3: +21.0 ps), hold +10.0 ps at FF; ECO 3
added 19 cells and removed 13. ``--release`` then passed on the same
build with nothing open (``make release`` and ``make release-eco3``). No
clean-checkout build of release 1.4 is recorded yet.

Known issue of releases 1.0 to 1.3 and 2.0 to 2.2: four clock tree pins
at the far taps of the long ribs are over the 50 ps limit in both modes at
every corner, up to 58.5 ps at SS in releases 1.0 to 1.3 and 57.4 ps in
releases 2.0 to 2.2, by the own clock slew check as it is now; the check
as released read 27.0 ps. The grade is not mended: with rib repeaters its
routed block missed setup at SS by 12.6 ps, so it keeps its released tree
(README, known issue).

Releases 1.3 and 2.2
--------------------

Releases 1.3 and 2.2 are ECO 3 on the routed databases of release 1.2
and of release 2.1 (ECO 3 of hzc). Every read of a core register and every
write of ``SURVIVOR_LIMIT`` is again acknowledged within seven ``clk_reg``
cycles, a request that starts in the cycle after a limit write's
acknowledge included, with any synchronizer of the crossing one edge
late. A limit write keeps the outcomes of the Resets table that releases
1.2 and 2.1 gave it, and the power-on rule stays. The core now learns of
the port's acknowledge through a synchronizer of ``reg_ack`` rather than
through a longer request. Three flip-flops are added on ``clk_core`` and
join scan chain 2, which grows by three and no longer inverts (Integration
of hzc, Views of releases 1.3 and 2.2). Ports, pins, outline and
the start cells are unchanged.

Both are signed off. Run 131 is one ``make release-1.3 RECORD=--record``
and run 132 one ``make release-2.2 RECORD=--record``, each at eight
threads from a clean checkout of commit f4f1382. Sign-off of ``hzc_eco3``
and of ``hzc_1200_eco3`` said SIGNOFF PASS with every own check on the
ECO's database passed, and ``frozen`` found no change of ports, pins,
outline or placement against the start, and of the clock tree none but
the new flops' clock pins. Setup at SS with aging is +21.0 ps for release
1.3 and +3.3 ps for release 2.2, and hold +10.0 ps at FF for both. ECO 3
added 22 and 17 cells and removed 13 and 11. ``--release`` then passed with nothing open
on both builds (``make release-eco3`` and ``make LEVEL=hzc_1200
release-eco3``). Release 1.4 replaces release 1.3.

Releases 1.2 and 2.1
--------------------

Releases 1.2 and 2.1 are ECO 2 on the routed databases of release 1.1 and
of release 2.0 (ECO 2 of hzc). They mend how a write of ``SURVIVOR_LIMIT``
meets a core reset: an acknowledge that comes after the core logic has
left reset now always means that the new value is in effect. A write's
request to the core stays high until the edge at which ``reg_ack`` is
sampled, and the core reset leaves the limit alone while a write's
transfer is open. No flip-flop, port, pin, scan chain or clock-tree cell
changes, and reads keep their timing. Releases 1.3 and 2.2 take their
place.

The interface also gains a power-on rule, needed by every release with
``SURVIVOR_LIMIT``: ``rst_core_n`` stays low until six rising ``clk_reg``
edges have sampled ``rst_reg_n`` low. Without it the core could leave its
power-on reset with a random limit, or take a random write.

Both are signed off. Run 128 is one ``make release-1.2 RECORD=--record``
and run 129 one ``make release-2.1 RECORD=--record``, each at eight
threads from a clean checkout of commit 9721a7f. Sign-off of ``hzc_eco2``
and of ``hzc_1200_eco2`` said SIGNOFF PASS with every own check on the
ECO's database passed, and ``frozen`` found no change of ports, pins,
outline, placement or clock tree against the start. Setup at SS with aging
is +20.7 ps for release 1.2 and +3.3 ps for release 2.1, and hold +10.0 ps
at FF for both. ECO 2 added 18 and 39 cells and removed 9 at each level.
``--release`` then passed on both builds with nothing open (``make
release-eco2`` and ``make LEVEL=hzc_1200 release-eco2``).


Release 2.0
-----------

Release 2.0 is the speed grade ``hzc_1200``: release 1.1's function as a
new layout closed at 1.2 GHz (``clk_core`` 0.833 ns at SS 0.63 V 100 C with
the aging derate), for the same notch of the raster engine. The outline,
the ports, the pins and their order are release 1.1's, and sign-off holds
them to release 1.0's database after pin placement. The grade keeps the
automotive targets: hold without aging credit, 80 ps data and 50 ps clock
transitions, the M5/M6 clock trunks and at most 25% SLVT cells. The port
budgets keep their picoseconds (365, 455 and 1,600 ps).

Function is release 1.1's, and the bench is release 1.1's, unchanged. The
RTL is release 1.0's with ECO 1's patch and one timing hunk
(``grade/timing.patch``): the level-0 banks read every block that asks for
level 0, and the coarse result cancels only the load of the read register,
the merge and the writes, so that their enables come from a register. A
coarse-culled block therefore costs one level-0 read. The flow is release
1.0's, with one step added for the grade: a setup repair with SLVT allowed
at the end of placement. The grade's plan, its per-stage slack table and
the review of the plan are in Speed grade hzc_1200 and Design review of
hzc, Speed grade reviews.

Release 2.0 is signed off. Run 124 is one ``make release-2.0
RECORD=--record`` at eight threads from a clean checkout of commit
b4ec6b4: it built release 1.0 to its pins for ``frozen``, then the grade
to GDS and its views, and ``signoff run signoff/hzc_1200.toml`` said
SIGNOFF PASS (30 checks passed, lock compared) with every own check on the
grade's database passed. Setup is +3.6 ps at SS with aging and hold +9.8 ps
at FF. The record of ``hzc_1200`` is in ``runs/signoff.csv`` (commit
4c489c8), and ``signoff run signoff/hzc_1200.toml --release`` (``make
release-grade``) then passed on the same build with the record compared
and nothing open (31 checks passed).

Release 1.0 and release 1.1 build and sign off as before (``make signoff``,
``make release-1.1``); the scripts that they share with the grade take the
grade's settings only for the level ``hzc_1200``.


Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0's routed database. It adds
``SURVIVOR_LIMIT`` at 0x06: bits [10:0], reset 1,024, taken by each bin at
its bin begin. A primitive that finds its bin's limit reached is emitted at
its first test and counted in ``SPILL_COUNT``. The register is kept on
``clk_core``: the core reset sets it to 1,024, a register reset alone does
not reset it, and a write waits while the core is in reset (Interface of
hzc, Registers and Resets, as patched by ``eco/spec.patch``). With the reset
value the block behaves as release 1.0. Release 1.0's bench passes
unchanged on the patched RTL except for its read-back of 0x06 as an
unmapped address.

It also carries three hand-off fixes: SDCs whose port budgets are numbers,
one for each mode and corner, that read nothing outside the hand-off;
shift-mode timing models at the slow corner with aging and at the fast
corner; and the L's footprint, 30,375 um2, as the area of every model.

Release 1.1 is signed off. Run 117 is one ``make release-1.1
RECORD=--record`` at eight threads from a clean checkout of commit
7877290: release 1.0 was rebuilt and said SIGNOFF PASS with every own
check passed, and ``signoff run signoff/hzc_eco1.toml`` on the ECO's
database said SIGNOFF PASS with every own check of the ECO's database
passed. The record of ``hzc_eco1`` is in ``runs/signoff.csv`` (commit
436044e), and ``signoff run signoff/hzc_eco1.toml --release`` (``make
release-eco1``) then passed on the same build, as did release 1.0's
release run.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* RTL: ``hzc_regs``, ``hzc_reg_cdc``, ``hzc_mask_unit`` and the top's
  wiring, as ``eco/rtl.patch``; ``rtl/`` itself is release 1.0's.
* Layout: 837 cells added as sign-off counts them (506 of the patch, 45
  of them flops, 330 of the repair, and one register renamed), 309
  removed, 27 resized, no start cell moved; ports,
  pins, outline, placement and the clock tree are release 1.0's, and 2,211
  nets were routed again.
* Timing: setup +21.1 ps at SS (release 1.0's own path), hold +10.0 ps at
  FF; the register crossing's read path has 312.8 ps to spare.
* Scan: chain 2 holds 1,167 flops and inverts, chain 7 holds 78.
* Views: ``views/release_1.1``, with the hand-off SDCs per mode and corner
  and the shift-mode models.

Release 1.0
-----------

Release 1.0 is signed off. Run 112 is one ``make signoff`` at eight
threads from a clean checkout of commit 3b284bf: ``signoff run
signoff/hzc.toml`` said SIGNOFF PASS, and every own check passed in the
same invocation. Its figures were recorded in ``runs/signoff.csv``
(commit f46cd59), and ``signoff run signoff/hzc.toml --release`` then
passed on the same build, with nothing open (``make release``).

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` builds the hand-off into ``build/hzc/handoff`` from a clean
checkout, and ``make signoff`` builds it and then runs sign-off and every
own check. The views are those of "Integration of hzc", Hand-off views:

* the GDS of the block (build only),
* the abstract LEF, an L-shaped obstruction with the notch free on every
  layer (``views/hzc.lef``),
* timing models at SS 0.63 V 100 C with the 6% aging derate, for
  chip-level setup, at FF 0.77 V 0 C with no aging credit, for chip-level
  hold, and at TT for reference (``views/hzc_slow.lib``,
  ``views/hzc_fast.lib``, ``views/hzc_typical.lib``),
* the netlist after the ECO with its eight scan chains, and the SPEF of
  the routed block (build only),
* the SDC of ``func`` and ``shift``, and the technology set-up
  (``tech.sdc``) with the script that derives it from the installed kit.

The committed views are those that run 112 rebuilt: sign-off's rebuilt
check held them equal.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's target table gives every figure with its source; all are from
run 112. In short, at W = 225 um (37,969 um2): the bench sustains 1.0 test
and 0.5 update per lane and cycle and holds 16 draws with the 17th waiting;
coverage is 100% of lines and branches, and 28 of 30 and 19 of 20 mutants
are caught; setup +21.1 ps at SS and hold +8.1 ps at FF in ``func``, shift
setup +395.8 ps with ``scan_en`` timed; no data pin over 80 ps (worst
72.9 ps) and no clock pin over 50 ps (worst 27.0 ps); 62.2 ps of clock
skew at SS; 92.3% of the upper clock wire on M5 and M6; 3.1% SLVT; a
static drop of 1.21% on VDD and 1.28% on VSS; no routing or DRC violation,
LVS clean; 24 of 24 gate-level runs pass; 56.0 mW of workload power.

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - three mutants
     - no port shows them in any cycle. The white-box bench catches all
       three (Design review of hzc, Tests added at layout closure), but
       sign-off's mutant count does not see it and lists them as
       survivors.
   * - ``LANES = 8``
     - specified, not built, so its cell count is an estimate
   * - macro power
     - the kit's SRAM views are placeholders, so drop and power are
       estimates
   * - port budgets
     - the mode SDCs read the sign-off command's SDC helper, which the
       integration flow has to provide
