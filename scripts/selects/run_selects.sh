#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_selects.sh : testbench runs judged on unprovisioned chip selects
# ----------------------------------------------------------------------------

# Usage: run_selects.sh BENCH WORK_DIR PERIOD_NS TEST...
# Passes only when every run passes and prints "FIGURE unprovisioned_selects 0".

set -u
bench=$1
work=$2
period_ns=$3
shift 3
tests=("$@")

# Each run is given far more than the 30 s of the sign-off bench
limit_seconds=300

if [ ! -x "$bench" ] || [ ${#tests[@]} -eq 0 ]; then
  echo "UNPROVISIONED SELECTS FAIL: no testbench at $bench, or no run named"
  exit 1
fi
mkdir -p "$work"

# Runs
start=$SECONDS
pids=()
for test in "${tests[@]}"; do
  rm -f "$work/$test.log" "$work/$test.status"
  ( timeout "$limit_seconds" "$bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" \
      > "$work/$test.log" 2>&1
    echo $? > "$work/$test.status" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Verdict of each run
failed=0
figures=()
for test in "${tests[@]}"; do
  log=$work/$test.log
  status=$(cat "$work/$test.status" 2>/dev/null || echo none)
  counts=$(grep -E '^FIGURE unprovisioned_selects ' "$log" | awk '{ print $3 }')
  problems=()

  if [ "$status" = 124 ]; then
    problems+=("timed out after $limit_seconds s")
  elif [ "$status" != 0 ]; then
    problems+=("exit status $status")
  fi
  if grep -qx 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    problems+=("no BENCH PASS")
  fi
  grep -q '^%Error' "$log" && problems+=("simulator error")

  # Exactly one figure line with a count
  if [ -z "$counts" ]; then
    count=missing
    problems+=("no FIGURE unprovisioned_selects line")
  elif [ "$(echo "$counts" | wc -l)" -ne 1 ] || ! [[ $counts =~ ^[0-9]+$ ]]; then
    count=unreadable
    problems+=("FIGURE unprovisioned_selects line not read: $(echo $counts)")
  else
    count=$counts
    [ "$count" -eq 0 ] || problems+=("$count cycles with a chip select on an unprovisioned bank")
  fi

  figures+=("$test $count")
  if [ ${#problems[@]} -gt 0 ]; then
    failed=1
    grep -E '^(NOTE .*A_MEN|ERROR)' "$log" | head -5
    printf -v detail '%s, ' "${problems[@]}"
    echo "$test: ${detail%, } (log $log)"
  fi
done

printf -v summary '%s, ' "${figures[@]}"
summary=${summary%, }
echo "unprovisioned selects: ${#tests[@]} runs in $((SECONDS - start)) s, logs in $work"
if [ $failed -eq 0 ]; then
  echo "UNPROVISIONED SELECTS PASS: $summary"
else
  echo "UNPROVISIONED SELECTS FAIL: $summary"
  exit 1
fi
