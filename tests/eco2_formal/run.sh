#!/usr/bin/env bash
# Formal check of the register crossing with ECO 2 (task names may be given)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/eco2_formal
out=${ECO2_FORMAL_OUT:-$root/build/eco2_formal}
for tool in sby yosys yosys-abc yices-smt2 patch timeout; do
    command -v "$tool" > /dev/null || { echo "eco2_formal: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Sources with ECO 1 alone and with ECO 1 and ECO 2
build() {
    local name=$1 patch
    shift
    mkdir -p "$out/$name"
    cp -r "$root/rtl" "$out/$name/"
    for patch in "$@"; do
        patch -s -p1 -d "$out/$name" < "$root/$patch"
    done
}
build unmended eco/rtl.patch
build mended eco/rtl.patch eco2/rtl.patch
cp "$here/crossing.sby" "$here/crossing_check.sv" "$here/hzc_sync_late.v" "$out/"

# Every check of the mended RTL must pass, and the write that ECO 2 mends
# must fail without it. Tasks on the unmended RTL only need a verdict.
tasks=${*:-limit_mended limit_unmended limit_cover reset_exit_mended power_up_mended power_up_cover latency_mended}
expected() {
    case $1 in
        limit_unmended) echo FAIL ;;
        *_unmended) echo "PASS or FAIL" ;;
        *) echo PASS ;;
    esac
}

cd "$out"
timeout 600 sby -f -j 4 crossing.sby $tasks > sby.log 2>&1 || true

status=0
for task in $tasks; do
    verdict=$(cut -d' ' -f1 "crossing_$task/status" 2> /dev/null || true)
    verdict=${verdict:-UNDECIDED}
    want=$(expected "$task")
    case " ${want// or / } " in
        *" $verdict "*) echo "eco2_formal: $task $verdict" ;;
        *)
            echo "eco2_formal: $task $verdict, expected $want"
            status=1
            ;;
    esac
done
exit $status
