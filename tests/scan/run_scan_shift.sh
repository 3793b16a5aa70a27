#!/bin/bash
# Scan shift check on a netlist

set -uo pipefail

cd "$(dirname "$0")/../.."

netlist=${1:-build/scan_shift/4_3_place.v}
record=${SCAN_RECORD:-build/flow/results}
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
threads=${SCAN_THREADS:-4}
build=build/scan_shift/$(basename "$netlist" .v)
cells=$build/cells
passed=0
failed=0

# Stop on anything that keeps the check from running
stop() {
  echo "scan_shift: FAIL, $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Count one result
result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "scan_shift: PASS $2"
  else
    failed=$((failed + 1))
    echo "scan_shift: FAIL $2"
  fi
}

# Check the tools and inputs
if [ -z "${VIU_SIM:-}" ]; then
  stop "VIU_SIM does not name the four-state simulator command"
fi
read -r -a simulator <<< "$VIU_SIM"
command -v "${simulator[0]}" > /dev/null || stop "simulator ${simulator[0]} not found"
command -v python3 > /dev/null || stop "python3 not found"
[ -f "$netlist" ] || stop "no netlist $netlist"
for file in "$record/scan_chains.tsv" "$record/scan_order.tsv" sim/fakeregfile_64x64.v; do
  [ -f "$file" ] || stop "no $file"
done
model_files=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${model_files[@]}"; do
  [ -f "$file" ] || stop "no cell models $file"
done

rm -rf "$build"
mkdir -p "$cells"
echo "scan_shift: netlist $netlist, chain record in $record"

# Name the platform's models for the other two threshold flavours
# The platform ships behavioural models for RVT cells only, and the LVT and
# SLVT cells behave alike, so run-time copies take the other suffixes.
for file in "${model_files[@]}"; do
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$file" > "$cells/$(basename "$file" .v)_$flavour.v"
  done
done
echo '`timescale 1ns/1ps' > "$cells/timescale.v"

