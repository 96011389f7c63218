#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# queue_size_selftest.sh   Rejected queue sizes in synthesis and Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

work_dir=build/tb_work/queue_size_selftest
rejected_sizes="11 13 33"
accepted_size=12

while [ $# -gt 0 ]; do
  case $1 in
    --work) [ $# -ge 2 ] || { echo "usage: scripts/queue_size_selftest.sh [--work DIR]"; exit 2; }
            work_dir=$2; shift 2 ;;
    *)      echo "unknown argument $1"; exit 2 ;;
  esac
done

failures=0

result() {
  local status=$1 name=$2
  shift 2
  echo "SELFTEST $status $name: $*"
  if [ "$status" = FAIL ]; then
    failures=$((failures + 1))
  fi
}

finish() {
  if [ $failures -gt 0 ]; then
    echo "QUEUE SIZE SELFTEST FAIL $failures case(s) failed"
    exit 1
  fi
  echo "QUEUE SIZE SELFTEST PASS"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

package=rtl/idu_pkg.sv
size_line="^( *localparam int QUEUE_ENTRIES_DEFAULT *= *)[0-9]+;"
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
size_check=queue_entries_must_be_even_within_12_to_32

for tool in yosys iverilog python3 sed grep; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    result FAIL input "$tool not found on the path"
  fi
done
if [ "$(grep -cE "$size_line" $package 2> /dev/null)" != 1 ]; then
  result FAIL input "$package has no single 'localparam int QUEUE_ENTRIES_DEFAULT = N;' line to set"
fi

# The clock-gate cell and the macros resolve through their Liberty, as in
# flow/synth.tcl
libraries=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
macro_list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || result FAIL input "design.json names no macros"
for macro in $macro_list; do
  libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
  if [ ! -f "$library" ]; then
    result FAIL input "missing $library"
  fi
done
[ $failures -eq 0 ] || finish

other_files=()
for file in rtl/*.sv; do
  if [ "$file" != "$package" ]; then
    other_files+=("$file")
  fi
done

rm -rf "$work_dir"
mkdir -p "$work_dir"

# Package copy with the given size, in a folder of its own so that it keeps
# the package's file name for the Icarus replacement
package_copy() {
  local size=$1
  mkdir -p "$work_dir/entries_$size"
  sed -E "s/$size_line/\1$size;/" $package > "$work_dir/entries_$size/idu_pkg.sv"
  grep -qE "^ *localparam int QUEUE_ENTRIES_DEFAULT *= *$size;" "$work_dir/entries_$size/idu_pkg.sv"
}

# Yosys read of the RTL with the read_slang options of flow/synth.tcl
synth_read() {
  local size=$1
  yosys -q -l "$work_dir/entries_$size/synth_read.log" \
    -p "read_liberty -lib ${libraries[*]}" \
    -p "read_slang --keep-hierarchy --ignore-assertions --top shikoku_idu $work_dir/entries_$size/idu_pkg.sv ${other_files[*]}" \
    > /dev/null 2>&1
}

# ============================================================================
# Accepted size
# ============================================================================

# The same read must pass at the accepted size, or a failure below could come
# from the read itself
if ! package_copy $accepted_size; then
  result FAIL "synth_size_$accepted_size" "the queue size could not be set in the copy of $package"
elif synth_read $accepted_size; then
  result PASS "synth_size_$accepted_size" "read_slang elaborated the RTL"
else
  result FAIL "synth_size_$accepted_size" "read_slang failed at an accepted size, log $work_dir/entries_$accepted_size/synth_read.log"
fi
[ $failures -eq 0 ] || finish

# ============================================================================
# Rejected sizes
# ============================================================================

for size in $rejected_sizes; do
  if ! package_copy "$size"; then
    result FAIL "size_$size" "the queue size could not be set in the copy of $package"
    continue
  fi

  log=$work_dir/entries_$size/synth_read.log
  if synth_read "$size"; then
    result FAIL "synth_size_$size" "read_slang passed at $size entries"
  elif ! grep -q "\$fatal encountered: QUEUE_ENTRIES is $size," "$log"; then
    result FAIL "synth_size_$size" "read_slang failed without the queue size check, log $log"
  else
    result PASS "synth_size_$size" "$(grep -m1 -o "\$fatal encountered: .*" "$log")"
  fi

  log=$work_dir/entries_$size/xprop.log
  if bash scripts/xprop_check.sh --work "$work_dir/entries_$size/xprop" \
       --replace "$work_dir/entries_$size/idu_pkg.sv" > "$log" 2>&1; then
    result FAIL "icarus_size_$size" "the four-state check passed at $size entries"
  elif ! grep -qE "^FAIL +compile " "$log" || ! grep -q "Unknown module type: $size_check" "$log"; then
    result FAIL "icarus_size_$size" "the Icarus compile did not stop on the queue size check, log $log"
  else
    result PASS "icarus_size_$size" "$(grep -m1 -oE "error: Unknown module type: $size_check" "$log")"
  fi
done

finish
