#!/usr/bin/env bash
# ECO 3 white-box runs (Icarus): register requests back to back and the limit-write sweep with late synchronizers
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
sources=${1:-${ECO3_SOURCES:-}}
out=${ECO3_OUT:-$root/build/eco3_whitebox}
parallel=6
[ -n "$sources" ] || { echo "eco3: name the patched source folder (rtl/ and design.json)"; exit 1; }
[ -f "$sources/design.json" ] || { echo "eco3: $sources/design.json not found"; exit 1; }
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "eco3: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Run-time models and the design's files
source "$root/scripts/sim_models.sh"
write_sim_models "$out/models" || { echo "eco3: the run-time models were not written"; exit 1; }
design_files "$root" "$sources" > "$out/files.txt" || { echo "eco3: the design's files are not all there"; exit 1; }
mapfile -t files < "$out/files.txt"

# The port acknowledge synchronizer exists only in the mended crossing, and
# its late runs are added where it does
crossing=$(grep '/hzc_reg_cdc\.v$' "$out/files.txt" || true)
[ -n "$crossing" ] || { echo "eco3: hzc_reg_cdc.v is not among the design's files"; exit 1; }
defines=()
port=0
if grep -q 'u_port_acknowledge_sync' "$crossing"; then
    defines=(-DHZC_PORT_ACKNOWLEDGE_SYNC)
    port=1
fi

if ! iverilog -g2012 "${defines[@]}" -o "$out/bench.vvp" -s hzc_eco2_tb "$root/tests/eco2/hzc_eco2_tb.sv" \
        "${files[@]}" "$out"/models/*.v > "$out/build.log" 2>&1; then
    echo "eco3: the bench does not build, see $out/build.log"
    exit 1
fi

# Runs: test, clk_core period and the synchronizers that resolve late
runs=()
for period in 0.909 0.833; do
    runs+=("pairs $period built" "pairs $period acknowledge" "pairs $period request+acknowledge")
    if [ "$port" -eq 1 ]; then
        runs+=("pairs $period port" "pairs $period request+acknowledge+port")
    fi
    runs+=("sweep $period request" "sweep $period acknowledge" "sweep $period request+acknowledge")
    if [ "$port" -eq 1 ]; then
        runs+=("sweep $period port" "sweep $period request+acknowledge+port")
    fi
done

# Each run's seed follows from its name, so a run draws the same phases
# on either source folder
for entry in "${runs[@]}"; do
    read -r test period late <<< "$entry"
    name="$test-$period-$late"
    seed=$(($(printf '%s' "$name" | cksum | cut -d ' ' -f 1) % 100000))
    arguments=(+label=ECO3 +period_ns="$period" +seed="$seed")
    if [ "$test" = pairs ]; then
        arguments+=(+pairs)
    else
        arguments+=(+phases=4)
    fi
    case "+$late+" in *+acknowledge+*) arguments+=(+late) ;; esac
    case "+$late+" in *+request+*) arguments+=(+request_late) ;; esac
    case "+$late+" in *+port+*) arguments+=(+port_late) ;; esac
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n || true
    done
    (
        status=0
        timeout 600 vvp -n "$out/bench.vvp" "${arguments[@]}" > "$out/$name.log" 2>&1 || status=$?
        echo "$status" > "$out/$name.status"
    ) &
done
wait

# The sweep's own check of a read right after a limit write still allows the
# extra cycle of the ECO 2 crossing. The pair runs hold that case to seven
# cycles, so the sweep's line for it is left out here.
failed=0
for entry in "${runs[@]}"; do
    read -r test period late <<< "$entry"
    name="$test-$period-$late"
    status=$(cat "$out/$name.status" 2> /dev/null || echo none)
    grep -E '^(pairs at|clk_core|core register)' "$out/$name.log" | sed "s/^/eco3: $name: /" || true
    if [ "$status" = 0 ] && grep -qx 'ECO3 PASS' "$out/$name.log"; then
        echo "eco3: $name passes"
    elif grep -q '^ECO3 FAIL' "$out/$name.log"; then
        grep -m 3 '^ECO3 FAIL' "$out/$name.log" | sed "s/^/eco3: $name: /"
        echo "eco3: $name fails"
        failed=1
    else
        echo "eco3: $name exited with $status and gave no verdict, see $out/$name.log"
        failed=1
    fi
done
[ "$failed" -eq 0 ] && echo "ECO3 PASS" || { echo "ECO3 FAIL"; exit 1; }