# Trace and shift one netlist
# A chain that fails is a verdict, not an error: the function fails only
# when the trace or the simulation did not run to its end.
check_netlist() {
  local name=$1
  local source=$2
  local dir=$build/$name
  mkdir -p "$dir"
  echo "scan_shift: $name: tracing the chains"
  timeout 300 python3 tests/scan/trace_chains.py "$source" --chains "$record/scan_chains.tsv" \
    --order "$record/scan_order.tsv" --out "$dir" > "$dir/trace.log" 2>&1
  local status=$?
  grep -E "chains match|on no chain|scan_en drives|scan enable of|cannot" "$dir/trace.log"
  if [ "$status" -gt 1 ] || [ "$(tail -n +2 "$dir/chains.tsv" 2> /dev/null | wc -l)" -ne 16 ]; then
    tail -5 "$dir/trace.log"
    echo "scan_shift: $name: trace did not finish (exit $status), log in $dir/trace.log"
    return 1
  fi

  {
    echo "$cells/timescale.v"
    printf -- '-v %s\n' "${model_files[@]}" "$cells"/*_L.v "$cells"/*_SL.v
    echo sim/fakeregfile_64x64.v
    echo "$source"
    echo tests/scan/scan_shift_tb.sv
  } > "$dir/files.f"
  echo "scan_shift: $name: simulating the shift"
  SIM_THREADS=$threads timeout 600 "${simulator[@]}" "$dir/files.f" scan_shift_tb \
    +incdir+"$dir" > "$dir/sim.log" 2>&1
  status=$?
  grep -E "cycles of|done," "$dir/sim.log"
  if [ "$status" -gt 1 ] || ! grep -q "^scan_shift: done," "$dir/sim.log" \
      || [ "$(grep -c '^scan_shift: chain [0-9]* length' "$dir/sim.log")" -ne 16 ]; then
    tail -5 "$dir/sim.log"
    echo "scan_shift: $name: simulation did not finish (exit $status), log in $dir/sim.log"
    return 1
  fi

  # Join the trace and the simulation chain by chain
  printf 'chain\tlength\tpolarity\tstructure\tshift\tverdict\n' > "$dir/verdicts.tsv"
  tail -n +2 "$dir/chains.tsv" | while IFS=$'\t' read -r chain length inverters buffers polarity structure; do
    local shifted
    shifted=$(grep -oP "^scan_shift: chain $chain length .*: \K(PASS|FAIL)$" "$dir/sim.log")
    local verdict=PASS
    if [ "$structure" != ok ] || [ "$shifted" != PASS ]; then
      verdict=FAIL
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$chain" "$length" "$polarity" "$structure" "$shifted" "$verdict" >> "$dir/verdicts.tsv"
    printf 'scan_shift: %s: chain %2s: %s stages, %s inverters, %s buffers, %s, structure %s, shift %s: %s\n' \
      "$name" "$chain" "$length" "$inverters" "$buffers" "$polarity" "$structure" "$shifted" "$verdict"
  done
  grep -oP "trace_chains: .* \K[0-9]+(?= flops on no chain)" "$dir/trace.log" > "$dir/orphans"
}

# List the chains that failed in one run
failed_chains() {
  awk -F'\t' 'NR > 1 && $6 == "FAIL" { print $1 }' "$build/$1/verdicts.tsv" | tr '\n' ' ' | sed 's/ $//'
}

# Check the netlist as it stands
check_netlist netlist "$netlist" || stop "the netlist could not be checked"
while IFS=$'\t' read -r chain length polarity structure shifted verdict; do
  if [ "$verdict" = PASS ]; then
    result pass "chain $chain: $length stages, $polarity"
  else
    result fail "chain $chain: $length stages, $polarity, structure $structure, shift $shifted"
  fi
done < <(tail -n +2 "$build/netlist/verdicts.tsv")
orphans=$(cat "$build/netlist/orphans")
if [ "$orphans" = 0 ]; then
  result pass "every scan flop on one chain"
else
  result fail "${orphans:-an unknown number of} scan flops on no chain"
fi
enables=$(grep -oP "^trace_chains: \Kscan_en drives [0-9]+ of [0-9]+" "$build/netlist/trace.log")
if [[ "$enables" =~ ^scan_en\ drives\ ([0-9]+)\ of\ ([0-9]+)$ ]] && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ]; then
  result pass "$enables scan enables"
else
  result fail "${enables:-scan_en drives an unknown number of} scan enables"
fi

# Plant one fault in a copy and see that only its chain fails, and the chain
# whose path the fault forks
# Swapped scan inputs leave a shorter chain that still shifts, so only the
# record catches them. A stage held out of shift keeps its scan path whole,
# so its chain fails in the simulation alone.
plant() {
  local name=$1
  local chain=$2
  shift 2
  local copy=$build/$name.v
  timeout 300 python3 tests/scan/plant_fault.py "$netlist" "$copy" --order "$build/netlist/order.tsv" \
    --chain "$chain" --expect "$build/$name.expect" "$@" || stop "fault $name could not be planted"
  check_netlist "$name" "$copy" || stop "the copy with $name could not be checked"
  local caught expected
  caught=$(failed_chains "$name")
  expected=$(cat "$build/$name.expect")
  if [ -n "$expected" ] && [ "$caught" = "$expected" ]; then
    result pass "$name on chain $chain caught, and only on chains '$expected'"
  else
    result fail "$name on chain $chain: failed chains are '${caught:-none}', expected '$expected'"
  fi
  rm -f "$copy"
}
plant swapped_scan_inputs 5 --swap-scan-inputs 100 400
plant scan_input_moved 12 --move-scan-input 500
plant scan_enable_tied_low 10 --tie-scan-enable-low 300

echo "scan_shift: verdicts in $build/*/verdicts.tsv"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
