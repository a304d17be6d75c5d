#!/bin/bash
# run a flow stage unless its output exists and its inputs' content is unchanged
# usage: stage.sh OUTPUT LOG INPUT... -- COMMAND...
# The thread count is left out of the digest: runs with a pinned count repeat exactly, and a
# stage made with another count stands.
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
command_key=$(echo "$*" | sed -E 's/-threads [0-9]+//g; s/THREADS=[0-9]+//g')
digest=$( { sha256sum "${inputs[@]}"; echo "$command_key"; } | sha256sum | cut -d' ' -f1)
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
