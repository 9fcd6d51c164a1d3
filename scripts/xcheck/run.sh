#!/usr/bin/env bash
# Four-state reset check (Icarus): hzc from all-X with every clock-gate latch closed.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"

# Run-time models
source "$root/scripts/sim_models.sh"
write_sim_models "$out"

# XCHECK_DESIGN names another design file, such as the speed grade's.
design=${XCHECK_DESIGN:-design.json}
files=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
(cd "$root" && iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck/xcheck_tb.v $files "$out"/fakeram*.v "$out/icg.v")
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
# Icarus prints its own line after the bench's verdict
grep -qx 'XCHECK PASS' "$out/xcheck.log"
! grep -q 'XCHECK FAIL' "$out/xcheck.log"
