#!/bin/sh
# Macro clock lead and port register skew

set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/6_final.odb}
router=${PNR:-$(make -s --no-print-directory print-pnr)}
platform=${PLATFORM_DIR:-build/flow/platform}
logs=build/clock_report
rm -rf "$logs"
mkdir -p "$logs"

echo "clock_report: $database"
if [ ! -f "$database" ]; then
    echo "clock_report: FAIL, no database $database"
    exit 1
fi

# Time each corner in a session of its own
status=0
for corner in ss ff; do
    echo "clock_report: timing $corner"
    CLOCK_DB=$database CLOCK_CORNER=$corner CLOCK_PLATFORM=$platform \
        $router scripts/clock_report.tcl > "$logs/$corner.log" 2>&1
    result=$?
    grep '^clock_report:' "$logs/$corner.log"
    if [ $result -ne 0 ] || ! grep -q "^clock_report: $corner done" "$logs/$corner.log"; then
        echo "clock_report: $corner failed (exit $result), log in $logs/$corner.log"
        grep -E 'ERROR|Error' "$logs/$corner.log" | head -5
        status=1
    fi
done

if [ $status -eq 0 ]; then echo "clock_report: PASS"; else echo "clock_report: FAIL"; fi
exit $status
