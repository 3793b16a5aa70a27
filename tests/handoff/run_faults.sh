#!/bin/bash
# Broken hand-off inputs, each of which its check has to stop

set -uo pipefail
cd "$(dirname "$0")/../.."

views=${HANDOFF_DIR:-build/handoff}
results=${RESULTS_DIR:-build/flow/results}
platform=${PLATFORM_DIR:-build/flow/platform}
signoff=${SIGNOFF_RUN:-build/signoff/closing}
record=${SCAN_RECORD:-$results}
work=${FAULTS_DIR:-build/handoff_faults}
router=${PNR:-$(make -s --no-print-directory print-pnr)}
design=leeward_viu
passed=0
failed=0

# Stop on anything that keeps a fault from being planted
stop() {
    echo "handoff_faults: FAIL, $1"
    echo "handoff_faults: $passed passed, $((failed + 1)) failed"
    exit 1
}

# Run a check on one broken input, which it must stop for the planted reason
expect_failure() {
    local name=$1
    local reason=$2
    shift 2
    local log=$work/$name.log
    local start
    start=$(date +%s)
    "$@" > "$log" 2>&1
    local result=$?
    local seconds=$(( $(date +%s) - start ))
    if [ $result -eq 0 ]; then
        failed=$((failed + 1))
        echo "handoff_faults: FAIL $name was not caught ($seconds s), log in $log"
    elif grep -q -E "$reason" "$log"; then
        passed=$((passed + 1))
        echo "handoff_faults: PASS $name caught ($seconds s): $(grep -m1 -E "$reason" "$log")"
    else
        failed=$((failed + 1))
        echo "handoff_faults: FAIL $name stopped (exit $result) without '$reason', log in $log"
    fi
}

