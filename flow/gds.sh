#!/bin/bash
# Stream a level's final DEF to GDS with the platform's layer map
#
#   flow/gds.sh BUILD_DIR DESIGN [EXTRA_GDS...]
set -euo pipefail

build_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Write the technology file, with the LEFs found from the DEF's folder
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram7_64x256.lef" "$platform/lef/fakeram_256x64.lef")
if [ "$design" = edec_top ]; then
    lefs+=("build/flow/part/edec_part.lef")
fi
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build_dir/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build_dir"

# Merge the cells' layouts. The fakerams have no layout and stay empty.
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$build_dir/final.def" \
    -rd in_files="$cells" \
    -rd seal_file="" \
    -rd out_file="$build_dir/final.gds" \
    -rd tech_file="$build_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
