#!/bin/bash
# synthesis of one level by OpenROAD-flow-scripts; the netlist is copied to build/LEVEL/synth.v
set -euo pipefail
level=$1
threads=${THREADS:?THREADS not set}
work=$PROJECT_ROOT/build/$level/orfs
rm -rf "$work"
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PROJECT_ROOT/flow/$level/config.mk"
  WORK_HOME="$work" NUM_CORES="$threads"
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")
TMPDIR=/tmp "${orfs[@]}" do-yosys-canonicalize
TMPDIR=/tmp "${orfs[@]}" do-yosys
cp "$work/results/asap7/$level/base/1_2_yosys.v" "$PROJECT_ROOT/build/$level/synth.v"
grep -A60 "Chip area" "$work/reports/asap7/$level/base/synth_stat.txt" | head -80 || true
