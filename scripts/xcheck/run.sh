#!/usr/bin/env bash
# Four-state reset check (Icarus): hzc from all-X with every clock-gate latch closed.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

# Run-time models: the kit's fakeram with a plain write in place of its OR, without the specify block
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    test -f "$platform/$macro.v"
    sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^\s*specify/,/endspecify/d' \
        "$platform/$macro.v" > "$out/$macro.v"
    grep -q '<= wd_in;' "$out/$macro.v"
done

# Clock-gate cell whose latch starts closed
cat > "$out/icg.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch = 1'b0;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL

# XCHECK_DESIGN names another design file, such as the speed grade's.
design=${XCHECK_DESIGN:-design.json}
files=$(cd "$root" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
(cd "$root" && iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck/xcheck_tb.v $files "$out"/fakeram*.v "$out/icg.v")
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
# Icarus prints its own line after the bench's verdict
grep -qx 'XCHECK PASS' "$out/xcheck.log"
! grep -q 'XCHECK FAIL' "$out/xcheck.log"
