#!/usr/bin/env bash
# ============================================================================
# same_inputs.sh     Skip a stage whose inputs' content has not changed
# ============================================================================
#   same_inputs.sh check  OUTPUT INPUT...   exit 0 if OUTPUT stands and was made from these contents
#   same_inputs.sh record OUTPUT INPUT...   note the inputs' contents beside OUTPUT
set -euo pipefail

action=$1
output=$2
shift 2
stamp=$output.inputs

# Contents and names of the inputs, in the order given
digest=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)

case $action in
  check)
    if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
      touch "$output"
      echo "$output: inputs unchanged, stage kept"
      exit 0
    fi
    exit 1
    ;;
  record)
    echo "$digest" > "$stamp"
    ;;
  *)
    echo "same_inputs.sh: unknown action $action" >&2
    exit 2
    ;;
esac
