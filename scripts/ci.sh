#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh   Continuous integration steps with a pass and fail count
# ----------------------------------------------------------------------------

set -uo pipefail

config=signoff/shikoku_idu.toml
stall_config=signoff/shikoku_idu_stall.toml
log_dir=build/ci
threads=${THREADS:-4}
mkdir -p "$log_dir"

passed=0
failed=0

# Run one step into its own log and keep its exit status
run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$log_dir/$name.status"
}

# A step fails on a non-zero exit or a SIGNOFF FAIL in its log
judge() {
  local name=$1
  local log=$log_dir/$name.log
  local status seconds
  read -r status seconds < "$log_dir/$name.status"
  if [ "$status" -eq 0 ] && ! grep -q "SIGNOFF FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), log $log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^FLOORPLAN|^SELFTEST" "$log" | tail -40 || true
}

rm -f "$log_dir"/*.status

# The sign-off configuration names the macro views without power
run macro_views make macro-power-views
judge macro_views

# The testbench and mutants need only the sources, so they run beside the flow
run signoff_rtl signoff run "$config" --only lock,design,bench,mutants,coverage --out build/signoff-ci &
rtl_job=$!

# Release 1.1 runs its bench on the patched copy of the sources
run stall_src make stall-src
judge stall_src
run signoff_stall signoff run "$stall_config" --only lock,design,bench,mutants,coverage --out build/signoff-ci-stall &
stall_job=$!

run flow make ci-flow THREADS="$threads"
judge flow
run signoff_early signoff run "$config" --early build/shikoku_idu/3_place.odb --out build/signoff-early
judge signoff_early
run floorplan openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
judge floorplan
run selftest bash scripts/check_floorplan_selftest.sh
judge selftest

wait "$rtl_job"
judge signoff_rtl
wait "$stall_job"
judge signoff_stall

echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[ "$failed" -eq 0 ]
