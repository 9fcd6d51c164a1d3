# hzc

`hzc` is the hierarchical-Z occlusion prepass culler of one raster engine.
It tests each primitive's tile bounding box and depth range against a
min/max depth pyramid of a 512x512-pixel bin, updates the pyramid from
depth-writing primitives, and returns a 64-region visibility mask for every
primitive, which the replay pass uses to skip occluded work. It is built in
Verilog for ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat, L-shaped hard
block of W = 225 um with nine SRAM macros and 16 tile lanes, and as the
speed grade `hzc_1200` of the same function and outline at 1.2 GHz.

![release 1.4 routed (run 133), with its signal wires and M9 straps; ECO 3's cells in red by the register port](runs/hzc_eco3_route.png)

**Status: release 1.4 signed off, with level `hzc` at this commit; the
grade's releases 2.0 to 2.2 stand, with a known issue.** Every rib of
level `hzc` that runs up to the north edge now has a repeater halfway up
its north part (`rib_repeaters`, `flow/clock.tcl`), and the own clock slew
and skew checks time the tree with the routed wires' extracted parasitics
(`annotate_wires` in `scripts/clock_tree.tcl`); before, they timed it with
pin loads only. Run 133 built, at eight threads in this checkout, level
`hzc` and on it ECO 1, ECO 2 and ECO 3 (release 1.4: release 1.3's
function on the new tree). Sign-off of `hzc` said SIGNOFF PASS (29 checks
passed, lock compared) and of `hzc_eco3` SIGNOFF PASS (30 passed), each
with every own check passed and its record written to `runs/signoff.csv`
(run 133). The worst clock tree pin reads 40.6 ps at SS (50 ps limit).
Release 1.4's figures below are from run 133, a build of the sources of
commit d1f6d6c in this checkout, not from a clean checkout. `make release` and `make release-eco3` (`--release`, records
compared) then passed on that build with nothing open (30 and 31 checks
passed). CI (`HOME= bash .ci/run`, fresh clone of d1f6d6c, the last commit
that changed code or tests) passed on its second run; the first stopped in
sign-off's mutant count, whose bench did not start ("Text file busy" from
`prlimit` on the bench script).

**Known issue of releases 1.0 to 1.3 and 2.0 to 2.2: clock slew over
50 ps at four tree pins.** The specification limits the slew at every
clock tree pin to 50 ps (`set_max_transition -clock_path 50` in
`constraints/tech.sdc`). Timed with the routed wires, the far taps of the
long ribs break it in both modes at every corner. The own check of those
releases read 27.0 ps, since it timed the tree without the wires'
parasitics, and sign-off's `electrical` check does not show it. As the
fixed own check reads them (run 133):

* `hzc:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`,
  `slew/shift/SS`, `slew/shift/TT`, `slew/shift/FF`, release 1.0's layout
  (rebuilt at eight threads, read on its routed database before the ECO
  stage, at SS): 4 pins over; worst `clock_gate_tap_6/A` 58.5 ps,
  `clock_delay_225/A` 57.6 ps, `clock_delay_223/A` 57.2 ps,
  `clock_gate_tap_5/A` 53.7 ps. Releases 1.1 to 1.3 keep this clock tree
  (sign-off's `frozen`). Release 1.4 mends it.
* The same items of `hzc_1200`, release 2.0's layout (rebuilt at this
  commit, whose views equal release 2.0's): 4 pins over at every corner
  and mode; worst `clock_gate_tap_7/A` 57.4 ps at SS, 56.2 ps at TT,
  57.7 ps at FF, then `clock_delay_160/A`, `clock_delay_158/A` and
  `clock_gate_tap_6/A` (52.9 ps at SS). Releases 2.1 and 2.2 keep this
  tree. Not mended: the grade with the same repeaters missed setup at SS
  by 12.6 ps after its ECO stage, and by 12.7 ps after a second ECO round
  (run 133), so at this commit the grade is built without them
  (`rib_repeaters` is 0 at `hzc_1200`), as released, and its own clock
  slew check fails (`make grade-layout-checks`, run 133): a listed miss.
  So `make release-2.0` fails at this commit on that check, and `make
  release-2.1` and `release-2.2` run it on the grade's tree too (not run
  here).
* The clock skew of those releases' tables was read the same way, without
  the wires. With them, release 1.0's tree reads 56.3 ps at SS (before its
  ECO stage) and release 2.0's 49.9 ps, within the 80 ps limit.

