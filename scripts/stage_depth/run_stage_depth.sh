#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_stage_depth.sh : burst, drain and RS-Ack hold runs by STAGE_DEPTH
# ----------------------------------------------------------------------------

# Usage: run_stage_depth.sh WORK_DIR PERIOD_NS DEPTH...
# Runs WORK_DIR/depth_N/bench +test=burst, +test=drain and +test=rs_ack_hold
# for each depth N, the depths side by side, and passes only when every run ends
# with BENCH PASS.

set -u
work=$1
period_ns=$2
shift 2
depths=("$@")

limit_seconds=300
tests=(burst drain rs_ack_hold)

if [ ${#depths[@]} -eq 0 ]; then
  echo "STAGE DEPTH FAIL: no depth named"
  exit 1
fi

# Runs
start=$SECONDS
pids=()
for depth in "${depths[@]}"; do
  bench=$work/depth_$depth/bench
  for test in "${tests[@]}"; do
    rm -f "$work/depth_$depth/$test.log" "$work/depth_$depth/$test.log.status"
  done
  if [ ! -x "$bench" ]; then
    for test in "${tests[@]}"; do
      echo none > "$work/depth_$depth/$test.log.status"
    done
    continue
  fi
  ( for test in "${tests[@]}"; do
      log=$work/depth_$depth/$test.log
      run_start=$SECONDS
      timeout "$limit_seconds" "$bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1
      echo $? > "$log.status"
      echo $((SECONDS - run_start)) > "$log.seconds"
    done ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Verdict of each run
failed=0
for depth in "${depths[@]}"; do
  for test in "${tests[@]}"; do
    log=$work/depth_$depth/$test.log
    status=$(cat "$log.status" 2>/dev/null || echo none)
    seconds=$(cat "$log.seconds" 2>/dev/null || echo '?')
    problems=()

    if [ "$status" = none ]; then
      problems+=("no testbench at $work/depth_$depth/bench")
    elif [ "$status" = 124 ]; then
      problems+=("timed out after $limit_seconds s")
    elif [ "$status" != 0 ]; then
      problems+=("exit status $status")
    fi
    if [ "$status" != none ]; then
      if grep -qx 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
        problems+=("no BENCH PASS")
      fi
      grep -q '^%Error' "$log" && problems+=("simulator error")
    fi

    summary=$(grep -oE "$test: ([0-9]+ (rounds|drains) at STAGE_DEPTH [0-9]+, .*|lcas_rs_ack\[[0-9]\] toggled for .*)" "$log" 2>/dev/null | head -1)
    if [ ${#problems[@]} -eq 0 ]; then
      echo "STAGE_DEPTH $depth $test: PASS in $seconds s (${summary:-no summary})"
    else
      failed=1
      printf -v detail '%s, ' "${problems[@]}"
      echo "STAGE_DEPTH $depth $test: FAIL, ${detail%, } (log $log)"
      grep -E '^ERROR' "$log" | head -5
    fi
  done
done

echo "stage depth: $((${#depths[@]} * ${#tests[@]})) runs in $((SECONDS - start)) s"
if [ $failed -eq 0 ]; then
  echo "STAGE DEPTH PASS"
else
  echo "STAGE DEPTH FAIL"
  exit 1
fi
