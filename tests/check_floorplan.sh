#!/bin/bash
# The floorplan check must reject the generated bad floorplan, on each of
# its planted faults.
cd "$(dirname "$0")/.."
log=build/hzc/logs/check_floorplan_bad.log
mkdir -p "$(dirname "$log")"

if CHECK_DB=tests/cases/floorplan_bad/bad.def openroad -no_init -no_splash -exit \
    scripts/check_floorplan.tcl > "$log" 2>&1; then
  echo "check_floorplan accepted the bad floorplan"
  echo "0 passed, 1 failed"
  exit 1
fi

missed=""
for item in outline notch utilization orientation macros keepout pin_sides layers scan; do
  grep -q "^$item *FAIL" "$log" || missed="$missed $item"
done
# the planted wire, read shape by shape
grep -q "^notch *FAIL.*wire 1" "$log" || missed="$missed notch-wire"
if [ -n "$missed" ]; then
  echo "check_floorplan missed:$missed (see $log)"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E "^[a-z_]+ +FAIL" "$log"
echo "1 passed, 0 failed"
