#!/usr/bin/env bash
# Execute section unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${VIU_BUILD:-$root/build/exec_unit}
sizes=${VIU_MUL_LANES:-"8 16 32"}
seed=${VIU_SEED:-1}
random_cycles=${VIU_RANDOM_CYCLES:-20000}
verilator=${VERILATOR:-verilator}
jobs=4
failures=0

# Check both simulators
# VIU_SIM runs one four-state simulation: LIST TOP [NAME=VALUE] [+PLUSARG].
if [ -z "${VIU_SIM:-}" ]; then
  echo "FAIL: VIU_SIM does not name the four-state simulator command" >&2
  exit 2
fi
read -r -a sim_command <<< "$VIU_SIM"
if ! command -v "${sim_command[0]}" > /dev/null; then
  echo "FAIL: simulator command ${sim_command[0]} not found" >&2
  exit 2
fi
if ! command -v "$verilator" > /dev/null; then
  echo "FAIL: $verilator not found" >&2
  exit 2
fi

# List the sources
sources=(
  "$root/sim/asap7_icg.v"
  "$root/rtl/viu_clock_gate.v"
  "$root/rtl/viu_mul16.v"
  "$root/rtl/viu_mul_array.v"
  "$root/rtl/viu_lane.v"
  "$root/rtl/viu_butterfly.v"
  "$root/rtl/viu_exec.v"
  "$root/tests/unit/exec_tb.sv"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL: missing source $source" >&2
    exit 2
  fi
done

mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/files.f"

# Waive the latch of the clock gate model
# The model latches the enable on purpose, as the kit's cell does.
cat > "$build/icg_model.vlt" << 'EOF'
`verilator_config
lint_off -rule LATCH -file "*/sim/asap7_icg.v"
lint_off -rule DECLFILENAME -file "*/sim/asap7_icg.v"
EOF

# Run one simulation and judge its log
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  echo "RUN  $name"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^exec_tb PASSED" "$log"; then
    echo "PASS $name: $(grep '^DONE' "$log")"
  else
    echo "FAIL $name (exit $status), log in $log"
    grep -E "MISMATCH|HOLE|Error|error|FAILED" "$log" | head -n 20
    failures=$((failures + 1))
  fi
}

# Build the two-state model of one size
build_verilator() {
  local size=$1
  "$verilator" --binary --timing -j "$jobs" --top-module exec_tb \
    -GMUL_LANES="$size" -GRANDOM_CYCLES="$random_cycles" \
    --Mdir "$build/verilator_$size" "$build/icg_model.vlt" "${sources[@]}"
}

for size in $sizes; do
  echo "SIZE MUL_LANES=$size seed=$seed"

  # Simulate in four states
  run "four_state_$size" "${sim_command[@]}" "$build/files.f" exec_tb \
    MUL_LANES="$size" RANDOM_CYCLES="$random_cycles" +seed="$seed"

  # Simulate in two states
  echo "BUILD verilator_$size"
  if build_verilator "$size" > "$build/verilator_build_$size.log" 2>&1; then
    run "verilator_$size" "$build/verilator_$size/Vexec_tb" +seed="$seed"
  else
    echo "FAIL verilator_$size build, log in $build/verilator_build_$size.log"
    grep -E "%Error|%Warning" "$build/verilator_build_$size.log" | head -n 20
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "exec unit tests: $failures failed"
  exit 1
fi
echo "exec unit tests: all passed"
