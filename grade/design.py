#!/usr/bin/env python3
"""Design file of a speed grade, from release 1.0's.

    python3 grade/design.py DESIGN_JSON SRC_DIR CORE_PERIOD_NS FUNC_SDC

DESIGN_JSON is the copy of design.json in SRC_DIR, rewritten in place.
Only the file lists (which get SRC_DIR in front), the core clock's period
and target, and the flow's SDC change; every bench run, seed and time-out
stays as release 1.0's design file has it.
"""
import json
import sys

path, src, period, sdc = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(path) as stream:
    design = json.load(stream)


def prefix(name):
    return f"{src}/{name}"


design["files"] = [prefix(name) for name in design["files"]]
design["bench"]["files"] = [prefix(name) for name in design["bench"]["files"]]
design["model"] = prefix(design["model"])
cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit("design.py: no single clk_core entry")
cores[0]["period_ns"] = period
cores[0]["target_ns"] = period
design["flow"]["sdc"] = [sdc]
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
