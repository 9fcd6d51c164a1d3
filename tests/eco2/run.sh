#!/usr/bin/env bash
# ECO 2 white-box bench (Icarus): limit writes against a core reset, synchronizer as built and one edge late
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
sources=${1:-${ECO2_SOURCES:-}}
out=${ECO2_OUT:-$root/build/eco2_whitebox}
[ -n "$sources" ] || { echo "eco2: name the patched source folder (rtl/ and design.json)"; exit 1; }
[ -f "$sources/design.json" ] || { echo "eco2: $sources/design.json not found"; exit 1; }
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "eco2: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Run-time models and the design's files
source "$root/scripts/sim_models.sh"
write_sim_models "$out/models" || { echo "eco2: the run-time models were not written"; exit 1; }
design_files "$root" "$sources" > "$out/files.txt" || { echo "eco2: the design's files are not all there"; exit 1; }
mapfile -t files < "$out/files.txt"

if ! iverilog -g2012 -o "$out/bench.vvp" -s hzc_eco2_tb "$root/tests/eco2/hzc_eco2_tb.sv" \
        "${files[@]}" "$out"/models/*.v > "$out/build.log" 2>&1; then
    echo "eco2: the bench does not build, see $out/build.log"
    exit 1
fi

# Four runs side by side, each passing only on its own verdict line
runs=("0.909 nominal" "0.909 late" "0.833 nominal" "0.833 late")
for entry in "${runs[@]}"; do
    read -r period sync <<< "$entry"
    arguments=(+period_ns="$period" +seed=7)
    if [ "$sync" = late ]; then
        arguments+=(+late)
    fi
    (
        status=0
        timeout 900 vvp -n "$out/bench.vvp" "${arguments[@]}" > "$out/$period-$sync.log" 2>&1 || status=$?
        echo "$status" > "$out/$period-$sync.status"
    ) &
done
wait

failed=0
for entry in "${runs[@]}"; do
    read -r period sync <<< "$entry"
    name="$period-$sync"
    status=$(cat "$out/$name.status" 2> /dev/null || echo none)
    grep -E '^(clk_core|core register|read in the cycle)' "$out/$name.log" | sed "s/^/eco2: $name: /" || true
    if [ "$status" = 0 ] && grep -qx 'ECO2 PASS' "$out/$name.log"; then
        echo "eco2: $name passes"
    elif grep -q '^ECO2 FAIL' "$out/$name.log"; then
        grep -m 3 '^ECO2 FAIL' "$out/$name.log" | sed "s/^/eco2: $name: /"
        echo "eco2: $name fails"
        failed=1
    else
        echo "eco2: $name exited with $status and gave no verdict, see $out/$name.log"
        failed=1
    fi
done
[ "$failed" -eq 0 ] && echo "ECO2 PASS" || { echo "ECO2 FAIL"; exit 1; }
