#!/bin/bash
# the GDS of a routed level: the DEF with the kit's cell layouts and, at the top, the partition's
# GDS; the SRAMs are black boxes without a layout
# usage: flow/scripts/stream.sh LEVEL
set -euo pipefail
level=$1
build=$PROJECT_ROOT/build/$level
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for flavor in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds")
done
if [ "$level" = fhc_top ]; then
  lefs+=("$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram_256x64.lef" "$PROJECT_ROOT/build/fhc_lane/views/fhc_lane.lef")
  gds+=("$PROJECT_ROOT/build/fhc_lane/routed.gds")
fi

# the technology file finds its LEFs relative to the DEF's folder
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/routed.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$build/routed.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
