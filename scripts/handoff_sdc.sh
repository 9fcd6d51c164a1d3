#!/bin/bash
# Hand-off SDCs of both modes at every corner, one openroad run each
#   [STAGE_DIR=build/hzc] [THREADS=4] bash scripts/handoff_sdc.sh
cd "$(dirname "$0")/.."
build=${STAGE_DIR:-build/hzc}
mkdir -p "$build/logs"

for mode in func shift; do
  for corner in slow typical fast; do
    log=$build/logs/handoff_sdc_${mode}_$corner.log
    if ! MODE=$mode CORNER=$corner openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl > "$log" 2>&1; then
      echo "handoff_sdc: $mode $corner failed (see $log)"
      exit 1
    fi
    grep '^handoff_sdc:' "$log"
  done
done
