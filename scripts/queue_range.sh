#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# queue_range.sh   Stream cycles across the accepted queue sizes
# ----------------------------------------------------------------------------

set -uo pipefail

sizes="12 16 32"
limit=520
work_dir=build/tb_work/queue_range
jobs=3
build_seconds=900
run_seconds=120
source_root=.
latency_limit=

usage() {
  echo "usage: scripts/queue_range.sh [--sizes \"12 16 32\"] [--limit CYCLES] [--work DIR] [--jobs N] [--root DIR] [--latency CYCLES]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --sizes) [ $# -ge 2 ] || usage; sizes=$2; shift 2 ;;
    --limit) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    --work)  [ $# -ge 2 ] || usage; work_dir=$2; shift 2 ;;
    --jobs)  [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    --root)  [ $# -ge 2 ] || usage; source_root=${2%/}; shift 2 ;;
    --latency) [ $# -ge 2 ] || usage; latency_limit=$2; shift 2 ;;
    *)       echo "unknown argument $1"; usage ;;
  esac
done

failures=0

item() {
  local status=$1 name=$2
  shift 2
  printf "%-5s %-12s %s\n" "$status" "$name" "$*"
  if [ "$status" = FAIL ]; then
    failures=$((failures + 1))
  fi
}

finish() {
  if [ $failures -gt 0 ]; then
    echo "QUEUE RANGE FAIL $failures item(s) failed"
    exit 1
  fi
  echo "QUEUE RANGE PASS"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

# Sources named in design.json are read below the source root, which holds
# rtl/, tb/ and model/ in the same layout (a patched copy of them)
in_root() {
  if [ "$source_root" = . ]; then
    echo "$1"
  else
    echo "$source_root/$1"
  fi
}

package=rtl/idu_pkg.sv
size_line="^( *localparam int QUEUE_ENTRIES_DEFAULT *= *)[0-9]+;"

if ! [[ $limit =~ ^[0-9]+$ ]]; then
  item FAIL input "limit '$limit' is not a cycle count"
fi
if [ -n "$latency_limit" ] && ! [[ $latency_limit =~ ^[0-9]+$ ]]; then
  item FAIL input "latency limit '$latency_limit' is not a cycle count"
fi
if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  item FAIL input "jobs '$jobs' is not a positive count"
fi
if [ -z "${sizes// /}" ]; then
  item FAIL input "no queue size given"
fi
for size in $sizes; do
  if ! [[ $size =~ ^[0-9]+$ ]]; then
    item FAIL input "queue size '$size' is not a number"
  fi
done
for tool in verilator make python3 timeout sed grep; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    item FAIL input "$tool not found on the path"
  fi
done
if [ ! -d "$source_root" ]; then
  item FAIL input "source root $source_root is not a folder"
fi
for input in design.json "$(in_root $package)"; do
  if [ ! -f "$input" ]; then
    item FAIL input "missing $input"
  fi
done
[ $failures -eq 0 ] || finish

if [ "$(grep -cE "$size_line" "$(in_root $package)")" != 1 ]; then
  item FAIL input "$(in_root $package) has no single 'localparam int QUEUE_ENTRIES_DEFAULT = N;' line to set"
fi

# Design files, then the bench files, in design.json order
design_list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || item FAIL input "design.json has no readable file list"
bench_list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
  || item FAIL input "design.json has no readable bench file list"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
  || item FAIL input "design.json names no bench top"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || item FAIL input "design.json gives no clock period"
[ $failures -eq 0 ] || finish

mapfile -t design_files <<< "$design_list"
mapfile -t bench_files <<< "$bench_list"
macro_models=("$(in_root rtl/macros)"/*.sv)
for file in "${design_files[@]}" "${bench_files[@]}"; do
  if [ ! -f "$(in_root "$file")" ]; then
    item FAIL input "missing $(in_root "$file"), named in design.json"
  fi
done
if [ ! -f "${macro_models[0]}" ]; then
  item FAIL input "no macro models in $(in_root rtl/macros)"
fi
if ! printf "%s\n" "${design_files[@]}" | grep -qx "$package"; then
  item FAIL input "$package is not among the design files"
fi
[ $failures -eq 0 ] || finish
bench_sources=()
for file in "${bench_files[@]}"; do
  bench_sources+=("$(in_root "$file")")
done
extras=""
if [ -n "$latency_limit" ]; then
  extras=", latency limit $latency_limit cycles"
fi
if [ "$source_root" != . ]; then
  extras="$extras, sources from $source_root"
fi
item PASS input "$(verilator --version | head -1), ${#design_files[@]} design files, ${#bench_files[@]} bench files, sizes $sizes, limit $limit cycles$extras"

# ============================================================================
# One build and one stream run per size
# ============================================================================

# The kit's clock-gate model is built from primitives that Verilator cannot
# take, so the gate is modelled here as the kit cell behaves: the enable is
# latched while the clock is low.
mkdir -p "$work_dir"
cat > "$work_dir/clock_gate_cell.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

for size in $sizes; do
  size_dir=$work_dir/entries_$size
  rm -rf "$size_dir"
  mkdir -p "$size_dir"

  # The design's package with the queue size set, in place of rtl/idu_pkg.sv
  sed -E "s/$size_line/\1$size;/" "$(in_root $package)" > "$size_dir/idu_pkg.sv"
  if ! grep -qE "^ *localparam int QUEUE_ENTRIES_DEFAULT *= *$size;" "$size_dir/idu_pkg.sv"; then
    item FAIL "entries $size" "the queue size could not be set in the copy of $(in_root $package)"
    continue
  fi
  sources=()
  for file in "${design_files[@]}"; do
    if [ "$file" = "$package" ]; then
      sources+=("$size_dir/idu_pkg.sv")
    else
      sources+=("$(in_root "$file")")
    fi
  done

  # Warnings stay non-fatal, as in the sign-off bench build, so a rejected
  # size has to stop the build through the RTL's own check. The runs are
  # short, so the C++ is compiled without optimization to save build time.
  build_log=$size_dir/build.log
  start=$SECONDS
  timeout $build_seconds verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$size_dir/obj" -o bench --top-module "$bench_top" \
    "$work_dir/clock_gate_cell.sv" "${macro_models[@]}" "${sources[@]}" "${bench_sources[@]}" > "$build_log" 2>&1
  build_status=$?
  build_time=$((SECONDS - start))
  if [ $build_status -eq 124 ]; then
    item FAIL "entries $size" "build passed $build_seconds s, log $build_log"
    continue
  elif [ $build_status -ne 0 ] || [ ! -x "$size_dir/obj/bench" ]; then
    item FAIL "entries $size" "build failed (exit $build_status) after $build_time s, log $build_log"
    grep -E "%Error" "$build_log" | head -5 | cut -c1-160 | sed 's/^/      /'
    continue
  fi

  run_log=$size_dir/workload.log
  start=$SECONDS
  timeout $run_seconds "$size_dir/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period_ns" > "$run_log" 2>&1
  run_status=$?
  run_time=$((SECONDS - start))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$run_log" | tail -1)
  figure=$(grep -E "^FIGURE stream_cycles" "$run_log" | tail -1)
  cycles=$(sed -nE "s/^FIGURE stream_cycles ([0-9]+)$/\1/p" <<< "$figure")
  grep -E "^stream of" "$run_log" | sed 's/^/      /'
  if [ $run_status -eq 124 ]; then
    item FAIL "entries $size" "run passed $run_seconds s, log $run_log"
  elif [ -z "$figure" ]; then
    item FAIL "entries $size" "no 'FIGURE stream_cycles' line, exit $run_status, ${verdict:-no verdict}, log $run_log"
  elif [ -z "$cycles" ]; then
    item FAIL "entries $size" "cannot parse '$figure', log $run_log"
  elif [ "$cycles" -gt "$limit" ]; then
    item FAIL "entries $size" "$cycles cycles, over the limit of $limit"
  elif [ "$verdict" != "BENCH PASS" ] || [ $run_status -ne 0 ] || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$run_log"; then
    item FAIL "entries $size" "$cycles cycles, but the run failed its checks (exit $run_status, ${verdict:-no verdict}), log $run_log"
  else
    item PASS "entries $size" "$cycles cycles, limit $limit (build $build_time s, run $run_time s)"
  fi

  # Acceptance to issue on an idle unit, when a limit is given
  [ -n "$latency_limit" ] || continue
  run_log=$size_dir/latency.log
  start=$SECONDS
  timeout $run_seconds "$size_dir/obj/bench" +verilator+seed+1 +test=latency +period_ns="$period_ns" > "$run_log" 2>&1
  run_status=$?
  run_time=$((SECONDS - start))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$run_log" | tail -1)
  figure=$(grep -E "^FIGURE issue_latency_cycles" "$run_log" | tail -1)
  cycles=$(sed -nE "s/^FIGURE issue_latency_cycles ([0-9]+)$/\1/p" <<< "$figure")
  if [ $run_status -eq 124 ]; then
    item FAIL "latency $size" "run passed $run_seconds s, log $run_log"
  elif [ -z "$figure" ]; then
    item FAIL "latency $size" "no 'FIGURE issue_latency_cycles' line, exit $run_status, ${verdict:-no verdict}, log $run_log"
  elif [ -z "$cycles" ]; then
    item FAIL "latency $size" "cannot parse '$figure', log $run_log"
  elif [ "$cycles" -gt "$latency_limit" ]; then
    item FAIL "latency $size" "$cycles cycles, over the limit of $latency_limit"
  elif [ "$verdict" != "BENCH PASS" ] || [ $run_status -ne 0 ] || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$run_log"; then
    item FAIL "latency $size" "$cycles cycles, but the run failed its checks (exit $run_status, ${verdict:-no verdict}), log $run_log"
  else
    item PASS "latency $size" "$cycles cycles, limit $latency_limit (run $run_time s)"
  fi
done

finish
