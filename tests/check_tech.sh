#!/bin/bash
# The set-up script must refuse settings that loosen the kit, each of them.
cd "$(dirname "$0")/.."
log=build/hzc/logs/check_tech_bad.log
mkdir -p "$(dirname "$log")"

if TECH_SETTINGS=tests/cases/tech_loose.tcl TECH_DIR=build/hzc/tech_bad \
    openroad -no_init -no_splash -exit scripts/tech_setup.tcl > "$log" 2>&1; then
  echo "tech_setup accepted the loose settings (see $log)"
  echo "0 passed, 1 failed"
  exit 1
fi

missed=""
for item in "data transition limit 400 ps loosens" "late cell derate 1 drops the aging" \
    "late net derate 0.98 loosens" "early cell derate 1.02 loosens" \
    "clock layer M8 lies outside" "clock layer M9 lies outside"; do
  grep -q "^tech_setup: $item" "$log" || missed="$missed, $item"
done
if [ -n "$missed" ]; then
  echo "tech_setup missed${missed#,} (see $log)"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^tech_setup:" "$log"
echo "1 passed, 0 failed"
