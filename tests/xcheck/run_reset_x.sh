#!/bin/bash
# Four-state reset check and its planted fault

set -euo pipefail

cd "$(dirname "$0")/../.."
: "${VIU_SIM:?VIU_SIM must name the four-state simulator command}"

build=build/xcheck
rm -rf "$build"
mkdir -p "$build"

# List the sources of one copy of the RTL
file_list() {
  local rtl=$1
  local list=$2
  ls "$rtl"/*.v > "$list"
  echo sim/fakeregfile_64x64.v >> "$list"
  echo sim/asap7_icg.v >> "$list"
  echo tests/xcheck/reset_x_tb.sv >> "$list"
}

# Run the check on one copy and report whether it passed
run_check() {
  local name=$1
  local list=$2
  local log=$build/$name.log
  echo "reset_x: running on $name"
  if timeout 600 $VIU_SIM "$list" reset_x_tb > "$log" 2>&1 && grep -q "reset_x: PASS" "$log"; then
    echo "reset_x: $name passed"
    return 0
  fi
  grep "reset_x:" "$log" | tail -5 || true
  echo "reset_x: $name failed, log in $log"
  return 1
}

# Check the design as it stands
file_list rtl "$build/clean.f"
run_check clean "$build/clean.f"

# Plant the fault: accumulator clock gates that ignore the reset
mkdir -p "$build/faulted"
cp -r rtl "$build/faulted/rtl"
patch -s -d "$build/faulted" -p1 < tests/xcheck/accumulator_gate_without_reset.patch
file_list "$build/faulted/rtl" "$build/faulted.f"
if run_check faulted "$build/faulted.f"; then
  echo "reset_x: the planted fault was not caught"
  exit 1
fi
echo "reset_x: planted fault caught"
echo "2 passed, 0 failed"
