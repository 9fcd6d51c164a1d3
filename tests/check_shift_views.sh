#!/bin/bash
# The shift model check must pass the built slow shift model and reject a
# copy with the scan_en setup arc 10% off and the instance area, the tool's
# shift model without derates and with the instance area, and the
# functional model, which has no scan_en arc, each on every fault in it.
cd "$(dirname "$0")/.."
build=${STAGE_DIR:-build/hzc}
cases=${CASES_DIR:-build/tests}/shift_views_bad
logs=$build/logs
mkdir -p "$logs"

check() {
  VIEW_MODE=shift CHECK_AREA=1 CORNER=slow VIEW=$1 openroad -no_init -no_splash -exit scripts/check_views.tcl > "$2" 2>&1
}

if ! check "$build/views/hzc_shift_slow.lib" "$logs/check_shift_views_good.log"; then
  echo "check_views rejects the built slow shift model (see $logs/check_shift_views_good.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
tclsh tests/cases/shift_views_bad/make_case.tcl "$build/views/hzc_shift_slow.lib" "$cases/scaled_shift_slow.lib" || exit 1

passed=0
failed=0
for item in "$cases/scaled_shift_slow.lib:scan_en_core_setup area" \
            "$build/views/hzc_shift_slow_tool.lib:scan_en_core_setup scan_out_core_output_max derate area" \
            "$build/views/hzc_slow.lib:scan_en_core_setup scan_en_reg_hold"; do
  view=${item%%:*}
  name=$(basename "$view" .lib)
  log=$logs/check_shift_views_bad_$name.log
  missed=""
  if check "$view" "$log"; then
    missed=" everything"
  else
    for fault in ${item#*:}; do
      grep -q "^$fault *FAIL" "$log" || missed="$missed $fault"
    done
  fi
  if [ -n "$missed" ]; then
    echo "check_views missed in $name as shift:$missed (see $log)"
    failed=$((failed + 1))
  else
    grep -E "^[a-z_]+ +FAIL" "$log" | sed "s/^/$name: /" | cut -c 1-170
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
