#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_floorplan_selftest.sh   Floorplan check against damaged inputs
# ----------------------------------------------------------------------------

set -euo pipefail

build_dir=build/shikoku_idu
placed_db=${FLOORPLAN_DB:-$build_dir/3_place.odb}
work_dir=${SELFTEST_DIR:-$build_dir/check_selftest}
openroad_run=(openroad -no_init -no_splash -exit)
mkdir -p "$work_dir"

failures=0

# The check must exit non-zero and print a FAIL line for every listed item
expect_failure() {
  local label=$1 log=$2 settings=$3
  shift 3
  if env $settings "${openroad_run[@]}" scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "SELFTEST FAIL $label: the check passed"
    failures=$((failures + 1))
    return
  fi
  for item in "$@"; do
    if ! grep -Eq "^FAIL +$item " "$log"; then
      echo "SELFTEST FAIL $label: no FAIL line for $item (see $log)"
      failures=$((failures + 1))
      return
    fi
  done
  echo "SELFTEST PASS $label: the check failed on $*"
}

# Damaged database
DAMAGE_IN=$placed_db DAMAGE_OUT=$work_dir/damaged.odb \
  "${openroad_run[@]}" tests/cases/damage_floorplan.tcl > "$work_dir/damage.log" 2>&1
expect_failure damaged_database "$work_dir/damaged.log" \
  "FLOORPLAN_DB=$work_dir/damaged.odb" macro_orientation fill_alignment

# Chain list with a reg_clk flop in a core_clk chain
chains=${SCAN_CHAINS:-$build_dir/scan_chains.txt}
tclsh tests/cases/mix_scan_domains.tcl "$chains" "$work_dir/mixed_chains.txt" > "$work_dir/mix.log" 2>&1
expect_failure mixed_domains "$work_dir/mixed.log" \
  "SCAN_CHAINS=$work_dir/mixed_chains.txt" scan_domains

# Missing scan chain list
expect_failure missing_chains "$work_dir/no_chains.log" \
  "SCAN_CHAINS=$work_dir/no_such_chains.txt" scan_chains

# Missing database
expect_failure missing_database "$work_dir/no_database.log" \
  "FLOORPLAN_DB=$work_dir/no_such.odb" database

if [ "$failures" -gt 0 ]; then
  echo "SELFTEST FAIL $failures case(s)"
  exit 1
fi
echo "SELFTEST PASS"
