#!/bin/sh
# Chains of hold buffers by launch and capture, at ff on the sign-off's extraction
#
#   HOLD_DB        routed database (default build/flow/results/6_final.odb)
#   HOLD_SPEF      ff extraction of that database (default build/signoff/full6/parasitics/FF.spef)
#   HOLD_OUT       folder of hold_chains.txt and hold_chains.tsv (default build/hold_chains)
#   PLATFORM_DIR   platform with the ff Liberty views (default build/flow/platform)

set -u
cd "$(dirname "$0")/.."

database=${HOLD_DB:-build/flow/results/6_final.odb}
spef=${HOLD_SPEF:-build/signoff/full6/parasitics/FF.spef}
out=${HOLD_OUT:-build/hold_chains}
platform=${PLATFORM_DIR:-build/flow/platform}
router=${PNR:-$(make -s --no-print-directory print-pnr)}

echo "hold_chains: $database"
for file in "$database" "$spef"; do
    if [ ! -f "$file" ]; then
        echo "hold_chains: FAIL, no file $file"
        exit 1
    fi
done
mkdir -p "$out"
log=$out/hold_chains.log
rm -f "$out/hold_chains.txt" "$out/hold_chains.tsv" "$out/hold_branches.tsv"

start=$(date +%s)
HOLD_DB=$database HOLD_SPEF=$spef HOLD_OUT=$out HOLD_PLATFORM=$platform \
    $router scripts/hold_chains.tcl > "$log" 2>&1
result=$?
grep '^hold_chains:' "$log"
if [ $result -ne 0 ] || ! grep -q '^hold_chains: done' "$log"; then
    grep -E 'ERROR|Error' "$log" | head -5
    rm -f "$out/hold_chains.txt" "$out/hold_chains.tsv" "$out/hold_branches.tsv"
    echo "hold_chains: FAIL (exit $result), log in $log"
    exit 1
fi
echo "hold_chains: PASS in $(( $(date +%s) - start )) s, log in $log"