# Make a copy of the views with links, in which one file can be broken
views_copy() {
    local dir=$work/$1
    mkdir -p "$dir"
    local file
    for file in "$views"/*; do
        ln -s "$(realpath "$file")" "$dir/$(basename "$file")"
    done
    echo "$dir"
}

# Replace a linked view with a broken copy
broken() {
    rm -f "$1"
    cat > "$1"
}

# Read back one kind of view from a copy, at one corner and in mode func
check_views() {
    HANDOFF_DIR=$1 VIEWS_LOGS=$work/$2.check VIEWS_CHECKS=$3 VIEWS_CORNERS=$4 VIEWS_MODES=func \
        RESULTS_DIR=$results PLATFORM_DIR=$platform scripts/check_views.sh
}

for file in "$views/$design.lef" "$views/${design}_ss.lib" "$views/${design}_func.sdc" "$views/$design.spef" \
        "$views/$design.v" "$views/${design}_scan_order.tsv" "$results/6_final.odb" "$record/scan_chains.tsv"; do
    [ -f "$file" ] || stop "no file $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "handoff_faults: views in $views, broken copies in $work"

# Cut the abstract in half
dir=$(views_copy lef_truncated)
head -c $(( $(stat -c %s "$views/$design.lef") / 2 )) "$views/$design.lef" | broken "$dir/$design.lef"
expect_failure lef_truncated 'ODB-0292' check_views "$dir" lef_truncated layout SS

# Take one pin out of the abstract
dir=$(views_copy lef_pin_removed)
awk '$1 == "PIN" && $2 == "scan_out[3]" { skip = 1 } !skip { print } skip && $1 == "END" && $2 == "scan_out[3]" { skip = 0 }' \
    "$views/$design.lef" | broken "$dir/$design.lef"
expect_failure lef_pin_removed 'FAIL signal_pins .*1 missing' check_views "$dir" lef_pin_removed layout SS

# Take one port out of the slow timing view
dir=$(views_copy liberty_port_removed)
awk '/^ *pin\("sts_error"\) *\{/ { skip = 1 }
    skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
    { print }' "$views/${design}_ss.lib" | broken "$dir/${design}_ss.lib"
expect_failure liberty_port_removed 'ports missing from .*sts_error' check_views "$dir" liberty_port_removed liberty SS

# Name a port that the block does not have
dir=$(views_copy sdc_missing_port)
sed '0,/get_ports {bnd_data\[0\]}/s//get_ports {bnd_data[96]}/' "$views/${design}_func.sdc" | broken "$dir/${design}_func.sdc"
expect_failure sdc_missing_port "port 'bnd_data\[96\]' not found" check_views "$dir" sdc_missing_port sdc SS

# Leave the slow library on the port drivers, as the writer gives them
dir=$(views_copy sdc_slow_library)
sed -E 's/^set_driving_cell /set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 /' "$views/${design}_func.sdc" |
    broken "$dir/${design}_func.sdc"
expect_failure sdc_slow_library "library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found" \
    check_views "$dir" sdc_slow_library sdc FF

# Leave the clock ideal
dir=$(views_copy sdc_ideal_clock)
sed '/^set_propagated_clock/d' "$views/${design}_func.sdc" | broken "$dir/${design}_func.sdc"
expect_failure sdc_ideal_clock 'core_clk of .* is not propagated' check_views "$dir" sdc_ideal_clock sdc SS

# Source the sign-off command's budget procedures
dir=$(views_copy sdc_sourced)
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${design}_func.sdc"; } | broken "$dir/${design}_func.sdc"
expect_failure sdc_sourced 'does not stand alone' check_views "$dir" sdc_sourced sdc SS

# Delete the parasitics of the net from scan_in[0]
dir=$(views_copy spef_net_removed)
awk '/^\*NAME_MAP/ { names = 1 }
    names && $2 == "scan_in[0]" { index_of = $1 }
    /^\*D_NET / && index_of != "" && $2 == index_of { skip = 1 }
    !skip { print }
    skip && /^\*END/ { skip = 0 }' "$views/$design.spef" | broken "$dir/$design.spef"
expect_failure spef_net_removed 'have no parasitics, first scan_in\[0\]' check_views "$dir" spef_net_removed spef SS

# Time an SDC that has lost its propagated clock against the constraints
sed '/^set_propagated_clock/d' "$views/${design}_func.sdc" > "$work/ideal_clock.sdc"
expect_failure sdc_ideal_clock_written 'times .* differently' env SDC_DB="$results/6_final.odb" SDC_SPEF="$views/$design.spef" \
    PLATFORM_DIR="$platform" SDC_LOGS="$work/sdc_ideal_clock_written.check" PNR="$router" \
    scripts/compare_sdc.sh constraints/func.sdc "$work/ideal_clock.sdc"
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${design}_func.sdc"; } > "$work/sourced.sdc"
expect_failure sdc_sourced_written 'does not stand alone' env SDC_DB="$results/6_final.odb" SDC_SPEF="$views/$design.spef" \
    PLATFORM_DIR="$platform" SDC_LOGS="$work/sdc_sourced_written.check" PNR="$router" \
    scripts/compare_sdc.sh constraints/func.sdc "$work/sourced.sdc"

# Hold the traced chains to a record with one length changed, and to none
awk -F'\t' -v OFS='\t' '$1 == 3 { $4 = $4 + 1 } { print }' "$record/scan_chains.tsv" > "$work/scan_chains.tsv"
expect_failure scan_record_length 'FAIL, chain 3 recorded' env SCAN_DB="$results/6_final.odb" SCAN_OUT="$work/scan_record_length" \
    SCAN_RECORD="$work/scan_chains.tsv" $router scripts/scan_description.tcl
expect_failure scan_record_missing 'FAIL, no stitch record' env SCAN_DB="$results/6_final.odb" SCAN_OUT="$work/scan_record_missing" \
    SCAN_RECORD="$work/no_such_record.tsv" $router scripts/scan_description.tcl

# Swap two scan inputs of chain 5 in the netlist
python3 tests/scan/plant_fault.py "$views/$design.v" "$work/swapped_scan_inputs.v" --order "$views/${design}_scan_order.tsv" \
    --chain 5 --swap-scan-inputs 100 400 --expect "$work/swapped_scan_inputs.expect" > "$work/plant.log" 2>&1 ||
    stop "the scan fault could not be planted, log in $work/plant.log"
mkdir -p "$work/swapped_scan_inputs.check"
expect_failure netlist_scan_swapped 'chains match the record, [1-9]' python3 tests/scan/trace_chains.py "$work/swapped_scan_inputs.v" \
    --chains "$views/${design}_scan_chains.tsv" --order "$views/${design}_scan_order.tsv" --out "$work/swapped_scan_inputs.check"
rm -f "$work/swapped_scan_inputs.v"

# Hand off with sign-off runs that did not sign this layout
fake_run() {
    local dir=$work/$1
    mkdir -p "$dir/parasitics"
    # The fake run read the layout in the results folder, whatever the run it
    # copies read, unless the change says otherwise
    python3 -c 'import hashlib, json, sys
report = json.load(open(sys.argv[1]))
inputs = report.setdefault("inputs", {})
for path in sys.argv[4:]:
    inputs[path] = hashlib.sha256(open(path, "rb").read()).hexdigest()
report.update(json.loads(sys.argv[2]))
json.dump(report, open(sys.argv[3], "w"))' \
        "$signoff/report.json" "$2" "$dir/report.json" "$results/6_final.def" "$results/6_final.gds" \
        || stop "cannot write $dir/report.json"
    ln -s "$(realpath "$signoff/parasitics/SS.spef")" "$dir/parasitics/SS.spef"
    ln -s "$(realpath "$signoff/parasitics/FF.spef")" "$dir/parasitics/FF.spef"
    echo "$dir"
}
handoff() {
    RESULTS_DIR=$results PLATFORM_DIR=$platform HANDOFF_DIR=$work/$1.views HANDOFF_LOGS=$work/$1.check SIGNOFF_RUN=$2 \
        SCAN_RECORD=$record PNR="$router" scripts/handoff.sh
}
run=$(fake_run partial_run '{"verdict": "PARTIAL"}')
expect_failure signoff_partial 'did not sign this layout' handoff signoff_partial "$run"
run=$(fake_run other_layout_run '{"inputs": {"build/flow/results/6_final.def": "0000", "build/flow/results/6_final.gds": "0000"}}')
expect_failure signoff_other_layout 'is not the 6_final.def that the run read' handoff signoff_other_layout "$run"
run=$(fake_run corner_spefs '{"verdict": "PASS"}')
rm "$run/parasitics/FF.spef"
echo '*SPEF "ieee 1481-1999"' > "$run/parasitics/FF.spef"
expect_failure spef_corners_differ 'SS.spef and FF.spef differ' handoff spef_corners_differ "$run"

# Hand off a netlist that still holds a fill cell, under a run that signed the layout
signed=$(fake_run signed_run '{"verdict": "PASS"}')
dir=$work/filled_results
mkdir -p "$dir"
for file in "$results"/6_final.* "$results"/$design.lef "$results"/${design}_*.lib; do
    ln -s "$(realpath "$file")" "$dir/$(basename "$file")"
done
rm "$dir/6_final.v"
sed '0,/^ *SDFH/s//FILLERxp5_ASAP7_75t_R FILLER_0 ();\n&/' "$results/6_final.v" > "$dir/6_final.v"
expect_failure netlist_fill_cell 'holds 1 fill, tap or decap cells' env RESULTS_DIR="$dir" PLATFORM_DIR="$platform" \
    HANDOFF_DIR="$work/netlist_fill_cell.views" HANDOFF_LOGS="$work/netlist_fill_cell.check" SIGNOFF_RUN="$signed" \
    SCAN_RECORD="$record" PNR="$router" scripts/handoff.sh
rm -rf "$run" "$signed" "$dir" "$work"/*.views

echo "handoff_faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
