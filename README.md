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
3efeff4, RTL 453a989); `runs/hzc_clock.png` shows the designed clock tree
of run 101 routed. The figures below come from run 101 (designed clock
tree to GDS, flow at commit de4b077, RTL 453a989) unless a row names
another run. The block is not signed off: the whole sign-off run of run
101 said FAIL, and each miss stands in `signoff/pending` with its figure
and cause.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | bench `+test=workload`, 6322df6 |
| sustained update rate | at least 0.495 | 0.5 | bench `+test=workload`, 6322df6 |
| alternating write enable, one block | 3 cycles a pair or fewer | 3.0 | bench `+test=review`, 6322df6 |
| RTL line and branch coverage | 90% | 100%, 100% | sign-off coverage, run 101 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95% | sign-off mutants, run 101 |
| core clock, placed | within 45 ps of 0.909 ns at SS | WNS -36.1 ps, TNS -0.06 ns (ideal clocks) | run 007 |
| core clock, routed | 0.909 ns at SS, hold at SS and FF | setup -2.6 ps (3 endpoints), hold +0.9 ps at FF | run 101 |
| instances | about 50,000 | 50,320 placed cells with taps and buffers, 9 macros | run 007 |
| utilization over the L | 52% at RTL freeze | 52.8% at the floorplan, 55.9% placed, W = 222 um | run 007 |
| SLVT share | at most 25% | 2.2% of cells | run 101, own check |
| clock skew, every sink with SRAM clock pins | 80 ps | 62.7 ps SS, 46.5 ps TT, 38.3 ps FF | run 101, own check |
| port registers near the mean clock arrival | within 5% of the period | 16.3 ps against 45.5 ps | run 101 |
| max transition | 80 ps data, 50 ps clock | data: 151 pins over at SS (worst 104.9 ps); clock: 27.0 ps worst tree pin | run 101 |
| static IR drop | 2% per rail | 2.99% VDD, 2.90% VSS | run 101 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | run 101 |
| gate-level simulation | every run on both netlists | 24 of 24 | run 101 |
| power, workload at 0.909 ns | (estimate, typical-only SRAM views) | 55.4 mW | run 101 |
| M5/M6 share of clock wire above the leaves | at least 90% | 92.8% | run 101, own check |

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
* The designed clock tree to GDS (run 101): clocks, port skew, hold,
  routing, drc and lvs pass in sign-off, and the own layout scripts (clock
  wire share, clock slew at every tree pin, skew, SLVT share, scan shift)
  pass on the routed database.

Open:

* Sign-off, run 101: setup misses by 2.6 ps on three paths, 151 data pins
  run over 80 ps at SS, `mask_ready`, `rst_core_n` and `rst_reg_n` have no
  input buffer, and the static drop is 3.0% against 2%
  (signoff/pending). The ECO of run 102 cleared most slews but had to
  route the whole block again and lost setup, so it was not taken.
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
