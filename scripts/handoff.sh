#!/bin/sh
# Hand-off views of the routed block

set -u
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/flow/results}
platform=${PLATFORM_DIR:-build/flow/platform}
out=${HANDOFF_DIR:-build/handoff}
logs=${HANDOFF_LOGS:-build/handoff_logs}
signoff=${SIGNOFF_RUN:-build/signoff/closing}
record=${SCAN_RECORD:-$results}
router=${PNR:-$(make -s --no-print-directory print-pnr)}
design=leeward_viu

fail() {
    echo "handoff: FAIL, $1"
    exit 1
}

echo "handoff: views of $results into $out, signed by $signoff"
rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"

# Check the inputs
layout="$results/6_final.def"
if [ "${HANDOFF_NO_GDS:-0}" = 1 ]; then
    echo "handoff: the GDS is left out, as HANDOFF_NO_GDS=1 asks"
else
    layout="$layout $results/6_final.gds"
fi
for file in $layout "$results/6_final.odb" "$results/6_final.v" "$results/$design.lef" \
        "$results/${design}_ss.lib" "$results/${design}_ff.lib" "$signoff/report.json" \
        "$signoff/parasitics/SS.spef" "$signoff/parasitics/FF.spef" "$record/scan_chains.tsv"; do
    [ -f "$file" ] || fail "no file $file"
done

# Hold the layout to the sign-off run that signed it
python3 scripts/signoff_verdict.py "$signoff" $layout > "$logs/signoff.txt"
status=$?
cat "$logs/signoff.txt"
if [ $status -eq 2 ]; then
    fail "the sign-off report of $signoff cannot be read"
elif [ $status -ne 0 ]; then
    if [ "${HANDOFF_ALLOW_UNSIGNED:-0}" != 1 ]; then
        fail "$signoff did not sign this layout with SIGNOFF PASS (set HANDOFF_ALLOW_UNSIGNED=1 to hand it off unsigned)"
    fi
    echo "handoff: going on unsigned, as HANDOFF_ALLOW_UNSIGNED=1 allows"
fi

# Copy the layout, the netlist and the block views
sources=$logs/sources.tsv
: > "$sources"
copy() {
    cp "$1" "$out/$2" || fail "cannot copy $1"
    printf '%s\t%s\n' "$2" "$3" >> "$sources"
    echo "handoff: $2 from $1"
}
if [ "${HANDOFF_NO_GDS:-0}" != 1 ]; then
    copy "$results/6_final.gds" "$design.gds" "layout of the routed block, $results/6_final.gds"
fi
copy "$results/6_final.v" "$design.v" "routed netlist with the scan chains, no fill or tap cells, $results/6_final.v"
copy "$results/$design.lef" "$design.lef" "abstract, $results/$design.lef"
copy "$results/${design}_ss.lib" "${design}_ss.lib" "timing view at SS, $results/${design}_ss.lib"
copy "$results/${design}_ff.lib" "${design}_ff.lib" "timing view at FF, $results/${design}_ff.lib"

# Take the sign-off extraction, which serves both corners
# ASAP7 has one set of extraction rules, so the slow and fast files are the
# same, and a second copy would only double the hand-off.
cmp -s "$signoff/parasitics/SS.spef" "$signoff/parasitics/FF.spef" ||
    fail "$signoff/parasitics/SS.spef and FF.spef differ, so one SPEF cannot serve both corners"
copy "$signoff/parasitics/SS.spef" "$design.spef" \
    "sign-off extraction of the signed layout, $signoff/parasitics/SS.spef (FF.spef is the same)"

# Check that the netlist holds no fill or tap cells
physical=$(grep -c -E '^[[:space:]]*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*[[:space:]]' "$out/$design.v")
[ "$physical" = 0 ] || fail "$design.v holds $physical fill, tap or decap cells"
echo "handoff: $design.v holds no fill, tap or decap cells"

# Trace the scan chains in the routed database
echo "handoff: tracing the scan chains in $results/6_final.odb"
SCAN_DB=$results/6_final.odb SCAN_OUT=$out SCAN_RECORD=$record/scan_chains.tsv \
    $router scripts/scan_description.tcl > "$logs/scan_description.log" 2>&1
result=$?
grep -E '^scan_description: (FAIL|.*match|scan_en|clk)' "$logs/scan_description.log"
if [ $result -ne 0 ] || ! grep -q '^scan_description: done' "$logs/scan_description.log"; then
    fail "scan description (exit $result), log in $logs/scan_description.log"
fi
for file in "${design}_scan.txt" "${design}_scan_chains.tsv" "${design}_scan_order.tsv"; do
    printf '%s\t%s\n' "$file" "scan chains traced in $results/6_final.odb" >> "$sources"
done

# Check the netlist's scan connections against the description
mkdir -p "$logs/netlist_scan"
python3 tests/scan/trace_chains.py "$out/$design.v" --chains "$out/${design}_scan_chains.tsv" \
    --order "$out/${design}_scan_order.tsv" --out "$logs/netlist_scan" > "$logs/netlist_scan.log" 2>&1
result=$?
grep -E '^trace_chains: .*(scan flops|scan enables|chains match|on no chain|cannot)' "$logs/netlist_scan.log"
[ $result -eq 0 ] || fail "the netlist's scan chains differ from the description (exit $result), log in $logs/netlist_scan.log"
echo "handoff: $design.v holds the chains, SI and SE connections and scan ports of the description"

# Write each mode's constraints as the routed block is timed, and read them back
for mode in func shift; do
    sdc=$out/${design}_$mode.sdc
    echo "handoff: writing $mode constraints"
    SDC_DB=$results/6_final.odb SDC_PLATFORM=$platform SDC_SPEF=$out/$design.spef SDC_READ=constraints/$mode.sdc \
        SDC_TREE=1 SDC_WRITE=$sdc $router scripts/timed_sdc.tcl > "$logs/${mode}_write.log" 2>&1
    result=$?
    if [ $result -ne 0 ] || ! grep -q '^timed_sdc: done' "$logs/${mode}_write.log" || [ ! -f "$sdc" ]; then
        fail "$mode constraints not written (exit $result), log in $logs/${mode}_write.log"
    fi

    # Drop the library from the port drivers
    # The writer names the slow corner's library, which a session at the fast
    # corner does not hold. The cell name alone finds the driver at either.
    sed -i -E 's/^(set_driving_cell) -library [^ ]+ /\1 /' "$sdc"

    SDC_DB=$results/6_final.odb SDC_SPEF=$out/$design.spef PLATFORM_DIR=$platform SDC_LOGS=$logs PNR="$router" \
        scripts/compare_sdc.sh "constraints/$mode.sdc" "$sdc" > "$logs/${mode}_compare.txt" 2>&1
    result=$?
    cat "$logs/${mode}_compare.txt"
    [ $result -eq 0 ] || fail "$mode constraints do not stand alone"
    printf '%s\t%s\n' "${design}_$mode.sdc" \
        "mode $mode, constraints/$mode.sdc as timed on $results/6_final.odb with the clock tree built" >> "$sources"
done

echo "handoff: views in $out, logs in $logs"
echo "handoff: PASS"
