#!/usr/bin/env bash
# ============================================================================
# ahb_reset_runs.sh: every run of tests/ahb_reset/lsu_ahb_reset_tb.sv
# ============================================================================
#
# ahb_reset_runs.sh DIRECTORY JOBS
#
# Runs the compiled bench DIRECTORY/ahb_reset.vvp in each case below, JOBS at
# a time, with one log a run, writes one line a run (NAME PASS or NAME FAIL)
# to DIRECTORY/summary.txt, and fails if any run fails. A run passes when the
# last line of its log ahead of $finish is AHBRESET PASS.

set -u
dir=$1
jobs=${2:-4}

runs() {
  for p in $(seq 0 31); do
    echo "late_hclk_$p +case=late_hclk +powerup=$p +clk_after=$((20 + 13 * (p % 4))) +hreset_len=$((8 + (p / 4) % 4))"
  done
  for p in $(seq 0 31); do
    echo "late_state_$p +case=late_hclk +powerup=0 +state=$((p % 16)) +clk_after=$((20 + 13 * (p % 3))) +hreset_len=$((4 + 4 * (p / 16)))"
  done
  for fall in 100 1000 2300; do
    for hold in 4 8; do
      echo "cut_write_${fall}_$hold +case=cut_write +fall_ps=$fall +hold=$hold"
    done
  done
  for fall in 100 1000 2300; do
    echo "late_fall_$fall +case=late_fall +fall_ps=$fall +hold=4"
  done
  for fall in -7500 -2500 0 1250 2500 3750 5000 6250 7500 8750 10000 11250 12500 15000 17500 20000 25000; do
    echo "core_cut_$fall +case=core_cut +fall_ps=$fall"
  done
}

one() {
  local dir=$1 name=$2
  shift 2
  timeout 300 vvp -n "$dir/ahb_reset.vvp" "$@" > "$dir/$name.log" 2>&1
  if grep -v '\$finish' "$dir/$name.log" | tail -n 1 | grep -qx 'AHBRESET PASS'; then
    echo "$name PASS"
  else
    echo "$name FAIL"
  fi
}
export -f one

[ -f "$dir/ahb_reset.vvp" ] || { echo "ahb-reset: $dir/ahb_reset.vvp is missing"; exit 1; }
expected=$(runs | wc -l)
runs | xargs -P "$jobs" -L 1 bash -c 'one "$0" "$@"' "$dir" | sort > "$dir/summary.txt"

passed=$(grep -c ' PASS$' "$dir/summary.txt")
total=$(wc -l < "$dir/summary.txt")
for name in $(awk '$2 == "FAIL" {print $1}' "$dir/summary.txt"); do
  grep '^AHBRESET miss' "$dir/$name.log" | head -3 | sed "s/^/  $name: /"
done
echo "ahb-reset: $passed of $expected runs passed"
[ "$total" -eq "$expected" ] && [ "$passed" -eq "$expected" ]
