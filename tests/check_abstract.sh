#!/bin/bash
# The abstract check must pass the built abstract and reject the generated
# bad ones, each on every fault planted in it.
cd "$(dirname "$0")/.."
good=${CHECK_LEF:-build/hzc/hzc.lef}
cases=build/tests/abstract_bad
logs=build/hzc/logs
mkdir -p "$logs"

check() {
  CHECK_LEF=$1 openroad -no_init -no_splash -exit scripts/check_abstract.tcl > "$2" 2>&1
}

if ! check "$good" "$logs/check_abstract_good.log"; then
  echo "check_abstract rejects the built abstract $good (see $logs/check_abstract_good.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
tclsh tests/cases/abstract_bad/make_cases.tcl "$good" "$cases" || exit 1

passed=0
failed=0
for item in "rect_only:outline notch" "pin_moved:pin_edges pin_layers supply"; do
  name=${item%%:*}
  log=$logs/check_abstract_$name.log
  missed=""
  if check "$cases/$name.lef" "$log"; then
    missed=" everything"
  else
    for fault in ${item#*:}; do
      grep -q "^$fault *FAIL" "$log" || missed="$missed $fault"
    done
  fi
  if [ -n "$missed" ]; then
    echo "check_abstract missed in $name.lef:$missed (see $log)"
    failed=$((failed + 1))
  else
    grep -E "^[a-z_]+ +FAIL" "$log" | sed "s/^/$name: /" | cut -c 1-160
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
