#!/bin/bash
# trial synthesis of fhc_lane at several elastic-buffer depths; prints cells and flops per depth
# usage: flow/scripts/trial_depth.sh DEPTH...
set -euo pipefail
root=$(pwd)
for depth in "$@"; do
  (
    trial=$root/build/trial/depth$depth
    rm -rf "$trial"
    mkdir -p "$trial"
    cp -r rtl constraints flow "$trial"/
    sed -i "s/localparam int EB_DEPTH = [0-9]*;/localparam int EB_DEPTH = $depth;/" "$trial/rtl/fhc_pkg.sv"
    cd "$trial"
    PROJECT_ROOT=$trial FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} flow/scripts/synthesize.sh fhc_lane 2 > synth.log 2>&1
  ) &
done
wait
printf "%-8s %-8s %-8s %-10s\n" depth cells flops area_um2
for depth in "$@"; do
  stat=$root/build/trial/depth$depth/build/fhc_lane/orfs/reports/asap7/fhc_lane/base/synth_stat.txt
  cells=$(awk '/ cells$/{print $1; exit}' "$stat")
  area=$(awk '/Chip area for module/{print $NF; exit}' "$stat")
  flops=$(awk '/DFF/{n+=$1} END{print n}' "$stat")
  printf "%-8s %-8s %-8s %-10s\n" "$depth" "$cells" "$flops" "$area"
done
