#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sim.sh : one Icarus simulation of the netlist
# ----------------------------------------------------------------------------

# Usage: run_sim.sh LABEL WORK_DIR TOPS RUN_ARGUMENTS SOURCE...
# Passes only when the simulation exits 0 and prints "LABEL PASS".

set -u
label=$1
work=$2
tops=$3
run_arguments=$4
shift 4

mkdir -p "$work"
for source in "$@"; do
  if [ ! -r "$source" ]; then
    echo "$label FAIL: $source not found"
    exit 1
  fi
done

# Compile
start=$SECONDS
top_arguments=()
for top in $tops; do
  top_arguments+=(-s "$top")
done

# The kit's models hold edge-sensitive ifnone paths, which Icarus skips
# with a warning. They carry timing only.
if ! iverilog -g2012 "${top_arguments[@]}" -o "$work/sim.vvp" "$@" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -20
  echo "$label FAIL: compile errors in $work/compile.log"
  exit 1
fi
compiled=$SECONDS

# Simulate
vvp -n "$work/sim.vvp" $run_arguments > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log"
echo "$label: compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s, log $work/sim.log"

if [ $status -ne 0 ] || ! grep -q "^$label PASS" "$work/sim.log"; then
  grep -q "^$label FAIL" "$work/sim.log" || echo "$label FAIL: no result line, simulator exit $status"
  exit 1
fi
