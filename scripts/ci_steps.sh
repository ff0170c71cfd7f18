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

# ----------------------------------------------------------------------------
# Function: bench and mutants on both levels
# ----------------------------------------------------------------------------

step lock signoff lock
step function-caliban_dsk signoff run signoff/caliban_dsk.toml --only lock,design,bench,mutants -j 8 \
     --out build/ci/signoff-caliban_dsk-function
step function-deskew_lane signoff run signoff/deskew_lane.toml --only lock,design,bench,mutants -j 8 \
     --out build/ci/signoff-deskew_lane-function

# ----------------------------------------------------------------------------
# Flow at full size, as far as each level goes
# ----------------------------------------------------------------------------

step flow make place
step floorplan-check make check-floorplan
step floorplan-check-cases make check-floorplan-cases
step supplies-check-case make check-supplies-case
step flat-timing make flat-timing

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

step early-deskew_lane signoff run signoff/deskew_lane.toml --early build/deskew_lane/place.def \
     --out build/ci/signoff-deskew_lane-early
step early-caliban_dsk signoff run signoff/caliban_dsk.toml --early build/caliban_dsk/place.def \
     --out build/ci/signoff-caliban_dsk-early

echo
if [ -n "$failed_steps" ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
