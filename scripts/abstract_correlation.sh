#!/bin/sh
# Block views against flat timing by port group

set -u
cd "$(dirname "$0")/.."

# Take the views, the routed netlist, its sign-off extractions and its flat
# interface tables, each with its default
views=${1:-build/flow/results}
netlist=${2:-build/flow/results/6_final.v}
spefs=${3:-build/signoff/full6/parasitics}
flat=${4:-build/interface_timing}
platform=${PLATFORM_DIR:-build/flow/platform}
out=${ABSTRACT_OUT:-build/abstract_correlation}
timer=${STA:-sta}
groups="north_in west_in north_out east_out west_out south"

stop() {
    echo "abstract_correlation: FAIL, $1"
    exit 1
}

echo "abstract_correlation: views in $views, flat tables in $flat, outputs in $out"

# Check the timer and every input before any session starts
command -v "$timer" > /dev/null || stop "no timer '$timer' on the path"
for file in "$views/leeward_viu_ss.lib" "$views/leeward_viu_ff.lib" "$netlist" "$spefs/SS.spef" "$spefs/FF.spef" \
        "$flat/func_setup_SS.txt" "$flat/func_hold_FF.txt"; do
    [ -f "$file" ] || stop "no file $file"
done
[ -d "$platform/lib/NLDM" ] || stop "no cell views in $platform/lib/NLDM"

# Read the flat worst slack of each group
flat_worst() {
    awk -v group="$2" '$1 == group && $2 ~ /^-?[0-9]+(\.[0-9]+)?$/ { print $2; found = 1; exit }
        END { if (!found) exit 1 }' "$1"
}
for run in setup_SS hold_FF; do
    table=$flat/func_$run.txt
    for group in $groups; do
        flat_worst "$table" "$group" > /dev/null || stop "group $group missing from $table"
    done
done

