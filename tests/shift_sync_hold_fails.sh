#!/bin/bash
# the first-stage check must fail on each level's shift constraints without their crossing
# exception, which is how release 1.0 had them, and pass on the current ones
set -uo pipefail
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

for level in fhc_lane fhc_top; do
  if [ "$level" = fhc_lane ]; then
    tool=(openroad -no_init -no_splash -exit)
  else
    tool=(sta -no_splash -exit)
  fi
  current=constraints/$level.shift.sdc
  old=$work/$level.shift.sdc

  # the crossing block and the blank line before it cut out
  sed '/^# clock-domain crossings: .*first stage/,/^set_false_path -hold .*\$sync_first_pins$/d' "$current" \
    | sed '${/^$/d}' > "$old"
  if grep -q sync_first "$old" || cmp -s "$current" "$old"; then
    echo "$level: no crossing block found to cut from $current"
    status=1
    continue
  fi

  env PROJECT_ROOT="$root" SYNC_LEVEL=$level SYNC_SHIFT_SDC="$old" "${tool[@]}" tests/shift_sync_hold.tcl \
    > "$work/$level.old.log" 2>&1
  old_status=$?
  env PROJECT_ROOT="$root" SYNC_LEVEL=$level "${tool[@]}" tests/shift_sync_hold.tcl > "$work/$level.log" 2>&1
  current_status=$?

  echo "without the crossing exception:"
  grep -E "^($level: |  |error: )" "$work/$level.old.log"
  tail -n 1 "$work/$level.old.log"
  echo "with $current:"
  grep -E "^($level: |  |error: )" "$work/$level.log"
  tail -n 1 "$work/$level.log"

  if [ $old_status -eq 0 ]; then
    echo "$level: the check passed the shift constraints without the crossing exception"
    status=1
  elif ! grep -q "^  hold timed: " "$work/$level.old.log"; then
    echo "$level: the check failed without the crossing exception, but named no first stage with hold timed"
    status=1
  fi
  if [ $current_status -ne 0 ] || ! grep -q "^$level: .*: pass$" "$work/$level.log"; then
    echo "$level: the check failed on $current"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "first-stage check fails without the crossing exception and passes with it, on both levels, as it must"
fi
exit $status
