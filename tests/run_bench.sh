#!/bin/sh
# Testbench runs
#
# usage: tests/run_bench.sh [--four-state] [--only NAME] [--build DIR]
# --four-state also runs every bench run under the simulator that VIU_SIM names
# (the script adds -f LIST --top TOP and the plusargs).
# The builds and logs go to build/bench under the repository, or with --build
# to DIR (relative to the current folder), so that a copy of the tree can run
# beside the main one.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
four_state=0
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --only) shift; only=$1 ;;
    --build)
      shift
      case "$1" in
        /*) build=$1 ;;
        *) build=$(pwd)/$1 ;;
      esac ;;
    *) echo "run_bench: unknown argument $1"; exit 2 ;;
  esac
  shift
done

# runs, as sign-off takes them, each with the core clock appended last
runs="+test=workload
+test=random +seed=1
+test=random +seed=2
+test=loads,bursts
+test=multiply,overtake,pairs
+test=config,enables
+test=reset
+test=spans
+test=stores
+test=fullwidth,priority,withheld
+test=pairloads"
period=+period_ns=0.909

passed=0
failed=0
cd "$root" || exit 2
mkdir -p "$build/logs"

# record one result
result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 ($3)"
  fi
}

# judge a log: last line BENCH PASS, no failure words, clean exit
judge() {
  name=$1
  log=$2
  status=$3
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$status" -ne 0 ]; then
    result "$name" fail "exit $status"
  elif grep -q -E 'BENCH FAIL|%Error|Assertion failed|MISMATCH' "$log"; then
    result "$name" fail "$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed|MISMATCH' "$log")"
  elif [ "$last" != "BENCH PASS" ]; then
    result "$name" fail "last line: $last"
  else
    result "$name" pass
  fi
}

# check the file list against rtl/
echo "run_bench: checking tests/bench.f"
for file in rtl/*.v; do
  if ! grep -q -x "$file" tests/bench.f; then
    result "file list" fail "$file is missing from tests/bench.f"
  fi
done
while read -r file; do
  if [ ! -f "$file" ]; then
    result "file list" fail "$file does not exist"
  fi
done < tests/bench.f

# check the reference model against its worked vectors
echo "run_bench: building the model check"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module viu_model_check tb/viu_model.sv tb/viu_model_check.sv \
     --Mdir "$build/model" -o model_check > "$build/logs/model_build.log" 2>&1; then
  timeout 60 "$build/model/model_check" > "$build/logs/model_check.log" 2>&1
  judge "model check" "$build/logs/model_check.log" $?
else
  result "model check" fail "build failed, see $build/logs/model_build.log"
fi

# build the bench as sign-off does
echo "run_bench: building the bench"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --top-module leeward_viu_tb -f tests/bench.f --Mdir "$build/verilator" -o bench \
     > "$build/logs/bench_build.log" 2>&1; then
  result "bench build" fail "see $build/logs/bench_build.log"
  echo "$passed passed, $failed failed"
  exit 1
fi
echo "run_bench: built in $(($(date +%s) - start)) s"

# run every entry
total=0
matched=0
echo "$runs" > "$build/logs/runs.txt"
while IFS= read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  matched=1
  log="$build/logs/$(echo "$name" | tr '=,' '__').log"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 60 "$build/verilator/bench" $args $period > "$log" 2>&1
  status=$?
  took=$((($(date +%s%N) - begin) / 1000000))
  total=$((total + took))
  grep '^FIGURE' "$log" | sed "s/^/  $name: /"
  judge "$name (${took} ms)" "$log" $status
done < "$build/logs/runs.txt"
echo "run_bench: bench runs took $total ms together"
if [ -n "$only" ] && [ $matched -eq 0 ]; then
  result "$only" fail "no such run"
fi

# the same runs in four states
if [ $four_state -eq 1 ]; then
  if [ -z "${VIU_SIM:-}" ]; then
    result "four-state runs" fail "VIU_SIM is not set"
  else
    while IFS= read -r args; do
      name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
      if [ -n "$only" ] && [ "$only" != "$name" ]; then
        continue
      fi
      log="$build/logs/four_$(echo "$name" | tr '=,' '__').log"
      # shellcheck disable=SC2086
      timeout 300 $VIU_SIM tests/bench.f leeward_viu_tb $args $period > "$log" 2>&1
      judge "$name in four states" "$log" $?
    done < "$build/logs/runs.txt"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
