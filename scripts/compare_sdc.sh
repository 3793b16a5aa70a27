#!/bin/sh
# Written SDC against the project's constraints

set -u
cd "$(dirname "$0")/.."

original=$1
written=$2
database=${SDC_DB:-build/flow/results/6_final.odb}
spef=${SDC_SPEF:-build/signoff/closing/parasitics/SS.spef}
platform=${PLATFORM_DIR:-build/flow/platform}
logs=${SDC_LOGS:-build/handoff_logs}
router=${PNR:-$(make -s --no-print-directory print-pnr)}
name=$(basename "$written" .sdc)

echo "compare_sdc: $written against $original"
for file in "$original" "$written" "$database" "$spef"; do
    if [ ! -f "$file" ]; then
        echo "compare_sdc: FAIL, no file $file"
        exit 1
    fi
done
mkdir -p "$logs"

# Refuse the sign-off command's budget procedures, which the top level does not have
sourced=$(grep -n -E '/opt/signoff|^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_tree_built' "$written" | head -3)
if [ -n "$sourced" ]; then
    echo "compare_sdc: FAIL, $written does not stand alone:"
    echo "$sourced"
    exit 1
fi
echo "compare_sdc: $written names no sign-off procedure and sources no file"

# Time the mode once with each, on the same database and parasitics
for run in original written; do
    if [ $run = original ]; then file=$original; tree=1; else file=$written; tree=0; fi
    log=$logs/${name}_$run.log
    SDC_DB=$database SDC_PLATFORM=$platform SDC_SPEF=$spef SDC_READ=$file SDC_TREE=$tree SDC_WRITE= \
        $router scripts/timed_sdc.tcl > "$log" 2>&1
    result=$?
    if [ $result -ne 0 ] || ! grep -q '^timed_sdc: done' "$log"; then
        echo "compare_sdc: FAIL, the $run constraints did not time (exit $result), log in $log"
        grep -E 'ERROR|Error' "$log" | head -5
        exit 1
    fi
    # Refuse warnings while reading, such as a name that matches nothing
    warnings=$(sed -n '/^timed_sdc: reading/,$p' "$log" | grep -E 'WARNING|Warning')
    if [ -n "$warnings" ]; then
        echo "compare_sdc: FAIL, warnings while reading the $run constraints, log in $log"
        echo "$warnings" | head -5
        exit 1
    fi
    grep '^timed_sdc: slack' "$log" | sed 's/^timed_sdc: slack //' > "$logs/${name}_$run.slack"
done

# Compare the worst slacks, corner by corner
echo "compare_sdc: worst slack (ps), project's constraints against the written SDC:"
if ! paste "$logs/${name}_original.slack" "$logs/${name}_written.slack" | awk '
    NF != 6 || $1 != $4 || $2 != $5 { print "compare_sdc:   cannot pair \"" $0 "\""; broken = 1; next }
    {
        same = ($3 == $6)
        printf "compare_sdc:   %s %-5s %10.4f %10.4f  %s\n", $1, $2, $3, $6, same ? "same" : "DIFFERENT"
        if (!same) differ = 1
        count++
    }
    END { exit (broken || differ || count != 4) }'; then
    echo "compare_sdc: FAIL, the written SDC times $name differently, logs in $logs/${name}_*.log"
    exit 1
fi
echo "compare_sdc: PASS"
