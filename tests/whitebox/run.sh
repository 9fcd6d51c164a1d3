#!/usr/bin/env bash
# White-box bench (Icarus): passes on the RTL, fails on each listed mutant
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${WHITEBOX_OUT:-$root/build/whitebox}
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "whitebox: $tool not found"; exit 1; }
done
rm -rf "$out/models" "$out/rtl" "$out"/mutant*

# Run-time models
source "$root/scripts/sim_models.sh"
write_sim_models "$out/models"

# WHITEBOX_SOURCES names another source folder (rtl/ and design.json), such
# as the speed grade's patched copy, from the project's root.
sources=${WHITEBOX_SOURCES:-.}
files=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$sources/design.json")

# One run on the RTL with the files of $2 replacing theirs; 0 on a pass,
# 1 on a checked failure, 2 when it did not run to a verdict
run() {
    local name=$1 folder=$2 sources=() file
    mkdir -p "$folder"
    for file in $files; do
        if [ -f "$folder/$(basename "$file")" ]; then
            sources+=("$folder/$(basename "$file")")
        else
            sources+=("$root/$file")
        fi
    done
    if ! iverilog -g2012 -o "$folder/bench.vvp" -s hzc_whitebox_tb "$root/tests/whitebox/hzc_whitebox_tb.sv" \
            "${sources[@]}" "$out"/models/*.v > "$folder/build.log" 2>&1; then
        echo "whitebox: $name does not build, see $folder/build.log"
        return 2
    fi
    local status=0
    timeout 120 vvp -n "$folder/bench.vvp" > "$folder/run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        echo "whitebox: $name exited with $status, see $folder/run.log"
        return 2
    fi
    if grep -q '^WHITEBOX FAIL' "$folder/run.log"; then
        grep -m 3 '^WHITEBOX FAIL' "$folder/run.log"
        return 1
    fi
    if grep -qx 'WHITEBOX PASS' "$folder/run.log"; then
        return 0
    fi
    echo "whitebox: $name gave no verdict, see $folder/run.log"
    return 2
}

# Each mutant is one expression of one file, edited in a copy. The clock
# gate and the bank slice have several instances, so the edit takes effect
# in the named instance alone.
mutate() {
    local folder=$1 file=$2 instance=$3 before=$4 after=$5
    mkdir -p "$folder"
    python3 - "$root/$sources/$file" "$folder/$(basename "$file")" "$instance" "$before" "$after" <<'EDIT'
import sys
source, target, instance, before, after = sys.argv[1:]
text = open(source).read()
if text.count(before) != 1:
    sys.exit(f"{source}: '{before}' is not there exactly once")
if instance:
    # mutant_here is set for the one instance whose path ends in the name
    after = after.replace("MUTANT", "mutant_here")
    declaration = (f"    reg mutant_here = 1'b0;\n    reg [8*128-1:0] mutant_path;\n"
                   f"    initial begin\n        $sformat(mutant_path, \"%m\");\n"
                   f"        mutant_here = mutant_path[8*{len(instance)}-1:0] == \"{instance}\";\n    end\n\n")
    head, separator, tail = text.partition(");\n")
    text = head + separator + "\n" + declaration + tail
text = text.replace(before, after)
open(target, "w").write(text)
EDIT
}

mutate "$out/mutant13" rtl/hzc_clock_gate.v "u_slice0.u_hold_gate" \
    "wire gate_enable = enable | reset;" "wire gate_enable = enable | (MUTANT ? !reset : reset);"
mutate "$out/mutant23" rtl/hzc_tile_walker.v "" \
    "wire coarse = read & test & coarse_rule & !sweeping;" "wire coarse = read & test & coarse_rule & sweeping;"
mutate "$out/mutant92" rtl/hzc_bank_slice.v "dut.u_slice1" \
    "if (touched[lane] | update)" "if ((touched[lane] | update) | MUTANT)"

failed=0
status=0
run rtl "$out/rtl" || status=$?
if [ "$status" -eq 0 ]; then
    echo "whitebox: rtl passes"
else
    echo "whitebox: rtl does not pass"
    failed=1
fi
for mutant in 13 23 92; do
    status=0
    run "mutant $mutant" "$out/mutant$mutant" || status=$?
    if [ "$status" -eq 1 ]; then
        echo "whitebox: mutant $mutant caught"
    else
        echo "whitebox: mutant $mutant not caught"
        failed=1
    fi
done
[ "$failed" -eq 0 ] && echo "WHITEBOX PASS" || { echo "WHITEBOX FAIL"; exit 1; }
