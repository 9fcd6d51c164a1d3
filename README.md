# hzc

`hzc` is the hierarchical-Z occlusion prepass culler of one raster engine.
It tests each primitive's tile bounding box and depth range against a
min/max depth pyramid of a 512x512-pixel bin, updates the pyramid from
depth-writing primitives, and returns a 64-region visibility mask for every
primitive, which the replay pass uses to skip occluded work. It is built in
Verilog for ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat, L-shaped hard
block with nine SRAM macros and 16 tile lanes.

![placed hzc, L-shaped outline, level-0 banks along the north edge](runs/hzc_place.png)

The picture is the placed block of run 007 (commit 7550b95). It is not signed
off: the block has not been routed yet, and the open items are listed below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | bench `+test=workload`, 6322df6 |
| sustained update rate | at least 0.495 | 0.5 | bench `+test=workload`, 6322df6 |
| alternating write enable, one block | 3 cycles a pair or fewer | 3.0 | bench `+test=review`, 6322df6 |
| RTL line and branch coverage | 90% | 100%, 100% | sign-off coverage, 6322df6 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95% | sign-off mutants, 6322df6 |
| core clock | 0.909 ns at SS | placed WNS -36.1 ps, TNS -0.06 ns, within the 45 ps placement target (ideal clocks) | run 007, RTL 0ba4f9f, flow 7550b95 |
| instances | about 50,000 | 50,320 placed cells with taps and buffers, and 9 macros (40,673 synthesized) | runs 002, 007 |
| utilization over the L | 52% at RTL freeze | 52.8% at the floorplan, 55.9% placed, W = 222 um | run 007 |
| SLVT share | at most 25% | 0% at placement | run 007 |
| setup and hold after the clock tree, skew, clock slew, M5/M6 clock share | as the specification | not measured yet | |
| IR drop, DRC, LVS | as the specification | not measured yet | |

## What is closed and what is open

Closed, with the run that shows it:

* The interface, the specification with its floorplan and clocking, and
  the design review table (doc/).
* The full RTL at 16 lanes passes its self-checking testbench (twelve runs,
  every mask compared with the reference model), with 100% line and branch
  coverage and the mutant bars met.
* The four-state reset check (`make xcheck`) passes and fails on a reset
  fault.
* Synthesis, the L-shaped floorplan with macros placed by query, pins by
  edge, the power grid, scan replacement and stitching, and global
  placement at 0.909 ns within 45 ps at SS.
* `signoff run --early` on the placed database reaches SIGNOFF PARTIAL.

Open:

* Clock trees, routing, GDS and the whole sign-off run (`make signoff`).
* `LANES = 8` is specified but not built, so its cell count is an estimate.
* Three mutants survive that change only power (the coarse test during the
  retest sweep, a clock gate's reset term, and a forwarding select's load
  enable). The ports cannot show them.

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
| `make model` | the Murphi models of the scoreboard and the pipeline |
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
