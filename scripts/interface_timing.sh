#!/bin/sh
# Timing margin by interface: setup at ss and hold at ff, in modes func and shift
#
# interface_timing.sh [DATABASE [SPEF_DIR [SIGNOFF_TIMING_DIR]]]
#   DATABASE            routed layout, default build/flow/results/6_final.odb
#   SPEF_DIR            folder with the sign-off extractions SS.spef and FF.spef
#                       of that layout, default build/signoff/full6/parasitics
#   SIGNOFF_TIMING_DIR  a sign-off run's timing folder to compare with
#                       (MODE/CORNER/sta.tsv), default none
# INTERFACE_OUT names the folder of the tables and logs (default
# build/interface_timing), INTERFACE_RUNS picks runs from the four
# ("func:ss:setup func:ff:hold shift:ss:setup shift:ff:hold").

set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/6_final.odb}
spefs=${2:-build/signoff/full6/parasitics}
signoff=${3:-}
router=${PNR:-$(make -s --no-print-directory print-pnr)}
platform=${PLATFORM_DIR:-build/flow/platform}
out=${INTERFACE_OUT:-build/interface_timing}
runs=${INTERFACE_RUNS:-func:ss:setup func:ff:hold shift:ss:setup shift:ff:hold}

echo "interface_timing: $database, extractions in $spefs, tables in $out"
for file in "$database" "$spefs/SS.spef" "$spefs/FF.spef"; do
    if [ ! -f "$file" ]; then
        echo "interface_timing: FAIL, no file $file"
        exit 1
    fi
done
if [ -n "$signoff" ] && [ ! -d "$signoff" ]; then
    echo "interface_timing: FAIL, no sign-off timing folder $signoff"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# One session a mode and corner, so that no session holds two corners
status=0
summary=$out/summary.txt
: > "$summary"
for run in $runs; do
    mode=${run%%:*}
    rest=${run#*:}
    corner=${rest%%:*}
    check=${rest#*:}
    tag=$(echo "$corner" | tr a-z A-Z)
    log=$out/${mode}_${corner}.log
    echo "interface_timing: $mode $check at $corner"
    start=$(date +%s%N)
    INTERFACE_DB=$database INTERFACE_SPEF=$spefs/$tag.spef INTERFACE_CORNER=$corner INTERFACE_MODE=$mode \
        INTERFACE_CHECKS=$check INTERFACE_PLATFORM=$platform INTERFACE_OUT=$out INTERFACE_SIGNOFF=$signoff \
        $router scripts/interface_timing.tcl > "$log" 2>&1
    result=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    grep -E '^interface_timing: (FAIL|.* drivers without)' "$log"
    if [ $result -ne 0 ] || ! grep -q "^interface_timing: $mode $corner done" "$log"; then
        echo "interface_timing: $mode $corner failed (exit $result), log in $log"
        grep -E 'ERROR|Error' "$log" | head -5
        status=1
    fi
    table=$out/${mode}_${check}_$tag.txt
    if [ -f "$table" ]; then
        cat "$table" >> "$summary"
    fi
    printf 'Run time %d.%d s (session exit %d), log %s\n\n' $((tenths / 10)) $((tenths % 10)) "$result" "$log" | tee -a "$summary"
done

echo "interface_timing: tables in $summary, worst paths in $out/*.paths.txt"
if [ $status -eq 0 ]; then echo "interface_timing: PASS"; else echo "interface_timing: FAIL"; fi
exit $status