**Releases 1.3 and 2.2, ECO 3 on releases 1.2 and 2.1, signed off;
release 1.4 replaces release 1.3.** Run 131 is one `make release-1.3
RECORD=--record` (the target's name at that commit; now `make
release-1.4`) and run 132 one
`make release-2.2 RECORD=--record`, each at eight threads from a clean
checkout of commit f4f1382, side by side. Release 1.3 rebuilt release 1.0,
ECO 1 and ECO 2 to release 1.2's routed database, then made ECO 3 on it,
and sign-off of `hzc_eco3` said SIGNOFF PASS (30 checks passed, lock
compared) with every own check on its database passed. Release 2.2 rebuilt
release 1.0 to its pins and the grade and ECO 2 to release 2.1's routed
database, then made ECO 3 on it, and sign-off of `hzc_1200_eco3` said
SIGNOFF PASS (30 passed) with every own check passed. Their records are in
`runs/signoff.csv` (commit 43314ba), and `make release-eco3` and `make
LEVEL=hzc_1200 release-eco3` (`--release`) then passed on the two
builds with nothing open (31 checks passed each). CI (`HOME= bash .ci/run`, fresh clone) passed on 4519232, the last
commit that changed code or tests. The figures of releases 1.3 and 2.2
below are from runs 131 and 132.

**Releases 1.2 and 2.1, ECO 2 on releases 1.1 and 2.0, signed off.** Run
128 is one `make release-1.2 RECORD=--record` and run 129 one `make
release-2.1 RECORD=--record`, each at eight threads from a clean
checkout of commit 9721a7f, side by side. Release 1.2 rebuilt release 1.0
and ECO 1 to release 1.1's routed database, then made ECO 2 on it, and
sign-off of `hzc_eco2` said SIGNOFF PASS (30 checks passed, lock compared)
with every own check on its database passed. Release 2.1 rebuilt release
1.0 to its pins and the grade to release 2.0's routed database, then made
ECO 2 on it, and sign-off of `hzc_1200_eco2` said SIGNOFF PASS (30 passed)
with every own check passed. Their records are in `runs/signoff.csv`
(commit c0c6289), and `make release-eco2` and `make LEVEL=hzc_1200
release-eco2` (`--release`) then passed on the two builds with nothing
open (31 checks passed each). Releases 1.3 and 2.2 replace them.
The figures of releases 1.2 and 2.1 below are from runs 128 and 129.

**Release 2.0, signed off.** Run 124 is one `make release-2.0
RECORD=--record` at eight threads from a clean checkout of commit b4ec6b4:
sign-off of `hzc_1200` said SIGNOFF PASS (30 checks passed, lock
compared) with every own check on the grade's database passed. Its record
is in `runs/signoff.csv` (commit 4c489c8), and `make release-grade`
(`--release`) then passed on the same build with nothing open.

**Release 1.1, signed off.** Run 117 is one `make release-1.1
RECORD=--record` at eight threads from a clean checkout of commit 7877290:
release 1.0 rebuilt and said SIGNOFF PASS with every own check passed,
then ECO 1 on its routed database said SIGNOFF PASS for `hzc_eco1` with
every own check passed. The record is in `runs/signoff.csv` (commit
436044e), and both `--release` runs passed on that build. Run 125 rebuilt
both at b4ec6b4 and run 126 at c5c00e8, each with the same databases or
views byte for byte.

**Release 1.0, signed off.** Run 112 is one `make signoff` at eight
threads from a clean checkout of commit 3b284bf: sign-off said SIGNOFF
PASS with every check passed in both modes and at every corner, and every
own check passed in the same invocation. Its figures are the record in
`runs/signoff.csv` (commit f46cd59), and `signoff run signoff/hzc.toml
--release` then passed on the same build with nothing open (`make
release`).

## Release 1.4

Release 1.4 is release 1.3's function (release 1.0's RTL with the patches
of ECO 1, ECO 2 and ECO 3) on level `hzc` rebuilt with rib repeaters, so
that every clock tree pin meets the 50 ps clock slew limit. It is a new
layout: every mask changes. The pins, their order, the outline, the scan
chains' lengths and the interface are release 1.3's.

* Clock tree (`flow/clock.tcl`, `rib_repeaters` in `flow/config.tcl`):
  each of the three ribs that run up to the north edge (ribs 0, 3 and 5)
  has a BUFx24 at the spine for its north part up to halfway, and a
  BUFx24 repeater there, on that driver's net, for the rest. The balance
  target stays at 362 ps (362.9 ps before).
* Own checks (`scripts/check_clock_slew.tcl`, `scripts/check_skew.tcl`):
  the extracted wires are read back into the timer through a SPEF, and a
  check fails unless every clock net's driver is annotated. A generated
  case with a 240 um clock wire (`tests/cases/clock_wire_bad`) passes the
  old checks and fails the new ones (`make test-clock`).
* Build: `make release-1.4` runs level `hzc`, ECO 1, ECO 2 and ECO 3 with
  the rules of releases 1.1 to 1.3, unchanged; ECO 3's patch on the new
  start is the same 10 gates and 3 flops, and its frozen table is
  unchanged.
* At this commit `make release-1.1` and `make release-1.2` build ECO 1 and
  ECO 2 on the new tree, whose views differ from the releases' committed
  ones, so their sign-off fails `rebuilt`; releases 1.1 to 1.3 rebuild as
  released at their record commits (Release notes of hzc).

## Targets and results of release 1.4

| target | specification | release 1.3 (run 131) | release 1.4 (run 133) | source |
|---|---|---|---|---|
| clock transition at every tree pin | 50 ps, every corner and mode | 58.5 ps at SS with the wires, 4 pins over (read as 27.0 ps without them) | 40.6 ps SS, 38.9 ps TT, 40.2 ps FF, both modes | own check |
| clock skew, every sink with SRAM clock pins | 80 ps | (read without the wires) | 55.2, 47.1, 43.9 ps at SS, TT, FF | own check |
| core clock, setup at SS with aging | 0.909 ns | +21.0 ps | +5.9 ps (level `hzc`: +14.0 ps) | sign-off `slack` |
| setup at TT and FF | | +125.3, +177.1 ps | +119.4, +173.2 ps | sign-off `slack` |
| hold at SS, TT, FF | at least 0 | +23.5, +14.5, +10.0 ps | +24.0, +15.0, +10.0 ps | sign-off `slack` |
| shift setup at SS | 10 ns | +312.7 ps | +312.5 ps | sign-off `slack` |
| ECO 3: start cells moved, cells added | 0; at most 26 | 0; 22 (13 removed) | 0; 19 (13 removed) | sign-off `goals`, `frozen` |
| placed cells, cell area | | 56,041, 7,612.0 um2 | 56,041, 7,614.4 um2 | sign-off `placement` |
| SLVT share | at most 25% | 3.2% | 3.1% | own check |
| M5/M6 share of clock wire above the leaves | at least 90% | 92.3% | 91.9% | own check |
| port registers near the mean clock arrival | 5% of the period | 11.9 of 45.5 ps | 21.0 of 45.5 ps | sign-off `clocks` |
| static IR drop | 2% per rail | 1.21%, 1.28% | 1.21%, 1.28% | sign-off `ir` |
| routing, DRC, LVS, equivalence, gate-level simulation | clean | clean | clean | sign-off |
| scan shift | every chain | 8 chains, chain 2 of 1,170 flops | the same, chain 2 not inverting | own check |
| abstract, models, hand-off SDCs | within 1% or 1 ps | pass | pass; committed in `views/release_1.4` | own checks, sign-off `rebuilt` |
| power of the workload (TT) | reported | 56.0 mW, leakage 1.28 mW | 56.1 mW, leakage 1.28 mW | sign-off `power` |

Setup at SS is 15 ps thinner than release 1.3's. The clock tree's latency
is the same; level `hzc` closed at +14.0 ps against release 1.0's
+21.1 ps, and ECO 1's stage on it at +6.1 ps, which ECO 2 and ECO 3 keep.

## What is closed and what is open in release 1.4

Closed, with the run that shows it:

* The clock slew limit at every tree pin, at SS, TT and FF in both modes,
  on level `hzc` and on release 1.4 (run 133).
* The own clock slew and skew checks time the wires, fail unless every
  clock net is annotated, and fail on the clock wire case, which the old
  checks passed (`make test-clock`, run 133).
* Sign-off of `hzc` and of `hzc_eco3` with every check and every own
  check, records written, and their `--release` runs (run 133).

Open, and weaknesses:

* The grade keeps its released tree, over the limit at four pins (known
  issue above); with rib repeaters its routed block missed setup by
  12.6 ps, and its own clock slew check fails at this commit.
* Release 1.4's setup at SS is +5.9 ps, against +21.0 ps for release 1.3.
* Run 133 is a build in this checkout; release 1.4 has no clean-checkout
  build yet.
* `hzc_eco1` and `hzc_eco2` are steps of release 1.4 at this commit, and
  their sign-off configurations compare with the views of releases 1.1
  and 1.2, so they are not signed off here.
* The clock wire case's generator repeats the layout set-up lines of the
  bad clock case's (`duplicates`).
* The open items of release 1.3 below hold for release 1.4.

## Releases 1.3 and 2.2

Releases 1.3 and 2.2 are ECO 3 (ECO 3 of hzc), made on the routed
databases of release 1.2 and of release 2.1. Every read of a core register
and every write of `SURVIVOR_LIMIT` is acknowledged within seven `clk_reg`
cycles, whatever the request before and with any synchronizer of the
crossing one edge late, and ECO 2's rule for a limit write across a core
reset holds as before (Interface of hzc, Registers and Resets, as
`eco3/spec.patch` leaves them):

* RTL (`eco3/rtl.patch`): a write's request falls with a read's again, and
  the core keeps the limit through a core reset while the write flag is
  high and its acknowledge, that acknowledge one cycle delayed, or
  `reg_ack` through a new two-flop synchronizer is high. Three flip-flops
  are added on `clk_core` and join scan chain 2.
* The acknowledge times are release 1.1's: six cycles with the
  synchronizers resolving on their first edge, seven with any of them
  late, two for a register on `clk_reg`.
* Tests that fail on release 1.2's sources: request pairs of every kind
  after every kind, in the cycle after the first's acknowledge, at both
  core periods with each synchronizer late (`tests/eco3`, white-box, on
  Icarus), and the formal model's seven-cycle bound (`tests/crossing_formal`,
  `make crossing-formal`). The formal model also proves the Resets table
  with `reg_ack`'s wire a core period slower than the request's, which
  fails without the delayed acknowledge (Design review of hzc, ECO 3
  review, F1).
* Layout: the cone patch and two-round ECO stage of ECO 2, from rules that
  ECO 2 and ECO 3 now share (`eco/eco_level.mk`), signed off with
  `signoff/hzc_eco3.toml` and `signoff/hzc_1200_eco3.toml`, which include
  the same locked limits and hold ports, pins, outline, placement and clock
  tree to the start database.

No script or patch of ECO 2 became unneeded, since ECO 3 starts from
ECO 2's databases. Releases 1.2 and 2.1 stay as they were released: their
make targets (`make release-1.2`, `make release-2.1`) and sign-off
configurations are still in the tree, outside CI, and their records come
from commit 9721a7f. Their formal check, `make eco2-formal`, runs at
commit f9a4691; `make crossing-formal` checks ECO 3's crossing in its
place.

## Targets and results of releases 1.3 and 2.2

| target | specification | release 1.3 (run 131) | release 2.2 (run 132) | source |
|---|---|---|---|---|
| acknowledge of a core request, any request before it | within seven `clk_reg` cycles | 6 with the synchronizers as built, 7 with any of them one edge late, at 0.909 and 0.833 ns; 2 for a register on `clk_reg` | the same | `tests/eco3`, `make crossing-formal` |
| limit write across a core reset | Resets table | pass at 0.909 and 0.833 ns with each synchronizer late, and with `reg_ack`'s wire a core period slower | the same | bench `+test=resets`, `tests/eco2`, `tests/eco3`, `make crossing-formal` |
| power-on rule | proved at six `clk_reg` edges | proved at five, fails at four | the same | `make crossing-formal` |
| core clock, setup at SS with aging | 0.909 ns (1.3), 0.833 ns (2.2) | +21.0 ps (release 1.2: +20.7) | +3.3 ps (release 2.1: +3.3) | sign-off `slack` |
| setup at TT and FF | | +125.3, +177.1 ps | +101.3, +142.6 ps | sign-off `slack` |
| hold at SS, TT, FF | at least 0 | +23.5, +14.5, +10.0 ps | +23.3, +14.3, +10.0 ps | sign-off `slack` |
| shift setup at SS | 10 ns | +312.7 ps | +369.1 ps | sign-off `slack` |
| start cells moved | 0 | 0 | 0 | sign-off `goals` |
| cells added | twice the patch's cells (26, 24) | 22 (10 gates, 3 flops, 9 buffers; 13 removed) | 17 (9 gates, 3 flops, 5 buffers; 11 removed) | sign-off `goals`, `frozen` |
| ports, pins, outline, placement, clock tree | as the start database | no change but the three flops' clock pins | the same | sign-off `frozen` |
| placed cells, cell area | | 56,041, 7,612.0 um2 | 55,048, 7,572.8 um2 | sign-off `placement` |
| SLVT share | at most 25% | 3.2% | 6.8% | own check |
| clock skew at SS | 80 ps | 62.8 ps | 61.3 ps | own check |
| port registers near the mean clock arrival | 5% of the period | 11.9 of 45.5 ps | 12.5 of 41.65 ps | sign-off `clocks` |
| max transition, data | 80 ps | 71.6 ps | 71.9 ps | sign-off `electrical` |
| static IR drop | 2% per rail | 1.21%, 1.28% | 1.23%, 1.27% | sign-off `ir` |
| routing, DRC, LVS, equivalence, gate-level simulation | clean | clean, 24 of 24 | clean, 24 of 24 | sign-off |
| scan shift | every chain | 8 chains, chain 2 of 1,170 flops | 8 chains, chain 2 of 1,150 flops | own check |
| abstract, models, hand-off SDCs | as the release below; within 1% or 1 ps | pass; SDCs within 1 ps | pass; SDCs within 1 ps | own checks |
| power of the workload (TT) | reported | 56.0 mW, leakage 1.28 mW | 60.5 mW, leakage 1.31 mW | sign-off `power` |

Run 130 built the same layouts: runs 131 and 132 gave its routed DEF and
netlists byte for byte.

## What is closed and what is open in releases 1.3 and 2.2

Closed, with the run that shows it:

* Every request within seven `clk_reg` cycles after a limit write's
  acknowledge, with each synchronizer late, at both core periods
  (`tests/eco3`, `make crossing-formal`; run 130).
* ECO 2's Resets table, the power-on rule at six edges (proved at five,
  failing at four), and a reset that meets no write leaving 1,024, also
  with unequal wires into the two first stages (`make crossing-formal`).
* The interface gives seven cycles once, for every core request.
* Sign-off of `hzc_eco3` and `hzc_1200_eco3` with every check, every own
  check, the records and the `--release` runs (runs 131 and 132).
* CI (`HOME= bash .ci/run` on a fresh clone of 4519232) ran both levels'
  ECO 3 bench and white-box benches and the formal check, and passed.

Open, and weaknesses:

* The delayed acknowledge covers `reg_ack`'s synchronizer seeing its edge
  up to two core cycles after the request's: one for a late first stage,
  one for a wire as slow as the SDC's one-core-period bound allows. The
  built wires differ by 25 ps (release 1.3) and 11 ps (release 2.2) at SS,
  but no check bounds their difference.
* A request to a register on `clk_reg` right after a limit write keeps the
  write's transfer open for about one `clk_reg` cycle. A core reset of the
  interface's 16-cycle minimum still leaves 1,024, which the formal model
  proves, but it is a margin of cycles, not a structural guarantee.
* The white-box bench delays each synchronizer by exactly one edge for a
  whole run, and samples eight phases for each pair of request kinds; the
  formal model lets each edge resolve late or not.
* No mutant of sign-off's draw falls on ECO 3's new lines; one falls on
  the line that ECO 3 restored (`read_done`) and is caught. Hand-made
  forms without the `reg_ack` term or without the core's acknowledge term
  fail the white-box sweep, and the form without the delayed acknowledge
  fails the formal model.
* The power-on rule asks the integrator for six `clk_reg` edges of
  `rst_reg_n` before `rst_core_n` rises, as in releases 1.2 and 2.1.
* The comment on the register-to-core crossings in the level's SDCs names
  only the original crossings; the clock pair's bound covers ECO 3's.
* `tests/eco3/run.sh` repeats the shape of the run-and-verdict loop of
  `tests/eco2/run.sh`, the formal model's skewed synchronizer repeats its
  late one, and ECO 2's and ECO 3's CI and bench targets repeat each other
  (`duplicates`). ECO 2 and ECO 3 share their layout rules
  (`eco/eco_level.mk`); ECO 1's and the grade's rules still repeat them.
* The open items of releases 1.2, 2.1 and below hold for 1.3 and 2.2,
  except the missed seven cycles after a limit write.

## Releases 1.2 and 2.1

Releases 1.2 and 2.1 are ECO 2 (ECO 2 of hzc), made on the routed
databases of release 1.1 and of release 2.0. A write of `SURVIVOR_LIMIT`
that the core took just before a core reset reached its logic could be
acknowledged after the reset with the limit back at 1,024; the grade's
0.833 ns clock hit it at the minimum reset, and release 1.1 where the
acknowledge synchronizer resolved one edge late. Now an acknowledge that
comes after the core logic has left reset always has the new value in
effect (Interface of hzc, Resets, as `eco2/spec.patch` gives it):

* RTL (`eco2/rtl.patch`): a write's request to the core stays high until
  the `clk_reg` edge at which `reg_ack` is sampled, and the core reset
  leaves the limit alone while a write's transfer is open. No flip-flop
  is added, and reads keep their timing. Releases 1.3 and 2.2 move the
  hold from the request to a synchronizer of `reg_ack`.
* A power-on rule, which every release with `SURVIVOR_LIMIT` needs:
  `rst_core_n` stays low until six rising `clk_reg` edges have sampled
  `rst_reg_n` low (Design review of hzc, ECO 2 review, F1 and F2).
* Tests that fail without the RTL patch: the bench's sweep of the reset
  pin over a limit write at the minimum reset at 0.909 and 0.833 ns, with
  acknowledge times taken at the edge at which a driver samples `reg_ack`
  (`eco2/bench.patch`); a white-box bench with the acknowledge
  synchronizer one edge late (`tests/eco2`); a formal model of the
  crossing (`make eco2-formal` at commit f9a4691, now
  `tests/crossing_formal`).
* Layout: ECO 1's cone patch and ECO stage on each routed database, with
  the setup repair at sign-off's margin (`eco2/eco2.mk`), signed off with
  `signoff/hzc_eco2.toml` and `signoff/hzc_1200_eco2.toml`, which include
  the same locked limits and hold ports, pins, outline, placement and clock
  tree to the start database (`frozen`).
* The specification's corrections of the bins, `STATUS`, the counts, the
  acknowledge times and the reset window (Interface of hzc), in the base
  document and, where a sentence is ECO 1's, in `eco2/spec.patch`.

No ECO or metal-change script became unneeded: ECO 2 starts from release
1.1's database, which ECO 1 still makes.

## Targets and results of releases 1.2 and 2.1

| target | specification | release 1.2 (run 128) | release 2.1 (run 129) | source |
|---|---|---|---|---|
| limit write acknowledged after a core reset | new value in effect | pass at 0.909 and 0.833 ns, synchronizer as built and one edge late | the same | bench `+test=resets`, `tests/eco2`, `make eco2-formal` |
| power-on rule | proved at six `clk_reg` edges | proved at five, fails at four | the same | `make eco2-formal` |
| core clock, setup at SS with aging | 0.909 ns (1.2), 0.833 ns (2.1) | +20.7 ps (release 1.1: +21.1) | +3.3 ps (release 2.0: +3.6) | sign-off `slack` |
| setup at TT and FF | | +125.9, +177.4 ps | +101.1, +142.6 ps | sign-off `slack` |
| hold at SS, TT, FF | at least 0 | +23.3, +14.4, +10.0 ps | +23.3, +14.3, +10.0 ps | sign-off `slack` |
| shift setup at SS | 10 ns | +312.7 ps | +369.0 ps | sign-off `slack` |
| start cells moved | 0 | 0 | 0 | sign-off `goals` |
| cells added | twice the copied gates (32, 50) | 18 (16 gates, 2 buffers; 9 removed) | 39 (25 gates, 14 buffers; 9 removed) | sign-off `goals`, `frozen` |
| ports, pins, outline, placement, clock tree | as the start database | no change | no change | sign-off `frozen` |
| placed cells, cell area | | 56,032, 7,610.6 um2 | 55,042, 7,571.6 um2 | sign-off `placement` |
| SLVT share | at most 25% | 3.2% | 6.8% | own check |
| clock skew at SS | 80 ps | 62.8 ps | 61.3 ps | own check |
| port registers near the mean clock arrival | 5% of the period | 12.0 of 45.5 ps | 12.6 of 41.65 ps | sign-off `clocks` |
| max transition, data | 80 ps | 71.6 ps | 71.9 ps | sign-off `electrical` |
| static IR drop | 2% per rail | 1.21%, 1.28% | 1.23%, 1.27% | sign-off `ir` |
| routing, DRC, LVS, equivalence, gate-level simulation | clean | clean, 24 of 24 | clean, 24 of 24 | sign-off |
| scan shift | every chain | 8 chains, release 1.1's table | 8 chains, release 2.0's table | own check |
| abstract, models, hand-off SDCs | as the release below; within 1% or 1 ps | pass; SDCs within 1 ps | pass; SDCs within 1 ps | own checks |
| power of the workload (TT) | reported | 56.0 mW, leakage 1.28 mW | 60.5 mW, leakage 1.31 mW | sign-off `power` |

## What is closed and what is open in releases 1.2 and 2.1

Closed, with the run that shows it:

* The mend in RTL, bench, specification and integration notes, each as a
  patch after the released ones or in the shared documents; the bench's
  sweep, the white-box bench and the formal model each fail without the
  RTL patch (Design review of hzc, ECO 2 review; run 127).
* The power-on rule, found by the formal model and proved at five edges
  (finding F1, new with the mend, and F2, in releases 1.1 and 2.0 too).
* The clock tree section of the settings now names what `flow/clock.tcl`
  uses; releases 1.0, 1.1 and 2.0 rebuilt with it to the same views byte
  for byte (run 126).
* Sign-off of `hzc_eco2` and `hzc_1200_eco2` with every check, every own
  check, the records and the `--release` runs (runs 128 and 129).
* CI (`HOME= bash .ci/run` on a fresh clone of b4f3d52) ran both levels'
  ECO 2 bench and white-box bench and the formal check, and passed.

Open, and weaknesses:

* A request that starts in the cycle after a limit write's acknowledge
  misses the interface's seven cycles where the acknowledge synchronizer
  resolves late. Releases 1.3 and 2.2 mend it.
* The bench's rule 4 (a write not yet taken when the core logic enters
  reset waits for it) is checked only for requests first sampled after the
  core logic entered reset, since the take is not seen at the ports.
* The power-on rule asks the integrator for six `clk_reg` edges of
  `rst_reg_n` before `rst_core_n` rises. No RTL change could remove it,
  since no flip-flop has a reset other than its domain's synchronous one.
* No mutant of sign-off's draw falls on ECO 2's lines. The bench's sweep
  fails on each half of the mend undone alone (the limit's exemption, or
  the write's longer request), at both levels, and the white-box bench
  and the formal model fail on the sources without the mend.
* `tests/eco2/run.sh` repeats the run-time model set-up of the white-box
  bench's and the reset check's scripts, and `eco2/eco2.mk` repeats the
  shape of the view and check rules of `eco/eco1.mk` and `grade/grade.mk`
  (`duplicates`).
* The open items of releases 1.1 and 2.0 below hold for 1.2 and 2.1.

## Release 2.0

Release 2.0 is the speed grade `hzc_1200`: release 1.1's function as a new
layout closed at `clk_core` 0.833 ns at SS with the aging derate, in the
same notch and with the same pins (Speed grade hzc_1200). Every other
target of the automotive grade stays: hold without aging credit, 80 ps
data and 50 ps clock transitions, M5/M6 clock trunks, at most 25% SLVT
cells, 2% static drop with the macro power scaled by 1.2 / 1.1, and the
port budgets in picoseconds (365, 455 and 1,600 ps).

* Sources: release 1.0's RTL with ECO 1's patches, the grade's clock in
  its interface copy (`grade/spec.patch`) and one timing hunk
  (`grade/timing.patch`): the level-0 banks read every block that asks for
  level 0, so their enables come from a register and not through the
  level-1 data and the coarse test (run 119 had that path at -27.3 ps).
  The hunk adds no cells; a coarse-culled block costs one level-0 read.
* Flow: release 1.0's scripts run for the level (`make LEVEL=hzc_1200`),
  with one added step, a setup repair with SLVT allowed at the end of
  placement (run 118: placed timing from -154.1 to -13.9 ps). The mode
  SDCs in `constraints/hzc_1200` are release 1.0's at 833 ps, written by
  `scripts/grade_sdc.py`.
* The bench is release 1.1's, unchanged, and the white-box bench and the
  four-state reset check also run on the grade's sources.
* Sign-off (`signoff/hzc_1200.toml`) includes the locked limits of the
  grade and holds ports, pins, pin order and outline to release 1.0's
  database after pin placement (`frozen`).

## Targets and results of release 2.0

| target | specification | release 1.1 (run 117) | release 2.0 (run 124) | source |
|---|---|---|---|---|
| core clock | 0.833 ns at SS with aging (0.909 ns for 1.1) | setup +21.1 ps | +3.6 ps | sign-off `slack` |
| setup at TT and FF | | +125.5, +177.2 ps | +102.5, +143.8 ps | sign-off `slack` |
| hold at SS, TT, FF (no aging credit) | at least 0 | +23.3, +14.4, +10.0 ps | +23.3, +14.2, +9.8 ps | sign-off `slack` |
| shift setup and hold | 10 ns, `scan_en` timed | +312.8 ps, +10.0 ps | +369.1 ps, +9.8 ps | sign-off `slack` |
| sustained test and update rate | at least 0.99 and 0.495 | 1.0, 0.5 | 1.0, 0.5 | bench `+test=workload` |
| line and branch coverage, mutants | 90%; 85% and 70% | 100%, 100%; 93.3%, 95% | 100%, 100%; 93.3%, 95% | sign-off `coverage`, `mutants` |
| read to write | 6 cycles | 6 | 6 (no stage added) | Plan of hzc, Pipeline |
| outline, pins, pin order | release 1.1's, W = 225 um | 225 x 168.75 um | the same, held by `frozen` | sign-off `frozen`, `goals` |
| starting utilization over the L | 52 +- 0.5% | 52.1% | 52.06% at the start (51.86% before the timing hunk, run 118), 57.5% placed | own floorplan check |
| instances, cell area | | 56,023 placed, 7,609.7 um2 | 55,012 placed, 7,569.2 um2 | sign-off `placement` |
| SLVT share | at most 25% | 3.2% | 6.9% (3,769 cells) | own check |
| clock skew, every sink with SRAM clock pins | 80 ps | 62.8, 46.5, 38.0 ps | 61.3, 46.0, 37.8 ps | own check |
| clock transition at every tree pin | 50 ps | 27.0 ps as read without the wires; 58.5 ps with them (known issue) | 27.0 ps without the wires; 57.4 ps with them (known issue) | own check |
| M5/M6 share of clock wire above the leaves | at least 90% | 92.3% | 91.9% | own check |
| port registers near the mean clock arrival | 5% of the period | 12.0 of 45.5 ps | 12.6 of 41.65 ps | sign-off `clocks` |
| max transition, data | 80 ps | 71.6 ps | 71.9 ps | sign-off `electrical` |
| static IR drop | 2% per rail | 1.21%, 1.28% | 1.23%, 1.27% | sign-off `ir` |
| routing, DRC, LVS, gate-level simulation | clean, every run | clean, 24 of 24 | clean, 24 of 24 | sign-off |
| scan shift | every chain | 8 chains | 8 chains (1,147 flops in six, 1,145 and 78) | own check |
| abstract, models, hand-off SDCs | pins as release 1.1's; within 1% or 1 ps | pass | pass; hand-off SDCs within 0.002 ps of sign-off | own checks |
| power of the workload (TT) | reported | 56.0 mW at 0.909 ns | 60.5 mW at 0.833 ns | sign-off `power` |
| leakage (TT) | reported | 1.28 mW | 1.31 mW | sign-off `power` |

Power and leakage are what the grade costs: the faster clock and the extra
SLVT cells. The macro power is the kit's placeholder views' plus the
specification's figures, so the totals are estimates.

## What is closed and what is open in release 2.0

Closed, with the run that shows it:

* The grade's plan with its area budget and per-stage slack table (Speed
  grade hzc_1200; run 118), and its review before any RTL change: nine
  findings, G5 to G13, each fixed or answered, beside the outline plan's
  G1 to G4 (Design review of hzc, Speed grade reviews).
* The trial at 0.833 ns (run 118): placed timing -13.9 ps, within the
  bound of -42 ps, with no RTL change; the bench, coverage and mutants on
  the grade's sources.
* The first full pass (run 119), the trials of a level-1 clock lead
  (run 120) and of late clocks on the mask registers (run 122), neither
  kept, and the bank-enable hunk that closed the grade (run 121).
* Sign-off of `hzc_1200` with every check in both modes at every corner,
  every own check on the grade's database, the record and the release run
  (run 124), from one `make release-2.0` at eight threads from a clean
  checkout.
* CI runs the grade's bench, coverage, mutants, white-box bench, reset
  check and grade-script checks, and places the grade with its early
  sign-off, floorplan and derate checks.

Open, and weaknesses:

* The worst setup path, slice 1's older-source select into its stage-3
  rows, keeps only +3.6 ps at SS. The grade meets its targets, but a
  further ECO of the same class would start with little room.
* The three power-only mutants of release 1.0 survive sign-off's count
  on the grade's sources too; the white-box bench catches them there.
* Release 1.0's and release 1.1's open items below hold for release 2.0:
  `LANES = 8` is an estimate, and the macro power is an estimate.
* The level-1 comparisons of the coarse test map to a ripple of majority
  gates, because the mapper reads no period and no late arrival from the
  macro. The grade closes around it with the bank-enable hunk; a future
  change to cycle 1 would meet the same ripple.
* `grade/grade.mk` repeats the shape of ECO 1's source rules in
  `eco/eco1.mk` (patched copy, stamp, design file).
* The pending list (`tb/pending`) holds only its locked row; no item of
  the grade is open there.

## Release 1.1

Release 1.1 is ECO 1, which adds the register `SURVIVOR_LIMIT` (0x06):
a driver can cap the survivor records that a bin stores, and with them the
time for which the bin-end retest holds `prim_ready` low (ECO 1 of hzc).
The limit is 11 bits, 1,024 after the core reset, taken by each bin at its
bin begin; a primitive that finds its bin's limit reached is emitted at
its first test and counted in `SPILL_COUNT`. With the reset value the block
behaves as release 1.0.

It is made as a scripted ECO on release 1.0's routed database
(`eco/eco1.mk`, `eco/eco1.tcl`), with every RTL, bench and specification
change as a patch in `eco/` and release 1.0's files left as released:
synthesis of the patched RTL with release 1.0's settings, a functional
patch of the routed netlist proved by sign-off's `equiv` (461 gates and
45 flops), the new cells placed with every start cell locked and reading
each start signal at the nearest net of its buffer tree, the new flops on
leaf buffers of the existing clock tree and in the scan chains, two rounds
of repair and incremental routing, fill, GDS and views. Sign-off's
`frozen` holds ports, pins, pin order, outline, placement and the clock
tree to release 1.0's database, with each exception named.

It also carries three hand-off fixes: hand-off SDCs whose port budgets are
numbers, one for each mode and corner, that read nothing outside the
hand-off; shift-mode timing models at SS with aging and at FF; and the L's
footprint, 30,375 um2, as every model's area (Integration notes of hzc,
Views of release 1.1).

![release 1.1 routed, with the cells that ECO 1 added in red](runs/hzc_eco1_route.png)

## Targets and results of releases 1.0 and 1.1

| target | specification | release 1.0 (run 112) | release 1.1 (run 117) | source |
|---|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | 1.0 | bench `+test=workload` |
| sustained update rate | at least 0.495 | 0.5 | 0.5 | bench `+test=workload` |
| draws in flight | up to 16, the 17th waits | 16 held, the 17th waits | the same | bench `+test=review` |
| RTL line and branch coverage | 90% | 100%, 100% | 100%, 100% (patched bench) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 19 of 20 (95%); the three survivors caught by `make test-whitebox` | 93.3%, 95% | sign-off `mutants`, own bench |
| core clock | 0.909 ns at SS, hold at SS and FF | setup +21.1 ps (func SS), hold +8.1 ps (FF) | setup +21.1 ps, hold +10.0 ps | sign-off `slack` |
| shift | 10 ns, `scan_en` timed | setup +395.8 ps (SS), hold +8.1 ps (FF) | setup +312.8 ps, hold +10.0 ps | sign-off `slack` |
| ECO: start cells moved | 0 | | 0 | sign-off `goals` |
| ECO: cells added | at most 1,012 (the 506-cell patch and one repair cell each) | | 837 (309 removed, 27 resized) | sign-off `goals`, `frozen` |
| instances | about 50,000 | 55,495 placed cells with taps and buffers, 9 macros | 56,023 | sign-off `placement` |
| outline | W = 225 um, die area 37,780 to 38,160 um2 | 225 x 168.75 um, 37,969 um2 | the same | sign-off `goals`, `frozen` |
| utilization over the L | 52 +- 0.5% after scan | 52.1% | 52.1% at the start, 57.6% placed | own floorplan check |
| SLVT share | at most 25% | 3.1% of cells | 3.2% | own check |
| clock skew, every sink with SRAM clock pins | 80 ps | 62.2 ps SS, 46.1 ps TT, 38.0 ps FF | 62.8, 46.5, 38.0 ps | own check |
| port registers near the mean clock arrival | within 5% of the period | 12.0 ps against 45.5 ps | 12.0 ps | sign-off `clocks` |
| max transition | 80 ps data, 50 ps clock | data: 0 pins over, worst 72.9 ps at SS; clock: 27.0 ps worst tree pin at SS as read without the wires, 58.5 ps with them (known issue) | data: worst 71.6 ps; clock: the same tree | sign-off `electrical`, own check |
| M5/M6 share of clock wire above the leaves | at least 90% | 92.3% | 92.3% | own check |
| static IR drop | 2% per rail | 1.21% VDD, 1.28% VSS | 1.21%, 1.28% | sign-off `ir` |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | the same | sign-off |
| gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| scan shift | every chain | 8 chains flushed | 8 chains flushed, the 45 new flops in chains 2 and 7 | own check |
| abstract and timing models | the L with a free notch; models within 1% or 1 ps | pass | pass, with the shift-mode models and the L's area | own checks |
| hand-off SDCs | sign-off's slack within 1 ps in a bare timer | (not made) | within 0.002 ps, every mode and corner | own check |
| power, workload at 0.909 ns | (estimate, typical-only SRAM views) | 56.0 mW | 56.0 mW | sign-off `power` |

The level is flat, so there is no flat-timing script across levels.
Sign-off marks three checks not applicable: `antenna`, since the kit has
no antenna rules; `levels`, since no macro is a hardened block; and
`faults`, since none is listed. Its `lvs` traces the GDS's metal and vias
to the cells' pins and extracts no device, because ASAP7 has no LVS deck.

## What is closed and what is open in release 1.1

Closed, with the run that shows it:

* The specification change (`eco/spec.patch`), the plan (ECO 1 of hzc) and
  its review before the patch: six findings, E1 to E6, each fixed and
  tested (Design review of hzc, ECO 1 review).
* The patched bench: every case of the change request against the patched
  model, in the twelve runs of release 1.0; Design review of hzc, ECO 1
  tests, names the run that holds each case (run 117: sign-off `bench`,
  `coverage`, `mutants`).
* The crossing of the limit, accepted by sign-off's `crossings` with its
  structure (a `qualified` entry in `signoff/hzc_eco1.toml`), and the
  bench's sweep of a write meeting a bin begin in each cycle of the
  crossing.
* The functional patch (`eco/cone_patch.py`, run 113), proved by `equiv`.
* The ECO stage (runs 114 to 116): in run 116 the new cells read each
  start signal at the nearest net of its buffer tree, which brought the
  register crossing's read path from -51.9 ps (run 115) to +312.7 ps.
* Sign-off of `hzc_eco1` with every check, its own checks, the record and
  the release run (run 117), and release 1.0's sign-off, own checks and
  release run in the same build.
* The hand-off fixes, each with its check and the check's bad inputs
  (run 117).

Open, and weaknesses:

* Release 1.0's bench, unchanged, fails its `registers` run on the
  patched RTL, where it writes 0x06 and expects to read 0; the other
  eleven runs pass (`make eco1-release-bench`). This is a listed miss of
  the change request's "passes unchanged", which no register at 0x06 can
  meet (finding E1).
* The patch finder rests on simulation; only sign-off's `equiv` proves
  its result, and it took nine attempts to reach a proved patch (run 113).
* A read of `SURVIVOR_LIMIT` while the core is in reset returns 0 or the
  value from before the reset, by the rule that the specification gives
  for every core register, and never the 1,024 that the reset sets; the
  specification does not repeat the rule for this register by name.
* `eco/release_bench.sh` repeats part of the model set-up of the
  white-box bench's script.
* The open items of release 1.0 below hold for release 1.1 as well, but
  for the hand-off SDCs.

## What is closed and what is open in release 1.0

Closed, with the run that shows it:

* The interface, the specification with its floorplan and clocking, the
  design review table and the integration notes (doc/).
* The Murphi models of the scoreboard and the pipeline pass, and each
  catches its seeded faults (`make model`, Protocol models).
* RTL freeze at 453a989, with one change after it for a failing test:
  the input queue of nine words that lets 16 draws be held (f99c765,
  Plan of hzc, RTL freeze).
* Sign-off, run 112: every check of `signoff run signoff/hzc.toml`, the
  bench with its 16-draw case, coverage, mutants and gate-level
  simulation included, and the release run.
* The layout at the frozen outline W = 225 um, through the designed clock
  tree, routing, the scripted ECO stage, fill, GDS and the views (run 112).
* `scan_en` is timed in `shift` (Plan of hzc, Scan), and its buffer tree
  is slew-repaired at every stage (run 110).
* The technology set-up is derived from the kit by one script, which
  refuses a setting that would loosen the kit (`make tech`, `make
  test-tech`).
* The own checks pass on the routed database and each fails on its bad
  input: clock wire share, clock slew at every tree pin at every corner and
  mode, skew, SLVT share, scan shift, floorplan and utilization (52 +- 0.5%,
  which fails the W = 222 um floorplan at 53.5%), the abstract LEF, the
  timing models, the derates, the set-up script, the four-state reset run.
* The hand-off views are committed in `views/`, and sign-off's rebuilt
  check holds them equal to the views that `make views` builds.

Open:

* The three mutants that no port shows are caught only by the white-box
  bench, which sign-off's mutant count does not see, so sign-off still
  lists them as survivors.
* `LANES = 8` is specified but not built, so its cell count is an estimate
  (Plan of hzc, Units).
* The macro power in the drop and power figures is the kit's placeholder
  views' power plus the specification's figures, so both are estimates.
* The mode SDCs read the sign-off command's SDC helper for the port
  budgets, which the integration flow has to provide (release 1.1's
  hand-off SDCs do not).

## Using it

The project needs `signoff` (the sign-off command installed on the machine),
OpenROAD, Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` for the
protocol models.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | bench, coverage and mutants through sign-off, synthesis to global placement, early sign-off, the floorplan check and its bad case, the four-state reset check, the derate check, the set-up script's bad case and the white-box bench; then the same for the speed grade on its sources (bench, coverage, mutants, white-box, reset and grade-script checks, placement, early sign-off, floorplan and derate checks); then ECO 3's bench and white-box benches at both levels and the formal check of the register crossing |
| `make place` | synthesis, floorplan, power grid, pins, scan and global placement under `build/hzc/` |
| `make signoff` | from a clean build to GDS and the hand-off views, the whole sign-off run, then every own check and its bad case; fails unless sign-off says SIGNOFF PASS and every own check passes; `RECORD=--record` writes `runs/signoff.csv` |
| `make release` | on the build that `make signoff` left, once its `runs/signoff.csv` is committed: `signoff run --release`, which passes only with every check passed and nothing open |
| `make views` | the same build without sign-off, into `build/hzc/handoff`: GDS, abstract LEF, netlist, SPEF, a timing model a corner, the mode SDCs and the set-up |
| `make update-views` | copies the abstract and the timing models into `views/` |
| `make tech` | derives the technology set-up from the installed kit and compares it with `constraints/tech.sdc` |
| `make checks` | the own layout checks on `final.odb`, the abstract check and the view check |
| `make test-whitebox` | the white-box bench on the RTL and on three mutants |
| `make image-route` | the routed picture in `runs/` |
| `make release-1.1` | release 1.0 from a clean build with its sign-off and own checks, then ECO 1 on its database, `hzc_eco1`'s sign-off and every own check on the ECO's database; fails unless both say SIGNOFF PASS and every check passes; `RECORD=--record` writes both levels' figures |
| `make eco1-src`, `make eco1-views` | the patched sources in `build/hzc_eco1/src`; the ECO stage on release 1.0's database and release 1.1's hand-off views in `build/hzc_eco1/handoff` |
| `make eco1-checks`, `make eco1-release-bench` | the own checks on the ECO's database; release 1.0's bench on the patched RTL |
| `make release-eco1` | on the build that `make release-1.1` left, once its record is committed: `signoff run signoff/hzc_eco1.toml --release` |
| `make image-eco1` | the routed picture of the ECO's database with its added cells, in `runs/` |
| `make model` | the Murphi models of the scoreboard and the pipeline (installs Debian's rumur if missing) |
| `make xcheck` | the four-state reset check in Icarus |
| `make release-2.0` | release 1.0 to its pins (which `frozen` reads), then the speed grade from a clean build to its views, its sign-off and every own check on its database; fails unless sign-off says SIGNOFF PASS and every own check passes; `RECORD=--record` writes its figures |
| `make grade-src`, `make grade-place`, `make grade-views` | the grade's patched sources in `build/hzc_1200/src`; its flow to placement; to GDS and release 2.0's hand-off views in `build/hzc_1200/handoff` |
| `make LEVEL=hzc_1200 TARGET` | any stage target above (`place`, `cts`, `route`, `gds`, `early`, `check-floorplan`, `check-derates`) for the grade, in `build/hzc_1200` |
| `make grade-checks`, `make test-grade` | the own checks on the grade's database, its hand-off SDCs (after its sign-off), the white-box bench and the reset check on its sources; the grade scripts' bad cases |
| `make signoff-grade`, `make release-grade` | sign-off of the grade's build; `--release` once its record is committed |
| `make update-grade-views`, `make image-grade` | copies release 2.0's views into `views/release_2.0`; the routed picture in `runs/` |
| `make release-1.2` | release 1.0 to its views and ECO 1 to its routed database from a clean build, then ECO 2 on it, `hzc_eco2`'s sign-off and every own check on the ECO's database; `RECORD=--record` writes its figures |
| `make release-2.1` | release 1.0 to its pins, the grade to its routed database from a clean build, then ECO 2 on it, `hzc_1200_eco2`'s sign-off and every own check |
| `make eco2-views`, `make LEVEL=hzc_1200 eco2-views` | ECO 2 on release 1.1's or release 2.0's database, to the hand-off views in `build/hzc_eco2/handoff` or `build/hzc_1200_eco2/handoff` |
| `make [LEVEL=hzc_1200] eco2-checks`, `eco2-bench`, `signoff-eco2`, `release-eco2` | the own checks on the ECO's database; the white-box benches, reset and derate checks on its sources; its sign-off; `--release` once its record is committed |
| `make [LEVEL=hzc_1200] update-eco2-views`, `update-eco2-frozen`, `image-eco2` | copies the views into `views/release_1.2` or `views/release_2.1`; regenerates the frozen table; the routed picture |
| `make release-1.4` | level `hzc` to its views, ECO 1 and ECO 2 to their routed databases from a clean build, then ECO 3 on them, `hzc_eco3`'s sign-off and every own check on the ECO's database; `RECORD=--record` writes its figures |
| `make release-2.2` | release 1.0 to its pins, the grade and ECO 2 to their routed databases from a clean build, then ECO 3 on them, `hzc_1200_eco3`'s sign-off and every own check |
| `make eco3-views`, `make LEVEL=hzc_1200 eco3-views` | ECO 3 on ECO 2's database of level `hzc` or on release 2.1's, to the hand-off views in `build/hzc_eco3/handoff` or `build/hzc_1200_eco3/handoff` |
| `make [LEVEL=hzc_1200] eco3-checks`, `eco3-bench`, `signoff-eco3`, `release-eco3` | the own checks on the ECO's database; the white-box benches, reset and derate checks on its sources; its sign-off; `--release` once its record is committed |
| `make crossing-formal` | the formal check of the register crossing as ECO 3 leaves it, with ECO 1's and ECO 2's sources as failing references |
| `make [LEVEL=hzc_1200] update-eco3-views`, `update-eco3-frozen`, `image-eco3` | copies the views into `views/release_1.4` or `views/release_2.2`; regenerates the frozen table; the routed picture |

`build/` is a scratch folder. Every result is rebuilt from the committed
files. The flow runs at eight threads (`THREADS` in the Makefile), the
count that the recorded runs were made at; results repeat exactly only at
the same count.

## Documents

* `doc/interface.rst`: ports, words, registers, resets.
* `doc/plan.rst`: the specification (pipeline, forwarding, ordering,
  floorplan, clocking, power, scan, sizes and margins).
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/eco1.rst`: the plan of ECO 1 (`SURVIVOR_LIMIT`).
* `doc/grade.rst`: the plan of the speed grade `hzc_1200`, with its area
  budget and per-stage slack table.
* `doc/eco2.rst`: ECO 2, the limit's transfer across a core reset.
* `doc/eco3.rst`: ECO 3, the register crossing's acknowledge times with
  ECO 2's rule kept.
* `doc/integration.rst`: notes for chip integration.
* `doc/release.rst`: release notes.
* `runs/`: the run table and a record of each run that decided something.
