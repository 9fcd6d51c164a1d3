# hzc

`hzc` is the hierarchical-Z occlusion prepass culler of one raster engine.
It tests each primitive's tile bounding box and depth range against a
min/max depth pyramid of a 512x512-pixel bin, updates the pyramid from
depth-writing primitives, and returns a 64-region visibility mask for every
primitive, which the replay pass uses to skip occluded work. It is built in
Verilog for ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat, L-shaped hard
block with nine SRAM macros and 16 tile lanes.

![routed hzc, L-shaped outline, level-0 banks along the north edge](runs/hzc_route.png)

The picture is the routed and filled block of run 009 (flow at commit
3efeff4, RTL 453a989). The block is not signed off: the first whole
sign-off run said FAIL, and each miss stands in `signoff/pending` with its
figure and cause.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | bench `+test=workload`, 6322df6 |
| sustained update rate | at least 0.495 | 0.5 | bench `+test=workload`, 6322df6 |
| alternating write enable, one block | 3 cycles a pair or fewer | 3.0 | bench `+test=review`, 6322df6 |
| RTL line and branch coverage | 90% | 100%, 100% | sign-off coverage, run 009 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95% | sign-off mutants, run 009 |
| core clock, placed | within 45 ps of 0.909 ns at SS | WNS -36.1 ps, TNS -0.06 ns (ideal clocks) | run 007 |
| core clock, routed | 0.909 ns at SS, hold at SS and FF | setup -29.4 ps (210 endpoints), hold -0.6 ps at FF | run 009 |
| instances | about 50,000 | 50,320 placed cells with taps and buffers, 9 macros | run 007 |
| utilization over the L | 52% at RTL freeze | 52.8% at the floorplan, 55.9% placed, W = 222 um | run 007 |
| SLVT share | at most 25% | 0% placed; not measured after repair | run 007 |
| clock skew | 80 ps | 236 ps with the tool's tree (first pass) | run 009 |
| port registers near the mean clock arrival | within 5% of the period | 48.0 ps against 45.5 ps | run 009 |
| max transition | 80 ps data, 50 ps clock | 214 pins over at SS | run 009 |
| static IR drop | 2% per rail | 2.71% VDD, 2.78% VSS | run 009 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | run 009 |
| gate-level simulation | every run on both netlists | 24 of 24 | run 009 |
| power, workload at 0.909 ns | (estimate, typical-only SRAM views) | 55.5 mW | run 009 |
| M5/M6 share of clock wire above the leaves | at least 90% | not measured yet | |

## What is closed and what is open

Closed, with the run that shows it:

* The interface, the specification with its floorplan and clocking, the
  design review table and the integration notes (doc/).
* The Murphi models of the scoreboard and the pipeline pass, and each
  catches its seeded faults (`make model`, doc/models.rst).
* The full RTL at 16 lanes passes its self-checking testbench (twelve runs,
  every mask compared with the reference model) on the RTL and, in run 009,
  on both netlists, with 100% line and branch coverage and the mutant bars
  met.
* The four-state reset check (`make xcheck`) and the derate check
  (`make check-derates`) pass and fail on their bad inputs.
* Synthesis, the L-shaped floorplan with macros placed by query, pins by
  edge, the power grid, scan replacement and stitching, and global
  placement at 0.909 ns within 45 ps at SS (run 007), with early sign-off
  and the floorplan check in CI (run 008).
* A first pass to GDS that routes with no violation and passes drc, lvs,
  crossings, structure, equiv, rtl and gatesim (run 009).

Open:

* Sign-off: setup, hold, port skew, slew, port buffers and IR drop miss in
  run 009 (signoff/pending). The designed clock tree (spine, ribs and taps
  of the plan, flow/clock.tcl) is written and meets setup and hold at
  placement estimates, but no routed run of it had finished when these
  figures were taken; `make signoff` runs the designed flow.
* The project's own layout scripts (clock wire share, clock slew at every
  tree pin, skew, SLVT share, scan shift) exist with their bad cases but
  have not run on a routed database.
* RTL freeze is not declared, and the outline does not yet join the locked
  limits.
* `LANES = 8` is specified but not built, so its cell count is an estimate
  (doc/plan.rst, Units).
* Three mutants survive that change only power (the coarse test during the
  retest sweep, a clock gate's reset term, and a forwarding select's load
  enable). The ports cannot show them.
* The 16-entry draw limit is reached only in the scoreboard model; the
  bench holds at most 14 draws.

## Using it

The project needs `signoff` (the sign-off command installed on the machine),
OpenROAD, Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` for the
protocol models.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | bench, coverage and mutants through sign-off, synthesis to global placement, early sign-off, the floorplan check, the four-state reset check and the derate check |
| `make place` | synthesis, floorplan, power grid, pins, scan and global placement under `build/hzc/` |
| `make signoff` | from a clean build to GDS with the designed clock tree, the whole sign-off run and the own layout checks |
| `make model` | the Murphi models of the scoreboard and the pipeline (installs Debian's rumur if missing) |
| `make xcheck` | the four-state reset check in Icarus |

`build/` is a scratch folder. Every result is rebuilt from the committed
files.

## Documents

* `doc/interface.rst`: ports, words, registers, resets.
* `doc/plan.rst`: the specification (pipeline, forwarding, ordering,
  floorplan, clocking, power, scan, sizes and margins).
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/integration.rst`: notes for chip integration.
* `runs/`: the run table and a record of each run that decided something.