# Check that the flat tables come from the same extraction
for run in setup_SS:SS hold_FF:FF; do
    table=$flat/func_${run%%:*}.txt
    theirs=$(sed -n 's/^Parasitics //p' "$table")
    ours=$spefs/${run#*:}.spef
    [ -n "$theirs" ] || stop "$table names no parasitics"
    [ -f "$theirs" ] || stop "$table was timed on $theirs, which is gone"
    cmp -s "$theirs" "$ours" || stop "$table was timed on $theirs, not on $ours"
done
echo "abstract_correlation: flat tables timed on the same extraction"

rm -rf "$out"
mkdir -p "$out"

# The register that the flat tables count the port budgets from at each
# corner, which the views' clock-to-output arcs must name as theirs
for run in setup_SS:ss hold_FF:ff; do
    table=$flat/func_${run%%:*}.txt
    corner=${run#*:}
    reference=$(sed -n 's/^Reference register //p' "$table")
    case "$reference" in
        ""|none) stop "$table names no reference register" ;;
    esac
    eval "reference_$corner=\$reference"
    named=$(head -1 "$views/leeward_viu_$corner.lib" | sed -n 's/.*derated against the clock path shared with \([^ ]*\) .*/\1/p')
    if [ -z "$named" ]; then
        [ "${ABSTRACT_UNCREDITED:-0}" = 1 ] || stop "$views/leeward_viu_$corner.lib names no register that its arcs are credited against"
        echo "abstract_correlation: $views/leeward_viu_$corner.lib names no reference register (views without the derates)"
    elif [ "$named" != "$reference" ]; then
        stop "the $corner view is credited against $named, the flat tables count from $reference: rebuild the views"
    else
        echo "abstract_correlation: $corner view and flat tables count from $reference"
    fi
done

# Measure the reference register's arrival on the flat layout, both corners at once
echo "abstract_correlation: reference register at SS and FF, two threads each"
pids=""
for tag in SS FF; do
    corner=$(echo "$tag" | tr A-Z a-z)
    eval "reference=\$reference_$corner"
    ABSTRACT_NETLIST=$netlist ABSTRACT_SPEF=$spefs/$tag.spef ABSTRACT_CORNER=$tag ABSTRACT_PLATFORM=$platform \
        ABSTRACT_REFERENCE=$reference \
        ABSTRACT_RECORD=$out/reference_$tag.txt \
        "$timer" -no_init -no_splash -threads 2 -exit scripts/port_register_arrival.tcl > "$out/reference_$tag.log" 2>&1 &
    pids="$pids $!"
done
status=0
for pid in $pids; do
    wait "$pid" || status=1
done
for tag in SS FF; do
    log=$out/reference_$tag.log
    grep '^port_register_arrival: .*\(early\|without\)' "$log"
    if [ $status -ne 0 ] || ! grep -q "^port_register_arrival: $tag done" "$log"; then
        grep -E 'Error|error' "$log" | head -5
        stop "reference register at $tag, log in $log"
    fi
done

# Time the views at the top: setup at SS, hold at FF
for run in setup:ss hold:ff; do
    check=${run%%:*}
    corner=${run#*:}
    tag=$(echo "$corner" | tr a-z A-Z)
    log=$out/${check}_$tag.log
    echo "abstract_correlation: $check at $tag on leeward_viu_$corner.lib"
    ABSTRACT_VIEW=$views/leeward_viu_$corner.lib ABSTRACT_CORNER=$tag ABSTRACT_CHECK=$check ABSTRACT_PLATFORM=$platform \
        ABSTRACT_RECORD=$out/reference_$tag.txt ABSTRACT_OUT=$out \
        "$timer" -no_init -no_splash -exit scripts/abstract_correlation.tcl > "$log" 2>&1
    result=$?
    grep '^abstract_correlation: \(FAIL\|.* ps over\)' "$log"
    if [ $result -ne 0 ] || ! grep -q "^abstract_correlation: $check $tag done" "$log"; then
        grep -E 'Error|error' "$log" | head -5
        stop "$check at $tag (exit $result), log in $log"
    fi
done

# Join the flat and the abstract worst slack of each group
for run in setup_SS hold_FF; do
    for group in $groups; do
        grep -q "^$group " "$out/$run.txt" || stop "group $group missing from $out/$run.txt"
    done
done
report=$out/correlation.txt
{
    echo "Block views against flat timing: mode func, setup at SS and hold at FF"
    echo "Views $views/leeward_viu_ss.lib, $views/leeward_viu_ff.lib"
    echo "Flat $flat/func_setup_SS.txt, $flat/func_hold_FF.txt"
    for tag in SS FF; do
        awk -v tag="$tag" '{ value[$1] = $2 } END { printf "Neighbours clocked at %s as %s: early %.1f ps, late %.1f ps\n", tag, value["pin"], value["early"], value["late"] }' \
            "$out/reference_$tag.txt"
    done
    echo "Difference: views minus flat, positive where the views are optimistic"
    echo
    printf '%-6s %-10s %9s %9s %9s\n' check group "flat ps" "views ps" "diff ps"
    echo "----------------------------------------------"
    for run in setup_SS hold_FF; do
        for group in $groups; do
            theirs=$(flat_worst "$flat/func_$run.txt" "$group")
            ours=$(awk -v group="$group" '$1 == group { print $2; exit }' "$out/$run.txt")
            awk -v check="${run%%_*}" -v group="$group" -v flat="$theirs" -v views="$ours" \
                'BEGIN { printf "%-6s %-10s %9.1f %9.1f %+9.1f\n", check, group, flat, views, views - flat }'
        done
    done
} > "$report"
cat "$report"

# Hold each group to the window: the views may read worse than flat timing
# by up to 10 ps, and better by at most 1 ps
outside=$(awk -v better=1.0 -v worse=10.0 '
    $1 ~ /^(setup|hold)$/ && NF == 5 {
        rows++
        if ($5 > better) { printf "%s %s reads %.1f ps better than flat timing (at most %.1f)\n", $1, $2, $5, better; bad++ }
        else if ($5 < -worse) { printf "%s %s reads %.1f ps worse than flat timing (at most %.1f)\n", $1, $2, -$5, worse; bad++ }
    }
    END { if (rows != 12) printf "the table holds %d rows, not 12\n", rows }' "$report")
if [ -n "$outside" ]; then
    echo "$outside" | sed 's/^/abstract_correlation: outside the window, /'
    stop "$(echo "$outside" | wc -l) groups outside the window of 1 ps better to 10 ps worse than flat timing"
fi
echo "abstract_correlation: every group within 1 ps better to 10 ps worse than flat timing"

echo "abstract_correlation: table in $report, worst paths in $out/*.paths.txt, top constraints in $out/top_*.sdc"
echo "abstract_correlation: done"
