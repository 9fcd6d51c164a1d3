#!/bin/bash
# The hand-off SDC check must pass the built func SDC at the slow corner and
# reject a copy with one port budget 5 ps off and the release 1.0 SDC, which
# sources the sign-off command's SDC file.
cd "$(dirname "$0")/.."
build=${STAGE_DIR:-build/hzc}
cases=${CASES_DIR:-build/tests}/handoff_sdc_bad
logs=$build/logs
mkdir -p "$logs" "$cases"

check() {
  MODE=func CORNER=slow HANDOFF_SDC=$1 sta -no_splash -exit scripts/check_handoff_sdc.tcl > "$2" 2>&1
}

if ! check "$build/handoff/func_slow.sdc" "$logs/check_handoff_sdc_good.log"; then
  echo "check_handoff_sdc rejects the built func SDC (see $logs/check_handoff_sdc_good.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
tclsh tests/cases/handoff_sdc_bad/make_case.tcl "$build/handoff/func_slow.sdc" "$cases/budget.sdc" || exit 1
cp "$build/handoff/tech.sdc" "$cases/tech.sdc"
cp constraints/func.sdc "$cases/release.sdc"

passed=0
failed=0
for item in "budget:^func +SS +port setup .* FAIL" \
            "release:^check_handoff_sdc: FAIL .*reads /opt/signoff/sdc.tcl"; do
  name=${item%%:*}
  log=$logs/check_handoff_sdc_bad_$name.log
  if check "$cases/$name.sdc" "$log"; then
    echo "check_handoff_sdc passed the bad case $name (see $log)"
    failed=$((failed + 1))
  elif ! grep -Eq "${item#*:}" "$log"; then
    echo "check_handoff_sdc failed $name for another reason (see $log)"
    failed=$((failed + 1))
  else
    grep -E "FAIL" "$log" | sed "s/^/$name: /" | cut -c 1-170
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
