#!/bin/bash
# the floorplan check must fail on a placed partition with one pin moved to the wrong edge
# and one scan chain link cut
set -euo pipefail
root=$(pwd)
work=$root/build/tests/floorplan_bad
mkdir -p "$work"
cat > "$work/break.tcl" <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set pin [$block findBTerm {rx_data[0]}]
set bpin [lindex [$pin getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $pin]
set die [$block getDieArea]
odb::dbBox_create $bpin $layer 2000 [expr {[$die yMax] - 384}] 2048 [$die yMax]
$bpin setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $::env(BAD_DB)
TCL
GOOD_DB=$root/build/fhc_lane/5_place.odb BAD_DB=$work/bad.odb openroad -no_init -no_splash -exit "$work/break.tcl" > "$work/break.log" 2>&1
if PROJECT_ROOT=$root LEVEL=fhc_lane CHECK_DB=$work/bad.odb openroad -no_init -no_splash -exit \
     flow/scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "floorplan check passed a broken partition"
  exit 1
fi
grep -q "MISS  pin_sides" "$work/check.log"
grep -q "MISS  chains_complete" "$work/check.log"
grep -E "MISS" "$work/check.log"
echo "floorplan check fails on a broken partition, as it must"
