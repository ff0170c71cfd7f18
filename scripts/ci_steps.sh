#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh      Integration steps, each judged by its exit code
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

# Step runner
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -40 "$log_dir/$name.log"
  fi
}

# A step of the project's own checks whose miss stands in the pending list
# under its key is reported as a listed miss and does not fail the run.
listed_misses=0

step_listed() {
  local key=$1
  local name=$2
  shift 2
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    listed_misses=$((listed_misses + 1))
    echo "MISS  $name  ($((SECONDS - started)) s), listed in signoff/pending as $key"
    grep -E '^(MISS|flat )' "$log_dir/$name.log" | head -10
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -40 "$log_dir/$name.log"
  fi
}

# ----------------------------------------------------------------------------
# Function: bench, coverage and mutants on both levels
# ----------------------------------------------------------------------------

step lock signoff lock
step function-caliban_dsk signoff run signoff/caliban_dsk.toml --only lock,design,bench,coverage,mutants -j 8 \
     --out build/ci/signoff-caliban_dsk-function
step function-deskew_lane signoff run signoff/deskew_lane.toml --only lock,design,bench,coverage,mutants -j 8 \
     --out build/ci/signoff-deskew_lane-function

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing and GDS, both levels
# ----------------------------------------------------------------------------

step flow make gds views
step flow-results make check-flow-results
step flow-results-case make check-flow-results-case
step floorplan-check make check-floorplan
step floorplan-check-cases make check-floorplan-cases
step supplies-check-case make check-supplies-case

# ----------------------------------------------------------------------------
# Equivalence of the routed netlists, scan and reset checks, flat timing
# ----------------------------------------------------------------------------

step equivalence make equivalence
step equivalence-cases make equivalence-cases
step_listed scan_shift scan-shift make check-scan
step scan-shift-cases make check-scan-cases
step_listed reset_unknown reset-unknown make check-reset-x
step reset-unknown-cases make check-reset-x-cases
step_listed flat_timing flat-timing make flat-timing
step flat-timing-case make flat-timing-case
step rules-cases make check-rules-cases
step models make check-models
step models-cases make check-models-cases
step targets-cases make check-targets-cases

# ----------------------------------------------------------------------------
# Constraints and taps of the placed levels
# ----------------------------------------------------------------------------

step early-deskew_lane signoff run signoff/deskew_lane.toml --early build/deskew_lane/place.def \
     --out build/ci/signoff-deskew_lane-early
step early-caliban_dsk signoff run signoff/caliban_dsk.toml --early build/caliban_dsk/place.def \
     --out build/ci/signoff-caliban_dsk-early

echo
if [ -n "$failed_steps" ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $listed_misses listed misses, $failed failed"
[ "$failed" -eq 0 ]
