#!/usr/bin/env bash
# usage: tools/netlist_sim.sh LOG TOP THREADS MODEL_FILE... -- SOURCE_OR_PLUSARG...
# With ACTIVITY_FILE, ACTIVITY_SCOPE, ACTIVITY_FROM_NS and ACTIVITY_TO_NS set,
# the run writes the activity of that scope in that window as SAIF and stops
# at the window's end.
set -uo pipefail

log=$1
top=$2
threads=$3
shift 3
mkdir -p "$(dirname "$log")"

# cell and macro models, which hold no top
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models+=(-v "$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "netlist_sim.sh: no -- before the sources" >&2
  exit 2
fi
shift

# Times are given in ticks of the finest precision, which is the testbench's 1 ps.
activity=()
if [ -n "${ACTIVITY_FILE:-}" ]; then
  activity=(--activity "$ACTIVITY_FILE" --activity-scope "$ACTIVITY_SCOPE"
    --activity-from "${ACTIVITY_FROM_NS}000" -timeout "${ACTIVITY_TO_NS}000")
fi

# Cell and macro models run without their specify blocks, in four states
# from x.
status=0
poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --top "$top" "${activity[@]}" "${models[@]}" "$@" \
  > "$log" 2>&1 || status=$?
tail -4 "$log"
echo "simulator exit $status"
exit $status
