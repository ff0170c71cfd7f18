#!/usr/bin/env bash
# ============================================================================
# check_flow_results.sh   Router violations and final slack of each level
# ============================================================================
#   check_flow_results.sh BUILD_DIR PENDING_FILE BLOCK...
# A level fails on router violations or negative final slack unless the
# pending list names it (router_violations_BLOCK, flow_slack_BLOCK). A
# missing log or summary fails too.
set -uo pipefail

build=$1
pending=$2
shift 2
status=0

listed() {
  grep -q "^$1[[:space:]]" "$pending"
}

for block in "$@"; do
  log=$build/$block/route.log
  summary=$build/$block/reports/final.summary.csv

  # Router violations
  violations=$(sed -n 's/^router violations: \([0-9][0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
  if [ -z "$violations" ]; then
    echo "MISS  $block: no router violation count in $log"
    status=1
  elif [ "$violations" -gt 0 ]; then
    if listed "router_violations_$block"; then
      echo "note  $block: $violations router violations, listed in $pending"
    else
      echo "MISS  $block: $violations router violations"
      status=1
    fi
  else
    echo "pass  $block: no router violations"
  fi

  # Final slack, both corners, on extracted wires
  line=$(tail -1 "$summary" 2>/dev/null)
  if ! [[ $line =~ ^$block,final,(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+), ]]; then
    echo "MISS  $block: no final timing line in $summary"
    status=1
    continue
  fi
  setup=${BASH_REMATCH[1]}
  hold=${BASH_REMATCH[3]}
  if [[ $setup == -* || $hold == -* ]]; then
    if listed "flow_slack_$block"; then
      echo "note  $block: setup $setup ps, hold $hold ps, listed in $pending"
    else
      echo "MISS  $block: setup $setup ps, hold $hold ps"
      status=1
    fi
  else
    echo "pass  $block: setup $setup ps, hold $hold ps"
  fi
done

exit $status
