#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# review_faults.sh   Review findings' runs and checks on planted faults
# ----------------------------------------------------------------------------

set -uo pipefail

rows_file=tests/cases/review_faults/rows.txt
work_dir=build/review_faults
placed_db=build/shikoku_idu/3_place.odb
jobs=2
only=""
build_seconds=900
run_seconds=120
check_seconds=900
source_root=.

usage() {
  echo "usage: scripts/review_faults.sh [--rows FILE] [--work DIR] [--db PLACED.odb] [--jobs N] [--only \"R3 S2\"] [--root DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rows) [ $# -ge 2 ] || usage; rows_file=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work_dir=$2; shift 2 ;;
    --db)   [ $# -ge 2 ] || usage; placed_db=$2; shift 2 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    --only) [ $# -ge 2 ] || usage; only=$2; shift 2 ;;
    --root) [ $# -ge 2 ] || usage; source_root=${2%/}; shift 2 ;;
    *)      echo "unknown argument $1"; usage ;;
  esac
done

failures=0
caught=0
started=$SECONDS

item() {
  local status=$1
  shift
  echo "$status $*"
  if [ "$status" = FAIL ]; then
    failures=$((failures + 1))
  fi
}

finish() {
  local elapsed=$((SECONDS - started))
  if [ $failures -gt 0 ]; then
    echo "REVIEW FAULTS FAIL $failures item(s) failed, $caught row(s) caught, $elapsed s"
    exit 1
  fi
  echo "REVIEW FAULTS PASS $caught row(s) caught, $elapsed s"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  item FAIL input: "jobs '$jobs' is not a positive count"
fi
for tool in verilator patch python3 timeout make grep sed; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    item FAIL input: "$tool not found on the path"
  fi
done
for input in design.json "$rows_file"; do
  if [ ! -f "$input" ]; then
    item FAIL input: "missing $input"
  fi
done
[ $failures -eq 0 ] || finish

# The sources named in design.json are copied from below the source root,
# which holds rtl/, tb/ and model/ in the same layout (a patched copy of them)
in_root() {
  if [ "$source_root" = . ]; then
    echo "$1"
  else
    echo "$source_root/$1"
  fi
}

json() {
  python3 -c "import json, sys; data = json.load(open('design.json')); $1"
}

design_list=$(json 'print("\n".join(data["files"]))') \
  || item FAIL input: "design.json has no readable file list"
bench_list=$(json 'print("\n".join(data["bench"]["files"]))') \
  || item FAIL input: "design.json has no readable bench file list"
bench_top=$(json 'print(data["bench"]["top"])') \
  || item FAIL input: "design.json names no bench top"
plusargs_list=$(json 'print("\n".join(" ".join(entry.split()) for entry in data["bench"]["plusargs"]))') \
  || item FAIL input: "design.json has no readable plusargs list"
period_ns=$(json 'print(data["clocks"][0]["period_ns"])') \
  || item FAIL input: "design.json gives no clock period"
[ $failures -eq 0 ] || finish

mapfile -t design_files <<< "$design_list"
mapfile -t bench_files <<< "$bench_list"
mapfile -t source_folders < <(printf "%s\n" "${design_files[@]}" "${bench_files[@]}" | cut -d/ -f1 | sort -u)
for file in "${design_files[@]}" "${bench_files[@]}"; do
  if [ ! -f "$(in_root "$file")" ]; then
    item FAIL input: "missing $(in_root "$file"), named in design.json"
  fi
done
if ! compgen -G "$(in_root rtl/macros)/*.sv" > /dev/null; then
  item FAIL input: "no macro models in $(in_root rtl/macros)"
fi

# Rows file, one entry a line:
#   run NAME ARGS...             a bench run and its plusargs
#   row ID PATCH RUN...          a patch to the sources and its covering runs
#   check ID SCRIPT CHECK ITEM   a damage script for the placed database, and
#                                the project check and item that must fail
fault_dir=$(dirname "$rows_file")
declare -A run_args
declare -A row_kind
declare -A row_fault
declare -A row_runs
declare -A row_check
declare -A row_item
row_order=()
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  line=${line%%#*}
  read -r -a fields <<< "$line"
  [ ${#fields[@]} -gt 0 ] || continue
  case ${fields[0]} in
    run)
      if [ ${#fields[@]} -lt 3 ]; then
        item FAIL input: "$rows_file:$line_number: a run needs a name and arguments"
        continue
      fi
      args="${fields[*]:2}"
      if ! grep -qxF -- "$args" <<< "$plusargs_list"; then
        item FAIL input: "$rows_file:$line_number: '$args' is not in design.json's plusargs"
      fi
      run_args[${fields[1]}]=$args
      ;;
    row|check)
      if [ ${#fields[@]} -lt 4 ] || { [ "${fields[0]}" = check ] && [ ${#fields[@]} -ne 5 ]; }; then
        item FAIL input: "$rows_file:$line_number: cannot parse '$line'"
        continue
      fi
      if [ -n "${row_fault[${fields[1]}]+set}" ]; then
        item FAIL input: "$rows_file:$line_number: row ${fields[1]} given twice"
        continue
      fi
      row_order+=("${fields[1]}")
      row_kind[${fields[1]}]=${fields[0]}
      row_fault[${fields[1]}]=${fields[2]}
      if [ "${fields[0]}" = row ]; then
        row_runs[${fields[1]}]="${fields[*]:3}"
      else
        row_check[${fields[1]}]=${fields[3]}
        row_item[${fields[1]}]=${fields[4]}
        if [ "${fields[3]}" != floorplan ] && [ "${fields[3]}" != clock ]; then
          item FAIL input: "$rows_file:$line_number: unknown check ${fields[3]} (floorplan or clock)"
        fi
      fi
      ;;
    *)
      item FAIL input: "$rows_file:$line_number: cannot parse '$line'"
      ;;
  esac
done < "$rows_file"

selected=()
for row in "${row_order[@]}"; do
  if [ -z "$only" ] || grep -qw -- "$row" <<< "$only"; then
    selected+=("$row")
  fi
done
for row in $only; do
  if [ -z "${row_fault[$row]+set}" ]; then
    item FAIL input: "row $row is not in $rows_file"
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  item FAIL input: "no row to run in $rows_file"
fi

needed_runs=()
needed_checks=()
for row in "${selected[@]}"; do
  if [ ! -f "$fault_dir/${row_fault[$row]}" ]; then
    item FAIL input: "row $row: missing $fault_dir/${row_fault[$row]}"
  fi
  if [ "${row_kind[$row]}" = check ]; then
    key="${row_check[$row]} ${row_item[$row]}"
    printf "%s\n" "${needed_checks[@]}" | grep -qxF -- "$key" || needed_checks+=("$key")
    continue
  fi
  for run in ${row_runs[$row]}; do
    if [ -z "${run_args[$run]+set}" ]; then
      item FAIL input: "row $row: run $run is not defined in $rows_file"
    elif ! printf "%s\n" "${needed_runs[@]}" | grep -qxF -- "$run"; then
      needed_runs+=("$run")
    fi
  done
done
if [ ${#needed_checks[@]} -gt 0 ]; then
  if ! command -v openroad > /dev/null 2>&1; then
    item FAIL input: "openroad not found on the path"
  fi
  if [ ! -f "$placed_db" ]; then
    item FAIL input: "missing $placed_db, the placed database that the check rows damage (make place)"
  fi
fi
[ $failures -eq 0 ] || finish
roots=""
if [ "$source_root" != . ]; then
  roots="; sources from $source_root"
fi
echo "$(verilator --version | head -1); ${#selected[@]} row(s); runs: ${needed_runs[*]:-none}; checks on $placed_db: ${#needed_checks[@]}$roots"

mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)

# ============================================================================
# Bench: copy, build and run
# ============================================================================

# The kit's clock-gate model is built from primitives that Verilator cannot
# take, so the gate is modelled here as the kit cell behaves: the enable is
# latched while the clock is low.
cat > "$work_dir/clock_gate_cell.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

copy_sources() {
  local case_dir=$1
  rm -rf "$case_dir"
  mkdir -p "$case_dir/src"
  for folder in "${source_folders[@]}"; do
    cp -r "$(in_root "$folder")" "$case_dir/src/"
  done
}

# The RTL assertions are left out (--no-assert), so that a fault must be
# caught by the bench's own checks. This drops the bench's concurrent forms
# of the port rules too, whose procedural forms stay. The runs are short, so
# the C++ is compiled without optimization to save build time.
build_bench() {
  local case_dir=$1
  local sources=()
  local file
  for file in "${design_files[@]}" "${bench_files[@]}"; do
    sources+=("$case_dir/src/$file")
  done
  timeout $build_seconds verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --no-assert \
    -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$case_dir/obj" -o bench --top-module "$bench_top" \
    "$work_dir/clock_gate_cell.sv" "$case_dir"/src/rtl/macros/*.sv "${sources[@]}" > "$case_dir/build.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && [ -x "$case_dir/obj/bench" ]
}

# Sets outcome (pass, fail or broken) and message
run_bench() {
  local case_dir=$1 run=$2
  local log=$case_dir/$run.log
  local status
  # shellcheck disable=SC2086
  timeout $run_seconds "$case_dir/obj/bench" +verilator+seed+1 ${run_args[$run]} +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  message=$(grep -E "^BENCH FAIL" "$log" | grep -vE "^BENCH FAIL [0-9]+ errors$" | head -1 | sed -E 's/^BENCH FAIL //')
  if [ -z "$message" ]; then
    message=$(grep -E "^BENCH FAIL" "$log" | head -1 | sed -E 's/^BENCH FAIL //')
  fi
  if [ $status -eq 124 ]; then
    outcome=broken
    message="no verdict within $run_seconds s, log $log"
  elif [ -n "$message" ]; then
    outcome=fail
  elif [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "%Error" "$log"; then
    outcome=pass
    message=""
  else
    outcome=broken
    message="exit $status without a verdict, log $log"
  fi
}

# ============================================================================
# Project checks on a placed database
# ============================================================================

# Sets outcome (pass, fail or broken) and message for one item of a check.
# The clock report's item is its list of 30 macro clock pins: the count and
# an arrival at each. Its skew and insertion items are not judged, because
# a placed database has no tree.
run_check() {
  local check=$1 check_item=$2 database=$3 log=$4
  local status
  case $check in
    floorplan)
      FLOORPLAN_DB=$database timeout $check_seconds \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
      status=$?
      message=$(grep -E "^(PASS|FAIL) +$check_item " "$log" | head -1 | sed -E "s/^(PASS|FAIL) +$check_item +//")
      if [ $status -eq 124 ] || ! grep -qE "^FLOORPLAN (PASS|FAIL)" "$log"; then
        outcome=broken
        message="no verdict from the floorplan check (exit $status), log $log"
      elif grep -qE "^FAIL +$check_item " "$log"; then
        outcome=fail
      elif grep -qE "^PASS +$check_item " "$log"; then
        outcome=pass
      else
        outcome=broken
        message="no line for $check_item, log $log"
      fi
      ;;
    clock)
      CLOCK_DB=$database BUILD_DIR=${BUILD_DIR:-build/shikoku_idu} timeout $check_seconds \
        openroad -no_init -no_splash -exit -threads "$jobs" scripts/clock_report.tcl > "$log" 2>&1
      status=$?
      message=$(grep -E "^CLOCK FAIL .*(macro clock pins found|has no clock arrival)" "$log" | head -1 | sed -E 's/^CLOCK FAIL //')
      if [ $status -eq 124 ] || ! grep -qE "^CLOCK (PASS|FAIL)" "$log" \
         || ! grep -qE "^core_clk on .* [0-9]+ macro clock pins" "$log"; then
        outcome=broken
        message="no pin list or verdict from the clock report (exit $status), log $log"
      elif [ -n "$message" ]; then
        outcome=fail
      else
        outcome=pass
        message=$(grep -oE "[0-9]+ macro clock pins" "$log" | head -1)
      fi
      ;;
  esac
}

# ============================================================================
# Clean sources and database: every covering run and item must pass
# ============================================================================

declare -A clean_outcome

if [ ${#needed_runs[@]} -gt 0 ]; then
  clean_dir=$work_dir/clean
  copy_sources "$clean_dir"
  if ! build_bench "$clean_dir"; then
    item FAIL clean: "bench build failed, log $clean_dir/build.log"
    grep -E "%Error" "$clean_dir/build.log" | head -5 | cut -c1-160 | sed 's/^/      /'
    finish
  fi
  for run in "${needed_runs[@]}"; do
    run_bench "$clean_dir" "$run"
    clean_outcome[$run]=$outcome
    if [ "$outcome" = pass ]; then
      item PASS clean: "$run passed on the clean RTL"
    else
      item FAIL clean: "$run did not pass on the clean RTL ($message)"
    fi
  done
fi

for key in "${needed_checks[@]}"; do
  read -r check check_item <<< "$key"
  mkdir -p "$work_dir/clean_checks"
  run_check "$check" "$check_item" "$placed_db" "$work_dir/clean_checks/${check}_$check_item.log"
  clean_outcome[$key]=$outcome
  if [ "$outcome" = pass ]; then
    item PASS clean: "$check item $check_item passed on $placed_db ($message)"
  else
    item FAIL clean: "$check item $check_item did not pass on $placed_db ($message)"
  fi
done

# ============================================================================
# One planted fault per row
# ============================================================================

for row in "${selected[@]}"; do
  fault_file=$(realpath "$fault_dir/${row_fault[$row]}")
  case_dir=$work_dir/$row

  # Damaged database, then the check
  if [ "${row_kind[$row]}" = check ]; then
    key="${row_check[$row]} ${row_item[$row]}"
    if [ "${clean_outcome[$key]}" != pass ]; then
      item FAIL "$row:" "not judged, ${row_check[$row]} item ${row_item[$row]} did not pass on the clean database"
      continue
    fi
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
    if ! DAMAGE_IN=$placed_db DAMAGE_OUT=$case_dir/damaged.odb timeout $check_seconds \
         openroad -no_init -no_splash -exit "$fault_file" > "$case_dir/damage.log" 2>&1 \
       || [ ! -f "$case_dir/damaged.odb" ]; then
      item FAIL "$row:" "${row_fault[$row]} wrote no damaged database, log $case_dir/damage.log"
      continue
    fi
    run_check "${row_check[$row]}" "${row_item[$row]}" "$case_dir/damaged.odb" "$case_dir/check.log"
    case $outcome in
      fail)
        caught=$((caught + 1))
        item PASS "$row:" "${row_check[$row]} item ${row_item[$row]} failed on the fault ($message)"
        ;;
      pass)
        item FAIL "$row:" "${row_check[$row]} item ${row_item[$row]} passed on the fault"
        ;;
      *)
        item FAIL "$row:" "no verdict on the fault ($message)"
        ;;
    esac
    continue
  fi

  # A run that fails on the clean RTL shows nothing about the fault
  unclean=()
  for run in ${row_runs[$row]}; do
    [ "${clean_outcome[$run]}" = pass ] || unclean+=("$run")
  done
  if [ ${#unclean[@]} -gt 0 ]; then
    item FAIL "$row:" "not judged, ${unclean[*]} did not pass on the clean RTL"
    continue
  fi

  # Patched sources, then the covering runs
  copy_sources "$case_dir"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$case_dir/src" -i "$fault_file" \
       > "$case_dir/patch.log" 2>&1; then
    item FAIL "$row:" "${row_fault[$row]} does not apply ($(grep -v "^patching file" "$case_dir/patch.log" | head -1))"
    continue
  fi
  if ! build_bench "$case_dir"; then
    item FAIL "$row:" "bench build failed on the fault, log $case_dir/build.log"
    grep -E "%Error" "$case_dir/build.log" | head -5 | cut -c1-160 | sed 's/^/      /'
    continue
  fi

  first_run=""
  first_message=""
  also_failed=()
  passed=()
  broken=()
  for run in ${row_runs[$row]}; do
    run_bench "$case_dir" "$run"
    case $outcome in
      fail)
        if [ -z "$first_run" ]; then
          first_run=$run
          first_message=$message
        else
          also_failed+=("$run")
        fi
        ;;
      pass)   passed+=("$run") ;;
      broken) broken+=("$run: $message") ;;
    esac
  done

  notes=""
  [ ${#also_failed[@]} -eq 0 ] || notes="$notes; also failed: ${also_failed[*]}"
  [ ${#passed[@]} -eq 0 ]      || notes="$notes; passed: ${passed[*]}"
  if [ ${#broken[@]} -gt 0 ]; then
    item FAIL "$row:" "no verdict on the fault from ${broken[*]}"
  elif [ -z "$first_run" ]; then
    item FAIL "$row:" "${passed[*]} passed on the fault"
  else
    caught=$((caught + 1))
    item PASS "$row:" "$first_run failed on the fault ($first_message)$notes"
  fi
done

finish
