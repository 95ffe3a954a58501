#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_checks.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failures=()
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - begin )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - begin )) s)"
  fi
}

# Sign-off verdicts other than FAIL and ERROR pass here; an open item
# must stand in the pending lists.
signoff_step() {
  local out=$1
  shift
  signoff "$@" --out "$out" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$out.txt"
}

mkdir -p build/signoff

# ---------------------------------------------------------------
# Function
# ---------------------------------------------------------------

step "reference model" python3 -m pytest -q model
step "wide TopMetal2 check on drawn GDS files" make --no-print-directory layout-check-tests
step "reset synchronizer proof" make --no-print-directory formal
step "sign-off: lock, design, bench, coverage, mutants" \
  signoff_step build/signoff/ci run signoff/vcat_ddc.toml --only lock,design,bench,coverage,mutants -j "$JOBS"

step "burst, drain and RS-Ack hold runs at STAGE_DEPTH 1, 2 and 4" make --no-print-directory stage-depth
step "chip selects of unprovisioned banks" make --no-print-directory unprovisioned-selects

# ---------------------------------------------------------------
# Flow to global placement
# ---------------------------------------------------------------

step "flow to global placement and flow checks" make flow-ci
step "sign-off: early on the placed database" \
  signoff_step build/signoff/early run signoff/vcat_ddc.toml --early build/flow/results/ihp-sg13g2/vcat_ddc/base/3_1_global_place.odb -j "$JOBS"

echo "CI time: $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ] || printf 'failed: %s\n' "${failures[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
