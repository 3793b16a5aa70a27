#!/bin/sh
# Manifest of the hand-off views

set -u
cd "$(dirname "$0")/.."

results=${RESULTS_DIR:-build/flow/results}
out=${HANDOFF_DIR:-build/handoff}
logs=${HANDOFF_LOGS:-build/handoff_logs}
signoff=${SIGNOFF_RUN:-build/signoff/closing}
manifest=$out/MANIFEST.txt

fail() {
    echo "handoff_manifest: FAIL, $1"
    rm -f "$manifest"
    exit 1
}

echo "handoff_manifest: $manifest"
[ -f "$logs/sources.tsv" ] || fail "no record of the views in $logs/sources.tsv; run scripts/handoff.sh first"
[ -f "$out/port_latency.rst" ] || fail "no port latency table $out/port_latency.rst"
rm -f "$manifest"

# Read the sign-off verdict again, for the layout in the results as it is now
layout="$results/6_final.def"
if [ "${HANDOFF_NO_GDS:-0}" != 1 ]; then layout="$layout $results/6_final.gds"; fi
verdict=$(python3 scripts/signoff_verdict.py "$signoff" $layout)
status=$?
echo "$verdict"
[ $status -ne 2 ] || fail "the sign-off report of $signoff cannot be read"
if [ $status -ne 0 ] && [ "${HANDOFF_ALLOW_UNSIGNED:-0}" != 1 ]; then
    fail "$signoff did not sign this layout with SIGNOFF PASS (set HANDOFF_ALLOW_UNSIGNED=1 to hand it off unsigned)"
fi

# Check that both modes' SDCs were compared with the constraints
for mode in func shift; do
    same=$(grep -c '^compare_sdc:   .* same$' "$logs/${mode}_compare.txt" 2> /dev/null)
    [ "$same" = 4 ] || fail "no full slack comparison of mode $mode in $logs/${mode}_compare.txt"
done

# Name the commit, and whether the working tree differs from it
commit=$(git rev-parse HEAD) || fail "no git commit"
if [ -n "$(git status --porcelain)" ]; then
    tree="working tree with uncommitted changes"
else
    tree="working tree clean"
fi

# List every file but the manifest with its size and checksum
files=$(cd "$out" && ls | grep -v -x 'MANIFEST.txt')
[ -n "$files" ] || fail "no views in $out"
for file in $files; do
    grep -q "^$file	" "$logs/sources.tsv" || [ "$file" = port_latency.rst ] ||
        fail "$out/$file is not one of the views that scripts/handoff.sh wrote"
done

{
    echo "Hand-off of leeward_viu"
    echo
    printf '%-15s %s\n' "commit" "$commit, $tree"
    printf '%-15s %s\n' "written" "$(date -u '+%Y-%m-%d %H:%M UTC')"
    printf '%-15s %s\n' "results" "$results"
    echo "$verdict" | sed -n 's/^signoff_verdict: //p' |
        awk '{ printf "%-15s %s\n", NR == 1 ? "sign-off" : "", $0 }'
    if [ $status -ne 0 ]; then
        printf '%-15s %s\n' "UNSIGNED" "handed off with HANDOFF_ALLOW_UNSIGNED=1, because the run above did not sign this layout with SIGNOFF PASS"
    fi
    if [ "${HANDOFF_NO_GDS:-0}" = 1 ]; then
        printf '%-15s %s\n' "GDS" "left out (HANDOFF_NO_GDS=1)"
    fi
    echo
    echo "Written SDC against the project's constraints, worst slack (ps) on the routed database:"
    for mode in func shift; do
        sed -n "s/^compare_sdc:   /  $mode /p" "$logs/${mode}_compare.txt"
    done
    echo
    printf '%-30s %12s  %-64s  %s\n' file bytes sha256 source
    for file in $files; do
        size=$(stat -c %s "$out/$file")
        sum=$(sha256sum "$out/$file" | cut -d' ' -f1)
        source=$(grep "^$file	" "$logs/sources.tsv" | cut -f2)
        if [ "$file" = port_latency.rst ]; then source="scripts/latency_table.py from ${LATENCY_RUN:-$signoff}/report.json"; fi
        printf '%-30s %12s  %-64s  %s\n' "$file" "$size" "$sum" "$source"
    done
} > "$manifest.new" || fail "cannot write $manifest"
mv "$manifest.new" "$manifest"
cat "$manifest"
echo "handoff_manifest: PASS"
