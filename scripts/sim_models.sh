# Run-time simulation models of the kit cells that the benches meet
# Sourced by the Icarus benches' scripts. Needs FLOW_HOME.

# The kit's fakeram with a plain write in place of its OR and without its
# specify block, and a clock-gate cell whose latch starts closed
write_sim_models() {
    local out=$1 platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog macro
    mkdir -p "$out"
    for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
        [ -f "$platform/$macro.v" ] || { echo "$platform/$macro.v not found"; return 1; }
        sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^\s*specify/,/endspecify/d' \
            "$platform/$macro.v" > "$out/$macro.v"
        grep -q '<= wd_in;' "$out/$macro.v" || { echo "the write of $macro.v was not replaced"; return 1; }
    done
    cat > "$out/icg.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch = 1'b0;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL
}

# RTL files as a source folder's design.json names them: in the folder, or
# else from the project's root, as make's copies name them
design_files() {
    python3 - "$1" "$2" <<'NAMES'
import json, os, sys
root, sources = sys.argv[1], os.path.abspath(sys.argv[2])
for name in json.load(open(os.path.join(sources, "design.json")))["files"]:
    found = [path for path in (os.path.join(sources, name), os.path.join(root, name)) if os.path.isfile(path)]
    if not found:
        sys.exit(f"{name} not found")
    print(found[0])
NAMES
}
