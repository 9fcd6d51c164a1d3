#!/bin/bash
# Each own clock check must reject the generated bad clock case, and the
# slew and skew checks the generated clock wire case too.
cd "$(dirname "$0")/.."
case=tests/cases/clock_bad
log=build/hzc/logs/check_clock_bad.log
mkdir -p "$(dirname "$log")"
: > "$log"

missed=""
for check in clock_layers clock_slew skew vt_share; do
  if CHECK_DB=$case/bad.def CHECK_SDC=$case/bad.sdc CORNER=slow \
      openroad -no_init -no_splash -exit scripts/check_$check.tcl >> "$log" 2>&1; then
    missed="$missed $check"
  fi
done
# The wire case breaks clock slew and skew only through its wire's
# parasitics, so it fails where a check times the tree without them.
wire=tests/cases/clock_wire_bad
for check in clock_slew skew; do
  if CHECK_DB=$wire/wire.def CHECK_SDC=$wire/wire.sdc CORNER=slow \
      openroad -no_init -no_splash -exit scripts/check_$check.tcl >> "$log" 2>&1; then
    missed="$missed $check(wire)"
  fi
done
grep -E "^[a-z_]+ FAIL" "$log"
if [ -n "$missed" ]; then
  echo "accepted a bad clock case:$missed (see $log)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
