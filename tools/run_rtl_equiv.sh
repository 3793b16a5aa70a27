#!/bin/sh
# Equivalence of the RTL of an earlier commit and the RTL of this tree, at the
# block's ports, with the register macro's simulation model in both designs
#
# usage: tools/run_rtl_equiv.sh COMMIT WORK_DIR [PATCH]
#
# The earlier RTL, with RTL_EQUIV_GOLDEN_PATCH applied if set, is written as
# the reference (gatesyn ref); this tree's RTL, with PATCH applied to a copy
# if given, is synthesized with the same model and proved against it
# (eqcheck). The macro model stands in for the macro's
# box, since a box is compared at its pins and a gated clock pin differs
# there by design. Claim: mode replace (every power-up state), scan_en held
# at 0, clock gates read as enables, and the model's x on a read of the word
# written at the same edge taken as any value (golden_x: dont_care).
# Exit 0 only on an equivalent verdict with nothing dropped.

set -eu

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tools/run_rtl_equiv.sh COMMIT WORK_DIR [PATCH]" >&2
    exit 5
fi
commit=$1
work=$(realpath -m "$2")
patch_file=${3:+$(realpath -m "$3")}
cd "$(dirname "$0")/.."

top=leeward_viu
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
platform_dir=${PLATFORM_DIR:-build/flow/platform}
model=sim/fakeregfile_64x64.v
started=$(date +%s)

fail() {
    echo "rtl_equiv: FAIL, $*"
    exit 5
}

[ -d "$platform_dir/lib/NLDM" ] || fail "no platform libraries in $platform_dir"
[ -f "$model" ] || fail "no macro model $model"
git cat-file -e "$commit^{commit}" 2>/dev/null || fail "no commit $commit in this repository"

settings=$(tclsh <<'EOF'
source flow/settings/synthesis.tcl
puts "$mul_lanes|$vt_flavours"
EOF
)
mul_lanes=${settings%%|*}
vt_flavours=${settings#*|}

# The slow-corner cell libraries; the macro is the model, not a box
lib_dir=$(realpath "$platform_dir/lib/NLDM")
lib_options=""
quoted=""
for flavour in $vt_flavours; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        set -- "$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*
        [ $# -eq 1 ] && [ -f "$1" ] || fail "not one $group $flavour library in $lib_dir"
        lib_options="$lib_options --lib $1"
        quoted="$quoted${quoted:+, }'$1'"
    done
done

# The two RTL trees: the commit's, and this tree's (patched in a copy)
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/check/in"
git archive "$commit" rtl | tar -x -C "$work/golden"
golden_patch=${RTL_EQUIV_GOLDEN_PATCH:-}
if [ -n "$golden_patch" ]; then
    [ -f "$golden_patch" ] || fail "no patch $golden_patch"
    patch_path=$(realpath "$golden_patch")
    (cd "$work/golden" && patch -s -p1 < "$patch_path") || fail "the golden patch does not apply"
    echo "rtl_equiv: golden patched with $golden_patch"
fi
cp -r rtl "$work/candidate/"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    (cd "$work/candidate" && patch -s -p1 < "$patch_file") || fail "the patch does not apply"
    echo "rtl_equiv: candidate patched with $patch_file"
fi
echo "rtl_equiv: golden RTL of $(git rev-parse --short "$commit"), candidate RTL of this tree"

# Write the reference and synthesize the candidate
gatesyn ref --top "$top" $lib_options -G "MUL_LANES=$mul_lanes" --threads "$threads" \
    --findings "$work/check/in/ref.findings" -o "$work/check/in/ref.v" \
    "$work"/golden/rtl/*.v "$model" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference was not written, see $work/ref.log"; }
gatesyn --top "$top" $lib_options -G "MUL_LANES=$mul_lanes" --threads "$threads" --same-polarity \
    --stages "$work/check/in/stages" -o "$work/check/in/net.v" \
    "$work"/candidate/rtl/*.v "$model" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; fail "the candidate was not synthesized, see $work/synth.log"; }
[ -f "$work/check/in/ref.v.boxes" ] && [ -f "$work/check/in/net.v" ] || fail "no reference or candidate in $work/check/in"
echo "rtl_equiv: reference and candidate written in $(( $(date +%s) - started )) s"

cat > "$work/check/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

step=$(date +%s)
set +e
(cd "$work/check" && timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
grep -E "Verdict:|diagnosis:|Found difference" "$work/check/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' || true
verdict=none
if [ -f "$work/check/report.json" ]; then
    verdict=$(python3 - "$work/check/report.json" <<'EOF'
import json
import sys

with open(sys.argv[1]) as stream:
    report = json.load(stream)
counted = report.get("counted", {})
print(report.get("verdict", "none"))
print(f"rtl_equiv: outputs {counted.get('outputs_compared')}, registers {counted.get('stores')}, "
      f"instances dropped {counted.get('instances_dropped')}", file=sys.stderr)
dropped = counted.get("instances_dropped")
if dropped not in ([0, 0], None):
    print("DROPPED")
EOF
) || verdict=unreadable
fi
echo "rtl_equiv: eqcheck exit $status in $(( $(date +%s) - step )) s, $(( $(date +%s) - started )) s in all, log in $work/check"

case $status in
    0)
        case "$verdict" in
            EQUIVALENT) echo "rtl_equiv: PASS, the RTL equals that of $commit at the ports"; exit 0 ;;
            *) fail "exit 0 with verdict $verdict" ;;
        esac
        ;;
    1) echo "rtl_equiv: FAIL, not equivalent"; exit 1 ;;
    2|124|137) echo "rtl_equiv: FAIL, no answer"; exit 2 ;;
    *) echo "rtl_equiv: FAIL, exit $status"; exit 5 ;;
esac
