# hzc

`hzc` is the hierarchical-Z occlusion prepass culler of one raster engine.
It tests each primitive's tile bounding box and depth range against a
min/max depth pyramid of a 512x512-pixel bin, updates the pyramid from
depth-writing primitives, and returns a 64-region visibility mask for every
primitive, which the replay pass uses to skip occluded work. It is built in
Verilog for ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat, L-shaped hard
block of W = 225 um with nine SRAM macros and 16 tile lanes.

![routed hzc with its signal wires and M9 straps, level-0 banks along the north edge](runs/hzc_route.png)

**Status: not signed off, release 1.0 not made.** The layout at the frozen
outline passes every layout, timing and power check of sign-off, every own
check and every hand-off view check. Run 108 is one `make signoff` from a
clean checkout of commit 963721f: sign-off said SIGNOFF OPEN with 25 checks
passed, and every own check passed in the same invocation. Sign-off stays open on one listed test miss: the testbench's
16-draw case reaches 14 held draws, not 16, so the review run fails, and
coverage, mutants and gate-level simulation, which need every run to pass,
are not measured by sign-off (Design review of hzc, Tests added at layout
closure). The figures below are from run 107, which run 108 repeated
exactly (the same `runs/signoff.csv`), unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | bench `+test=workload`, run 107 |
| sustained update rate | at least 0.495 | 0.5 | bench `+test=workload`, run 107 |
| draws in flight | up to 16, the 17th waits | 14 at most; the 16-draw case fails | bench `+test=review`, run 107 |
| RTL line and branch coverage | 90% | not measured by sign-off (review run fails); 100%, 100% with the 16-draw check off in a scratch copy | scratch run, this session |
| mutants caught | 85% of 30, 70% of 20 | not measured by sign-off; 28 of 30 and 19 of 20 in the scratch copy, and the three survivors caught by `make test-whitebox` | scratch run, this session |
| core clock | 0.909 ns at SS, hold at SS and FF | setup +11.2 ps (func SS), hold +9.9 ps (FF) | run 107 |
| shift | 10 ns, `scan_en` timed | setup +400.9 ps (SS), hold +9.9 ps (FF) | run 107 |
| instances | about 50,000 | 56,158 placed cells with taps and buffers, 9 macros | run 107 |
| outline | W = 225 um, die area 37,780 to 38,160 um2 | 225 x 168.75 um, 37,969 um2 | run 107 |
| utilization over the L | 52 +- 0.5% after scan | 52.0% | run 107, own check |
| SLVT share | at most 25% | 2.8% of cells | run 107, own check |
| clock skew, every sink with SRAM clock pins | 80 ps | 62.2 ps SS, 46.6 ps TT, 38.4 ps FF | run 107, own check |
| port registers near the mean clock arrival | within 5% of the period | 14.9 ps against 45.5 ps | run 107 |
| max transition | 80 ps data, 50 ps clock | data: 0 pins over, worst 75.9 ps at SS; clock: 27.0 ps worst tree pin at SS | run 107 |
| M5/M6 share of clock wire above the leaves | at least 90% | 91.5% | run 107, own check |
| static IR drop | 2% per rail | 1.19% VDD, 1.22% VSS | run 107 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | run 107 |
| gate-level simulation | every run on both netlists | 22 of 24: the review run fails on both netlists as on the RTL | run 107 |
| scan shift | every chain | 8 chains flushed | run 107, own check |
| abstract and timing models | the L with a free notch; models within 1% or 1 ps | pass; 0.00 ps error at every port group and corner | run 107, own checks |
| power, workload at 0.909 ns | (estimate, typical-only SRAM views) | 56.0 mW | run 107 |

The level is flat, so there is no flat-timing script across levels.

## What is closed and what is open

Closed, with the run that shows it:

* The interface, the specification with its floorplan and clocking, the
  design review table and the integration notes (doc/).
* The Murphi models of the scoreboard and the pipeline pass, and each
  catches its seeded faults (`make model`, doc/models.rst).
* RTL freeze at 453a989 (doc/plan.rst, RTL freeze).
* The layout at the frozen outline W = 225 um, through the designed clock
  tree, routing, the scripted ECO stage, fill, GDS and the views, with every
  layout, timing, power and hand-off check of sign-off passing in both modes
  and every corner (run 107).
* `scan_en` is timed in `shift` (doc/plan.rst, Scan).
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

* The 16-draw case fails: the design holds 14 draws at most, against the
  16 of the specification. The failing check stays in the review run, so
  sign-off's bench is open, and coverage, mutants and gate-level
  simulation are open with it (`signoff/pending`). Release 1.0 waits on a
  decision about the design or the specification's bound.
* The three mutants that no port shows are caught only by the white-box
  bench, which sign-off's mutant count does not see.
* `LANES = 8` is specified but not built, so its cell count is an estimate
  (doc/plan.rst, Units).
* The macro power in the drop and power figures is the kit's placeholder
  views' power plus the specification's figures, so both are estimates.
* The mode SDCs read the sign-off command's SDC helper for the port
  budgets, which the integration flow has to provide.

## Using it

The project needs `signoff` (the sign-off command installed on the machine),
OpenROAD, Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` for the
protocol models.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | bench, coverage and mutants through sign-off, synthesis to global placement, early sign-off, the floorplan check and its bad case, the four-state reset check, the derate check, the set-up script's bad case and the white-box bench |
| `make place` | synthesis, floorplan, power grid, pins, scan and global placement under `build/hzc/` |
| `make signoff` | from a clean build to GDS and the hand-off views, the whole sign-off run, then every own check and its bad case; fails unless sign-off says SIGNOFF PASS and every own check passes; `RECORD=--record` writes `runs/signoff.csv` |
| `make views` | the same build without sign-off, into `build/hzc/handoff`: GDS, abstract LEF, netlist, SPEF, a timing model a corner, the mode SDCs and the set-up |
| `make update-views` | copies the abstract and the timing models into `views/` |
| `make tech` | derives the technology set-up from the installed kit and compares it with `constraints/tech.sdc` |
| `make checks` | the own layout checks on `final.odb`, the abstract check and the view check |
| `make test-whitebox` | the white-box bench on the RTL and on three mutants |
| `make image-route` | the routed picture in `runs/` |
| `make model` | the Murphi models of the scoreboard and the pipeline (installs Debian's rumur if missing) |
| `make xcheck` | the four-state reset check in Icarus |

`build/` is a scratch folder. Every result is rebuilt from the committed
files. The flow runs at eight threads (`THREADS` in the Makefile), the
count that the recorded runs were made at; results repeat exactly only at
the same count.

## Documents

* `doc/interface.rst`: ports, words, registers, resets.
* `doc/plan.rst`: the specification (pipeline, forwarding, ordering,
  floorplan, clocking, power, scan, sizes and margins).
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/integration.rst`: notes for chip integration.
* `doc/release.rst`: release notes.
* `runs/`: the run table and a record of each run that decided something.
