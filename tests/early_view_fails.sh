#!/bin/bash
# the early view's writer: on the placed partition's fast view and its shifts it must move every
# clocked output arc by its shift, and it must stop on a shift list with one output left out and
# on one with a shift that would make an output later
set -euo pipefail
root=$(pwd)
view=$root/build/fhc_lane/views_place/fhc_lane_fast.lib
shifts=$root/build/fhc_lane/views_place/fhc_lane_fast.early_shift
work=$root/build/tests/early_view
mkdir -p "$work"
python3 flow/scripts/early_view.py "$view" "$shifts" "$work/good.lib"
# one arc checked by hand: the first shift's first table value, before and after
read -r port clock edge rf shift < <(sort -k5 -g "$shifts" | head -1)
first_value() {
  awk -v pin="pin(\"$port\") {" -v table="cell_$rf(" '
    index($0, pin) { inpin = 1 }
    inpin && index($0, table) { intable = 1 }
    intable && /values\(/ { sub(/.*values\("/, ""); split($0, v, ","); print v[1]; exit }' "$1"
}
before=$(first_value "$view")
after=$(first_value "$work/good.lib")
if ! python3 -c "import sys; sys.exit(abs($before + $shift - $after) > 1e-4)"; then
  echo "early view: $port cell_$rf moved from $before to $after, not by $shift"
  exit 1
fi
echo "early view: $port cell_$rf $before -> $after ps (shift $shift)"
awk -v key="$port $clock $edge $rf" '$1 " " $2 " " $3 " " $4 != key' "$shifts" > "$work/missing.shift"
test "$(wc -l < "$work/missing.shift")" -eq $(( $(wc -l < "$shifts") - 1 ))
if python3 flow/scripts/early_view.py "$view" "$work/missing.shift" "$work/missing.lib" > "$work/missing.log" 2>&1; then
  echo "early view written with an output's shift left out"
  exit 1
fi
grep -qF "no shift for $port" "$work/missing.log"
sed "1s/ -\?[0-9.]*$/ 5.000/" "$shifts" > "$work/positive.shift"
if python3 flow/scripts/early_view.py "$view" "$work/positive.shift" "$work/positive.lib" > "$work/positive.log" 2>&1; then
  echo "early view written with an output moved later"
  exit 1
fi
grep -q "earliest arrival after the latest" "$work/positive.log"
echo "early view writer stops on a missing and on a positive shift, as it must"
