#!/usr/bin/env bash
# Formal check of the register crossing (task names may be given)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/crossing_formal
out=${CROSSING_FORMAL_OUT:-$root/build/crossing_formal}
for tool in sby yosys yosys-abc yices-smt2 patch timeout; do
    command -v "$tool" > /dev/null || { echo "crossing_formal: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Sources after ECO 1, after ECO 2 and after ECO 3 (mended)
build() {
    local name=$1 patch
    shift
    mkdir -p "$out/$name"
    cp -r "$root/rtl" "$out/$name/"
    for patch in "$@"; do
        patch -s -p1 -d "$out/$name" < "$root/$patch"
    done
}
build eco1 eco/rtl.patch
build eco2 eco/rtl.patch eco2/rtl.patch
build mended eco/rtl.patch eco2/rtl.patch eco3/rtl.patch

# The mended crossing with reg_ack's wire a core period slower than the
# request's, and the same without the delayed acknowledge, which must fail
mkdir -p "$out/skew/rtl" "$out/undelayed/rtl"
sed 's/hzc_sync u_port_acknowledge_sync/hzc_sync_skew u_port_acknowledge_sync/' \
    "$out/mended/rtl/hzc_reg_cdc.v" > "$out/skew/rtl/hzc_reg_cdc.v"
sed 's/ | acknowledge_delayed | / | /' "$out/skew/rtl/hzc_reg_cdc.v" > "$out/undelayed/rtl/hzc_reg_cdc.v"
grep -q 'hzc_sync_skew u_port_acknowledge_sync' "$out/skew/rtl/hzc_reg_cdc.v" || { echo "crossing_formal: the skewed synchronizer was not put in"; exit 1; }
! grep -q 'acknowledge_delayed |' "$out/undelayed/rtl/hzc_reg_cdc.v" || { echo "crossing_formal: the delayed acknowledge was not taken out"; exit 1; }
cp "$here/crossing.sby" "$here/crossing_check.sv" "$here/hzc_sync_late.v" "$here/hzc_sync_skew.v" "$out/"

# Every check of the mended RTL must pass. A skew task's wire may also be
# as fast as the request's, so it covers the task on the mended RTL alone,
# and before_fall_mended and before_fall_cover run only when named. The limit write fails after
# ECO 1 alone and with the slower wire but no delayed acknowledge, the
# seven-cycle bound after ECO 2, and the power-up check with the power-on
# rule at four clk_reg edges.
tasks=${*:-limit_mended limit_skew limit_undelayed limit_eco1 limit_cover before_fall_skew reset_exit_mended power_up_mended power_up_five power_up_four power_up_cover latency_mended latency_eco2}
expected() {
    case $1 in
        limit_eco1 | limit_undelayed | latency_eco2 | power_up_four) echo FAIL ;;
        *) echo PASS ;;
    esac
}

cd "$out"
timeout 1800 sby -f -j 8 crossing.sby $tasks > sby.log 2>&1 || true

status=0
for task in $tasks; do
    verdict=$(cut -d' ' -f1 "crossing_$task/status" 2> /dev/null || true)
    verdict=${verdict:-UNDECIDED}
    want=$(expected "$task")
    if [ "$verdict" = "$want" ]; then
        echo "crossing_formal: $task $verdict"
    else
        echo "crossing_formal: $task $verdict, expected $want"
        status=1
    fi
done
exit $status
