#!/bin/sh
# Register macro model unit test
#
# usage: tests/unit/run_macro_model.sh [MODEL.v]
# VIU_SIM runs one four-state simulation: LIST TOP [NAME=VALUE] [+PLUSARG].

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
model=${1:-$root/sim/fakeregfile_64x64.v}
work=$root/build/unit/macro_model
mkdir -p "$work"

# refuse to run without the simulator
if [ -z "${VIU_SIM:-}" ]; then
  echo "macro model: VIU_SIM is not set, no four-state simulator to run"
  echo "macro model: FAIL"
  exit 1
fi
if [ ! -f "$model" ]; then
  echo "macro model: no model at $model"
  echo "macro model: FAIL"
  exit 1
fi

# list the sources
printf '%s\n%s\n' "$model" "$root/tests/unit/macro_model_tb.sv" > "$work/files.f"

# run and keep the log
echo "macro model: testing $model"
$VIU_SIM "$work/files.f" macro_model_tb > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

# pass only on a clean exit that printed the pass line last
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | grep -E 'MACRO MODEL (PASS|FAIL)' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "MACRO MODEL PASS" ] || grep -q 'MACRO MODEL FAIL' "$work/run.log"; then
  echo "macro model: FAIL (exit $status)"
  exit 1
fi
echo "macro model: PASS"
exit 0
