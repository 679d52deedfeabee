#!/bin/bash
set -euo pipefail
level=$1
top=$2
shift 2
block_lefs=()
block_gds=()
for block in "$@"; do
  block_lefs+=("${BUILD:-build}/$block/$block.lef")
  block_gds+=("${BUILD:-build}/$block/final.gds")
done
kit=$FLOW_HOME/platforms/asap7
out=${BUILD:-build}/$level

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$out/final.lyt" --reference-dir "$out" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
  "$kit/lef/fakeram_256x64.lef" "$kit/lef/fakeram7_256x32.lef" "${block_lefs[@]}"

# The kit's SRAMs have no layout and stay empty cells, as signoff's black boxes.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$top" -rd in_def="$out/final.def" \
  -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds ${block_gds[*]}" \
  -rd seal_file= -rd layer_map= -rd out_file="$out/final.gds" -rd tech_file="$out/final.lyt" \
  -r "$FLOW_HOME/util/def2stream.py"
