#!/usr/bin/env bash
# ============================================================================
# run.sh           Builds and checks the protocol models
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")"

out=../../build/model
mkdir -p "$out"
threads=${MODEL_THREADS:-4}
status=0

for model in group_messages pointer_pipeline; do
  log=$out/$model.log
  if ! rumur --threads "$threads" --output "$out/$model.c" "$model.m" > "$log" 2>&1; then
    echo "FAIL  $model: the model does not translate"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL  $model: the checker does not compile"
    status=1
    continue
  fi

  # A model that runs past five minutes is undecided, which fails.
  timeout 300 "$out/$model" >> "$log" 2>&1
  code=$?
  if [ $code -eq 124 ]; then
    echo "FAIL  $model: undecided after 300 s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL  $model: $(grep -m1 -i 'error\|failed\|violated' "$log")"
    status=1
  else
    echo "PASS  $model: $(grep -i 'states' "$log" | tail -1 | tr -s ' \t' ' ')"
  fi
done

exit $status
