#!/bin/bash
# Every hand-off SDC against sign-off's slacks, one sta run each
#   [STAGE_DIR=build/hzc] [SIGNOFF_DIR=build/signoff_full] bash scripts/check_handoff_sdc.sh
cd "$(dirname "$0")/.."
build=${STAGE_DIR:-build/hzc}
mkdir -p "$build/logs"

failed=""
printf "%-6s %-7s %-11s %10s %10s %10s\n" mode corner check sign-off hand-off difference
for mode in func shift; do
  for corner in slow typical fast; do
    log=$build/logs/check_handoff_sdc_${mode}_$corner.log
    MODE=$mode CORNER=$corner sta -no_splash -exit scripts/check_handoff_sdc.tcl > "$log" 2>&1
    status=$?
    grep -E "^$mode " "$log"
    if [ $status -ne 0 ] || ! grep -q "^check_handoff_sdc: $mode $corner, all passed" "$log"; then
      grep '^check_handoff_sdc: FAIL' "$log"
      failed="$failed $mode/$corner"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "check_handoff_sdc: failed in$failed (see $build/logs/check_handoff_sdc_*.log)"
  exit 1
fi
echo "check_handoff_sdc: every mode and corner within 1 ps of sign-off"
