#!/bin/bash
# The scan shift simulation must reject the generated bad chains.
cd "$(dirname "$0")/.."
case=tests/cases/scan_bad
work=build/hzc/scan_shift_bad
if scripts/scan_shift/run.sh $case/bad.v $case/bad_chains.txt $work > /dev/null 2>&1; then
  echo "scan shift accepted the bad chains"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E "^chain|^scan_shift" $work/scan_shift.log
if ! grep -q "^chain 3: .* [1-9][0-9]* wrong" $work/scan_shift.log \
    || ! grep -q "^chain 5: .* [1-9][0-9]* wrong" $work/scan_shift.log; then
  echo "scan shift missed a planted fault (see $work/scan_shift.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
