#!/bin/bash
# The model check must pass the built slow model and reject a copy with two
# arcs 10% off, the tool's slow model without derates and the fast model
# checked as the slow one, each on every fault planted in it.
cd "$(dirname "$0")/.."
build=build/hzc
cases=build/tests/views_bad
logs=$build/logs
mkdir -p "$logs"

check() {
  CORNER=slow VIEW=$1 openroad -no_init -no_splash -exit scripts/check_views.tcl > "$2" 2>&1
}

if ! check "$build/views/hzc_slow.lib" "$logs/check_views_good.log"; then
  echo "check_views rejects the built slow model (see $logs/check_views_good.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
tclsh tests/cases/views_bad/make_case.tcl "$build/views/hzc_slow.lib" "$cases/scaled_slow.lib" || exit 1

passed=0
failed=0
for item in "$cases/scaled_slow.lib:prim_data_setup mask_bits_output_max" \
            "$build/views/hzc_slow_tool.lib:prim_data_setup mask_valid_output_max derate" \
            "$build/views/hzc_fast.lib:prim_data_setup mask_valid_output_max"; do
  view=${item%%:*}
  name=$(basename "$view" .lib)
  log=$logs/check_views_bad_$name.log
  missed=""
  if check "$view" "$log"; then
    missed=" everything"
  else
    for fault in ${item#*:}; do
      grep -q "^$fault *FAIL" "$log" || missed="$missed $fault"
    done
  fi
  if [ -n "$missed" ]; then
    echo "check_views missed in $name as slow:$missed (see $log)"
    failed=$((failed + 1))
  else
    grep -E "^[a-z_]+ +FAIL" "$log" | sed "s/^/$name: /" | cut -c 1-170
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
