#!/usr/bin/env bash
# GDS of the final DEF with the layer map of the platform's KLayout technology, cells kept as instances.
set -euo pipefail
build=${1:-build/hzc}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
python=${PYTHON_EXE:-python3}

# Run-time technology file whose LEF paths count from the DEF's folder
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/klayout_tech.lef"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$build/klayout_tech.lef" "$platform"/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef \
    "$platform"/lef/fakeram_256x128.lef "$platform"/lef/fakeram_256x64.lef "$platform"/lef/fakeram7_256x32.lef \
  --reference-dir "$build"

# The kit's SRAMs have no layout and the flops without a scan twin are never used.
GDS_ALLOW_EMPTY='fakeram.*|DFFHQN[VH][24].*' klayout -zz -rd design_name=hzc \
  -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"
