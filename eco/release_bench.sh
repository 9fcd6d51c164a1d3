#!/bin/bash
# Release 1.0's bench, unchanged, on the patched RTL
#   eco/release_bench.sh PATCHED_SOURCES WORK_FOLDER
# Every run of release 1.0's bench (tb/ and design.json of this checkout) is
# built with Verilator against the patched RTL and run as the sign-off
# command runs it. Eleven runs must pass. The registers run must fail, and
# only where it reads address 0x06 back as unmapped: ECO 1 puts
# SURVIVOR_LIMIT there (Design review of hzc, ECO 1). The exit status is 1
# otherwise.
set -euo pipefail
cd "$(dirname "$0")/.."
sources=$1
work=$2
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "release_bench: $tool not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/models"

# macro and clock-gate models, as the white-box bench takes them
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^\s*specify/,/endspecify/d' \
    "$platform/$macro.v" > "$work/models/$macro.v"
  grep -q '<= wd_in;' "$work/models/$macro.v"
done
cat > "$work/models/icg.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# release 1.0's bench and runs, the patched RTL
read -r -a rtl < <(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$sources")
read -r -a bench < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module hzc_tb \
  -Mdir "$work/obj" -o bench "${bench[@]}" "${rtl[@]}" "$work"/models/*.v > "$work/build.log" 2>&1 || {
  echo "release_bench: the bench does not build, see $work/build.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' ' ',' | tr -d '+')
  log=$work/$name.log
  read -r -a args <<< "$run"
  status=0
  timeout 120 "$work/obj/bench" "${args[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  passed=0
  # Verilator's own report lines start with "- " and follow the verdict.
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=1
  fi
  if [[ $run == +test=registers* ]]; then
    # The only misses allowed are reads of 0x06.
    misses=$(grep -c '^BENCH FAIL: register 06:' "$log" || true)
    others=$({ grep 'BENCH FAIL\|Error\|Assertion' "$log" || true; } \
      | { grep -v '^BENCH FAIL: register 06:\|^BENCH FAIL: [0-9]* errors$' || true; } | wc -l)
    if [ "$passed" -eq 1 ] || [ "$misses" -eq 0 ] || [ "$others" -ne 0 ]; then
      echo "release_bench: $name: expected to fail only on address 0x06 ($misses misses, $others elsewhere), see $log"
      failed=1
    else
      echo "release_bench: $name: fails on address 0x06 only, as expected ($misses misses)"
    fi
  elif [ "$passed" -eq 1 ]; then
    echo "release_bench: $name: pass"
  else
    echo "release_bench: $name: FAIL, see $log"
    failed=1
  fi
done
[ "$failed" -eq 0 ] && echo "release_bench: release 1.0's bench passes on the patched RTL but for address 0x06"
exit $failed
