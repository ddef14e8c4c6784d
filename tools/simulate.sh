#!/bin/sh
# Simulator hook

set -e

# Read the options, then the bench top, the log, and the sources, defines and plusargs to pass on
netlist=""
start=""
activity=""
while true; do
  case "$1" in
    --netlist) netlist="-nospecify"; shift ;;
    --zero-start) start="-initreg 0 --x-initial 0"; shift ;;
    --activity) activity="--activity $2 --activity-scope $3 --activity-from $(($4 * 1000))"; shift 4 ;;
    *) break ;;
  esac
done
top=$1
log=$2
shift 2

# Run in four states, at most at the thread count that make gives; the activity start is in ps ticks.
exec poppy sim --top "$top" --seed 1 --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" $netlist $start $activity \
  "$@" > "$log" 2>&1
