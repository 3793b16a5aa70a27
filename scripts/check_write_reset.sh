#!/bin/sh
# Reset cone check of the macro write registers
#
# usage: scripts/check_write_reset.sh NETLIST

set -eu
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/1_synth.v}
router=${PNR:-$(make -s --no-print-directory print-pnr)}

echo "check_write_reset: $netlist"
if [ ! -f "$netlist" ]; then
    echo "check_write_reset: FAIL, no netlist $netlist"
    exit 1
fi
# Keep the log under build/, one for each netlist path
logs=build/check_write_reset
mkdir -p "$logs"
log=$logs/$(printf '%s' "${netlist%.v}" | sed 's|^\./||; s|^build/||; s|^/||; s|[^A-Za-z0-9._-]|_|g').log
status=0
CHECK_NETLIST=$netlist RESULTS_DIR=${RESULTS_DIR:-build/flow/results} REPORTS_DIR=${REPORTS_DIR:-build/flow/reports} \
    PLATFORM_DIR=${PLATFORM_DIR:-build/flow/platform} $router scripts/check_write_reset.tcl > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) |check_write_reset:|Error' "$log" | grep -v '^PASS ' || true
grep -c '^PASS ' "$log" | sed 's/^/check_write_reset: passing items: /'
if [ $status -ne 0 ] || ! grep -q '^check_write_reset: PASS$' "$log"; then
    echo "check_write_reset: failed (exit $status), log in $log"
    exit 1
fi
echo "check_write_reset: log in $log"
