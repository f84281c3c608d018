#!/usr/bin/env bash
# ============================================================================
# check.sh: build and run one Murphi model in its configurations
# ============================================================================

set -uo pipefail

# The verifier runs of one model share $seconds of wall time, and an error,
# a missing tool, an unknown constant or a time-out fails the model.

model=$1
seconds=$2
threads=$3
outdir=$4
shift 4

source_file=$(dirname "$0")/$model.m
mkdir -p "$outdir"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $model: $tool is not installed (rumur comes with the Debian package rumur)"
    exit 1
  fi
done

spent=0
failed=0
printf '%-24s %12s %10s %10s  %s\n' "run" "states" "rules" "seconds" "result"

# each run is NAME:CONSTANT=VALUE,...
for run in "$@"; do
  name=${run%%:*}
  settings=${run#*:}
  base=$outdir/${model}_$name

  # constants of this configuration
  cp "$source_file" "$base.m"
  for pair in ${settings//,/ }; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -Eq "^ *$key *: *[0-9]+;" "$base.m"; then
      echo "FAIL $model $name: $model.m has no constant $key"
      exit 1
    fi
    sed -Ei "s/^( *$key *: *)[0-9]+;/\1$value;/" "$base.m"
  done

  # verifier
  if ! rumur --threads "$threads" --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
    echo "FAIL $model $name: rumur did not translate the model, see $base.rumur.log"
    exit 1
  fi
  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "FAIL $model $name: the verifier did not compile, see $base.cc.log"
    exit 1
  fi

  left=$((seconds - spent))
  if [ "$left" -le 0 ]; then
    echo "FAIL $model $name: no time left of the $seconds s limit"
    failed=1
    break
  fi
  start=$(date +%s)
  timeout "$left" "$base" > "$base.log" 2>&1
  status=$?
  took=$(( $(date +%s) - start ))
  spent=$((spent + took))

  # the summary line reads "N states, M rules fired in T s"
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -1)
  states=$(echo "$summary" | awk '{print $1}')
  rules=$(echo "$summary" | awk '{print $3}')

  if [ "$status" -eq 124 ]; then
    result="FAIL time-out"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$base.log"; then
    message=$(grep -A2 "error trace for the error" "$base.log" | sed -n 3p | sed 's/^[[:space:]]*//')
    result="FAIL ${message:-verifier exit $status}, trace in $base.log"
    failed=1
  else
    result="pass"
  fi
  printf '%-24s %12s %10s %10s  %s\n' "$model $name" "${states:-?}" "${rules:-?}" "$took" "$result"
done

echo "$model: $spent s of $seconds s"
if [ "$failed" -ne 0 ]; then
  echo "FAIL $model"
  exit 1
fi
echo "PASS $model"
