# hzc

`hzc` is the hierarchical-Z occlusion prepass culler of one raster engine.
It tests each primitive's tile bounding box and depth range against a
min/max depth pyramid of a 512x512-pixel bin, updates the pyramid from
depth-writing primitives, and returns a 64-region visibility mask for every
primitive, which the replay pass uses to skip occluded work. It is built in
Verilog for ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat, L-shaped hard
block with nine SRAM macros and 16 tile lanes.

![routed hzc with its signal wires and M9 straps, level-0 banks along the north edge](runs/hzc_route.png)

The picture is the routed block of run 105, which run 106 rebuilt
identically. **The block is signed off:** run 106 built it with
`make signoff` from a clean checkout of commit dadeb42, and
`signoff run signoff/hzc.toml` gave SIGNOFF PASS on that build once the
stale pending rows were gone and the tool's figures were committed
(d732b68). The RTL is frozen at 453a989. The figures below come from run
106 unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained test rate | at least 0.99 tile per lane per cycle | 1.0 | bench `+test=workload`, run 106 |
| sustained update rate | at least 0.495 | 0.5 | bench `+test=workload`, run 106 |
| alternating write enable, one block | 3 cycles a pair or fewer | 3.0 | bench `+test=review`, run 106 |
| RTL line and branch coverage | 90% | 100%, 100% | sign-off coverage, run 106 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95% | sign-off mutants, run 106 |
| core clock | 0.909 ns at SS, hold at SS and FF | setup +8.3 ps (func SS), hold +9.7 ps (FF) | run 106 |
| instances | about 50,000 | 55,703 placed cells with taps and buffers, 9 macros | run 106 |
| utilization over the L | 52% at RTL freeze | 53.5% of the core after scan at W = 222 um; 52% needs W = 225 um | run 105, own calculation |
| SLVT share | at most 25% | 2.7% of cells | run 106, own check |
| clock skew, every sink with SRAM clock pins | 80 ps | 62.5 ps SS, 46.3 ps TT, 38.2 ps FF | run 106, own check |
| port registers near the mean clock arrival | within 5% of the period | 17.9 ps against 45.5 ps | run 106 |
| max transition | 80 ps data, 50 ps clock | data: 0 pins over, worst 75.4 ps at SS; clock: 27.0 ps worst tree pin at SS | run 106 |
| M5/M6 share of clock wire above the leaves | at least 90% | 91.4% | run 106, own check |
| static IR drop | 2% per rail | 1.67% VDD, 1.37% VSS | run 106 |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | run 106 |
| gate-level simulation | every run on both netlists | 24 of 24 | run 106 |
| scan shift | every chain | 8 chains flushed | run 106, own check |
| power, workload at 0.909 ns | (estimate, typical-only SRAM views) | 55.8 mW | run 106 |

The level is flat, so there is no flat-timing script across levels.

## What is closed and what is open

Closed, with the run that shows it:

* The interface, the specification with its floorplan and clocking, the
  design review table and the integration notes (doc/).
* The Murphi models of the scoreboard and the pipeline pass, and each
  catches its seeded faults (`make model`, doc/models.rst).
* The full RTL at 16 lanes passes its self-checking testbench (twelve runs,
  every mask compared with the reference model) on the RTL and on both
  netlists, with 100% line and branch coverage and the mutant bars met.
* RTL freeze at 453a989 (doc/plan.rst, RTL freeze). An RTL change now needs
  a reason from a report, a review finding or a failing test.
* The four-state reset check (`make xcheck`) and the derate check
  (`make check-derates`) pass and fail on their bad inputs.
* The whole flow to GDS with the designed clock tree, the power grid of run
  103, port buffers and the scripted ECO stage (run 104), and the whole
  sign-off: SIGNOFF PASS in run 106, both modes and every corner.
* The own layout scripts (clock wire share, clock slew at every tree pin,
  skew, SLVT share, scan shift) pass on the routed database, and each fails
  on its bad case.

Open:

* The outline is still W = 222 um. The scan-inserted area gives
  W = 225 um for 52% over the L (doc/plan.rst, RTL freeze), and the long arm
  then holds the banks and the input strip. No layout at that width has
  been built.
* `make signoff` stops at the sign-off verdict, so in run 106 its own
  scripts were run by hand with the same commands after the FAIL on stale
  pending rows. A run of the target on the present commit has not been
  made.
* `LANES = 8` is specified but not built, so its cell count is an estimate
  (doc/plan.rst, Units).
* Three mutants survive that change only power (the coarse test during the
  retest sweep, a clock gate's reset term, and a forwarding select's load
  enable). The ports cannot show them.
* The 16-entry draw limit is reached only in the scoreboard model; the
  bench holds at most 14 draws.
* The macro power in the drop and power figures is the kit's placeholder
  views' power plus the specification's figures, so both are estimates.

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
| `make signoff` | from a clean build to GDS (clock tree, routing, ECO, fill, views), the whole sign-off run and the own layout checks; `RECORD=--record` writes `runs/signoff.csv` |
| `make views` | the same build without sign-off: GDS, abstract LEF, netlist, SPEF and a Liberty view a corner |
| `make image-route` | the routed picture in `runs/` |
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
