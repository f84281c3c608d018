#!/bin/sh
# ============================================================================
# signature.sh: stage input hash, rewritten only on change
# ============================================================================

# Usage: signature.sh OUTPUT SETTINGS FILE...
# Make compares dates, so OUTPUT keeps its date while the content of the
# settings and files stays the same.
set -eu

output=$1
settings=$2
shift 2

if [ $# -eq 0 ]; then
  echo "signature.sh: no input files for $output" >&2
  exit 1
fi

mkdir -p "$(dirname "$output")"
fresh=$(printf '%s\n' "$settings"; sha256sum "$@")
if [ ! -f "$output" ] || [ "$fresh" != "$(cat "$output")" ]; then
  printf '%s\n' "$fresh" > "$output"
fi
