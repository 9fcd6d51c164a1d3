#!/usr/bin/env bash
# Speed grade scripts: the grade's SDCs as committed, and a failure of each
# script on a bad input
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

verdict() {
    if [ "$1" = "$2" ]; then
        echo "check_grade: $3: pass"
    else
        echo "check_grade: $3: FAIL"
        failed=1
    fi
}

# committed SDCs equal what the script writes
mkdir -p "$work/good"
status=0
(cd "$root" && python3 scripts/grade_sdc.py hzc_1200 833 "$work/good" > /dev/null) || status=1
for mode in func shift; do
    cmp -s "$root/constraints/hzc_1200/$mode.sdc" "$work/good/$mode.sdc" || status=1
done
verdict "$status" 0 "committed grade SDCs are the script's output"

# a release SDC with one more use of the period
mkdir -p "$work/extra/constraints" "$work/extra/out"
cp "$root"/constraints/func.sdc "$root"/constraints/shift.sdc "$work/extra/constraints/"
echo 'set_max_delay 909 -to [get_ports mask_valid]' >> "$work/extra/constraints/func.sdc"
status=0
(cd "$work/extra" && python3 "$root/scripts/grade_sdc.py" hzc_1200 833 out > out/log 2>&1) || status=1
verdict "$status" 1 "grade_sdc.py stops on an extra use of the period"

# a path list with an endpoint that no rule places, and one with a bad line
printf '%s\n' '-3.0 u_slice0.stage3_row[1]$_DFF_P_/D u_slice0.older_select[0]$_DFF_P_/QN' \
    '-1.0 u_unknown.flop$_DFF_P_/D u_walker.mode[0]$_DFF_P_/QN' > "$work/unplaced.txt"
status=0
python3 "$root/scripts/stage_table.py" "$root/grade/stages.txt" "$work/unplaced.txt" > /dev/null 2>&1 || status=1
verdict "$status" 1 "stage_table.py stops on an endpoint no rule places"
printf '%s\n' '-3.0 u_slice0.stage3_row[1]$_DFF_P_/D' > "$work/short.txt"
status=0
python3 "$root/scripts/stage_table.py" "$root/grade/stages.txt" "$work/short.txt" > /dev/null 2>&1 || status=1
verdict "$status" 1 "stage_table.py stops on a line it cannot read"
printf '%s\n' '-3.0 u_slice0.stage3_row[1]$_DFF_P_/D u_slice0.older_select[0]$_DFF_P_/QN' > "$work/good.txt"
status=0
python3 "$root/scripts/stage_table.py" "$root/grade/stages.txt" "$work/good.txt" | grep -q '^3 | .* | -3.0 | 1 |' || status=1
verdict "$status" 0 "stage_table.py places a stage-3 endpoint"

printf '%s\n' '-5.0 u_slice0.lane_zmin[3]$_DFF_P_/D u_walker.zmin_reg[3]$_DFF_P_/QN' > "$work/lane.txt"
status=0
python3 "$root/scripts/stage_table.py" "$root/grade/stages.txt" "$work/lane.txt" | grep -q '^2 | .* | -5.0 | 1 |' || status=1
verdict "$status" 0 "stage_table.py places a lane control in cycle 2"

[ "$failed" -eq 0 ] && echo "check_grade: all passed" || { echo "check_grade: FAILED"; exit 1; }
