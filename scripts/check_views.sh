#!/bin/bash
# Read-back of the hand-off views in the open tools

set -u
cd "$(dirname "$0")/.."

views=${HANDOFF_DIR:-build/handoff}
results=${RESULTS_DIR:-build/flow/results}
def=${VIEWS_DEF:-$results/6_final.def}
platform=${PLATFORM_DIR:-build/flow/platform}
logs=${VIEWS_LOGS:-build/check_views}
checks=${VIEWS_CHECKS:-layout liberty sdc spef}
corners=${VIEWS_CORNERS:-SS FF}
modes=${VIEWS_MODES:-func shift}
limit=${VIEWS_TIMEOUT:-1200}
read -r -a layout_reader <<< "${LAYOUT_READER:-openroad -exit -no_splash -threads 4}"
read -r -a timer <<< "${TIMER:-sta -no_splash -exit}"
design=leeward_viu
passed=0
failed=0

# Stop on anything that keeps the checks from running
stop() {
    echo "check_views: FAIL, $1"
    echo "check_views: $passed passed, $((failed + 1)) failed"
    exit 1
}

# Run one check in a session of its own, with its log and run time
run() {
    local name=$1
    local script=$2
    shift 2
    local log=$logs/$name.log
    local start
    start=$(date +%s)
    timeout "$limit" "$@" "$script" > "$log" 2>&1
    local result=$?
    local done_line="^$(basename "$script" .tcl): done"
    grep -E '^check_(layout|timing)_views?: (PASS|FAIL|.*(holds|finds|annotated|without|propagated))' "$log"
    if [ $result -eq 0 ] && grep -q "$done_line" "$log"; then
        passed=$((passed + 1))
        echo "check_views: PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        [ $result -eq 124 ] && echo "check_views: $name timed out after $limit s"
        grep -E '^(Error|\[ERROR)' "$log" | head -3
        echo "check_views: FAIL $name (exit $result, $(( $(date +%s) - start )) s), log in $log"
    fi
}

# Check the tools and the views
command -v "${layout_reader[0]}" > /dev/null || stop "layout reader ${layout_reader[0]} not found"
command -v "${timer[0]}" > /dev/null || stop "timer ${timer[0]} not found"
for file in "$def" "$views/$design.lef" "$views/$design.v" "$views/${design}_ss.lib" "$views/${design}_ff.lib" \
        "$views/${design}_func.sdc" "$views/${design}_shift.sdc" "$views/$design.spef"; do
    [ -f "$file" ] || stop "no file $file"
done
rm -rf "$logs"
mkdir -p "$logs/liberty"
echo "check_views: views in $views, layout $def, logs in $logs"

# Mend the clock gates' views for the timer
# Read copies of the flop views without the condition on the clock gates'
# falling-only arc. In OpenSTA that condition also disables the default arc,
# so a gate whose SE is held at 1, as in mode shift, passes no rising edge
# and every register behind it would be left untimed.
for corner in SS FF; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_*.lib; do
        [ -f "$file" ] || stop "no cell view $file"
        copy=$logs/liberty/$(basename "$file")
        awk '
            /timing_type : combinational_fall;/ { fall = NR }
            fall == NR - 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { mended++; next }
            { print }
            END { print mended + 0 > "/dev/stderr" }' "$file" > "$copy" 2> "$copy.count"
        gates=$(grep -c 'cell (ICG' "$file")
        mended=$(cat "$copy.count")
        if [ "$gates" -gt 0 ] && [ "$mended" -ne "$gates" ]; then
            stop "$mended arcs mended for $gates clock gates in $file"
        fi
    done
done
echo "check_views: clock gate views mended in $logs/liberty"

timing() {
    VIEWS_CHECK=$1 VIEWS_FILE=$2 VIEWS_CORNER=$3 VIEWS_PLATFORM=$platform VIEWS_MENDED=$logs/liberty \
        VIEWS_NETLIST=$views/$design.v VIEWS_DESIGN=$design run "$4" scripts/check_timing_views.tcl "${timer[@]}"
}

for check in $checks; do
    case $check in
        layout)
            echo "check_views: abstract against the routed layout"
            VIEWS_PLATFORM=$platform VIEWS_LEF=$views/$design.lef VIEWS_DEF=$def VIEWS_DESIGN=$design \
                run layout scripts/check_layout_view.tcl "${layout_reader[@]}"
            ;;
        liberty)
            for corner in $corners; do
                lower=$(echo $corner | tr A-Z a-z)
                echo "check_views: Liberty view at $corner"
                timing liberty "$views/${design}_$lower.lib" $corner liberty_$lower
            done
            ;;
        sdc)
            for mode in $modes; do
                for corner in $corners; do
                    echo "check_views: $mode constraints at $corner"
                    timing sdc "$views/${design}_$mode.sdc" $corner sdc_${mode}_$(echo $corner | tr A-Z a-z)
                done
            done
            ;;
        spef)
            echo "check_views: parasitics against the netlist"
            timing spef "$views/$design.spef" SS spef
            ;;
        *)
            stop "no check '$check'"
            ;;
    esac
done

echo "check_views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
