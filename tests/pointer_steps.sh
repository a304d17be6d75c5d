#!/bin/bash
# the lane testbench with the pointer monitor bound into the elastic buffer, built as the sign-off
# bench builds it, over the runs that reset a domain or stop the lane clock in traffic. POINTER_RTL
# names another RTL folder, and POINTER_OUT a folder that keeps the build and the logs.
set -uo pipefail
cd "$(dirname "$0")/.."
rtl=${POINTER_RTL:-rtl}
design=designs/fhc_lane.json
runs=(lane_reset core_reset ring_reset lane_clock_stop stall_core_reset stall_core_reset_early ring_reset_clock_stop)
if [ -n "${POINTER_OUT:-}" ]; then
  work=$POINTER_OUT
  rm -rf "$work"
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi

# sources in the bench's order, the monitor and its bind last
sources=(tests/models/ICGx1_ASAP7_75t_R.sv)
for file in $(jq -r '.files[]' "$design"); do
  sources+=("$rtl/${file#rtl/}")
done
sources+=($(jq -r '.bench.files[]' "$design"))
sources+=(tests/pointer_steps/fhc_pointer_monitor.sv tests/pointer_steps/fhc_pointer_bind.sv)
top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")

if ! verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
       --cc --main --exe --top-module "$top" -o bench --output-groups 2 --output-split-cfuncs 1000 \
       --Mdir "$work/obj" -Itb -I"$rtl" -I. "${sources[@]}" \
       > "$work/build.log" 2>&1 \
   || ! make -s -C "$work/obj" -f "V$top.mk" -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/compile.log" 2>&1; then
  echo "the bench with the pointer monitor does not build:"
  tail -n 20 "$work/build.log" "$work/compile.log" 2>/dev/null
  exit 1
fi

# two runs at a time
for run in "${runs[@]}"; do
  plusargs=$(jq -r --arg run "+test=$run" '.bench.plusargs[] | select(split(" ")[0] == $run)' "$design")
  if [ -z "$plusargs" ]; then
    echo "missing" > "$work/$run.status"
    continue
  fi
  (
    "$work/obj/bench" +verilator+seed+1 $plusargs > "$work/$run.log" 2>&1
    echo $? > "$work/$run.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  status=$(cat "$work/$run.status" 2>/dev/null || echo "none")
  log=$work/$run.log
  steps=$(grep -s -m 1 "^pointer steps: " "$log")
  if [ "$status" = missing ]; then
    echo "$run: FAIL, no such run in $design"
  elif grep -s -q "pointer of AxC" "$log"; then
    echo "$run: FAIL, $(grep -m 1 -o "[a-z]* pointer of AxC.*" "$log")"
  elif grep -s -q "^BENCH FAIL" "$log"; then
    echo "$run: FAIL, $(grep -m 1 "^BENCH FAIL" "$log")"
  elif [ "$status" != 0 ] || ! grep -s -q "^BENCH PASS" "$log"; then
    echo "$run: FAIL, exit status $status without BENCH PASS: $(tail -n 1 "$log" 2>/dev/null)"
  elif [ -z "$steps" ]; then
    echo "$run: FAIL, the pointer monitor reported no steps"
  else
    echo "$run: pass, ${steps#pointer steps: }"
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
