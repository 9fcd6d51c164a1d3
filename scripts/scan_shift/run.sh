#!/bin/bash
# Scan shift simulation of a routed database in Icarus
#   scripts/scan_shift/run.sh DATABASE CHAIN_TABLE WORK_FOLDER
# DATABASE may also be a Verilog netlist. The exit status is 1 unless
# every chain passes.
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/hzc/final.odb}
table=${2:-build/hzc/reports/scan_chains.txt}
work=${3:-build/hzc/scan_shift}
here=scripts/scan_shift
mkdir -p "$work"

# netlist without fill and taps
if [[ $database == *.v ]]; then
  cp "$database" "$work/netlist.v"
else
  cat > "$work/netlist.tcl" <<TCL
source flow/config.tcl
read_lef \$tech_lef
foreach lef [concat \$cell_lefs \$macro_lefs] { read_lef \$lef }
read_db $database
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $work/netlist.v
TCL
  openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1
fi

# cell models from the kit's Liberty and LEF
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
lef=$FLOW_HOME/platforms/asap7/lef
python3 $here/cell_models.py "$work/netlist.v" "$work/cells.v" \
  $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_*.lib.gz \
  $lib/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib \
  $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $lef/fakeram7_256x32.lef

# chain lengths and inversions from the chain table
awk 'NR > 1 { length_of[$1] = $2; inverts[$1] = ($3 == "odd"); count++; if ($2 > longest) longest = $2 }
  END {
    printf "localparam CHAINS = %d;\nlocalparam CYCLES = %d;\nlocalparam integer SEED = 7;\n", count, longest + 200
    printf "function integer chain_length(input integer chain);\n  case (chain)\n"
    for (c = 0; c < count; c++) printf "    %d: chain_length = %d;\n", c, length_of[c]
    printf "    default: chain_length = 0;\n  endcase\nendfunction\n"
    printf "function chain_inverts(input integer chain);\n  case (chain)\n"
    for (c = 0; c < count; c++) printf "    %d: chain_inverts = 1%sb%d;\n", c, "\x27", inverts[c]
    printf "    default: chain_inverts = 0;\n  endcase\nendfunction\n"
  }' "$table" > "$work/chains.vh"

iverilog -g2012 -I "$work" -o "$work/scan_shift.vvp" $here/scan_shift_tb.v "$work/netlist.v" "$work/cells.v"
vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"
grep -q "^scan_shift pass" "$work/scan_shift.log"
