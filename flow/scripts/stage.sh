#!/bin/bash
# run a flow stage unless its output exists and its inputs' content is unchanged
# usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
set -euo pipefail
output=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
stamp="$output.inputs"
digest=$( { sha256sum "${inputs[@]}"; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $(basename "$output"): inputs unchanged, kept"
  exit 0
fi
mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "stage $(basename "$output"): running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -30 "$log"
  echo "stage $(basename "$output"): failed"
  exit 1
fi
test -f "$output"
echo "$digest" > "$stamp"
