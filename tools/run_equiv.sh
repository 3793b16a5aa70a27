#!/bin/sh
# Netlist equivalence with the RTL

set -eu

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tools/run_equiv.sh NETLIST WORK_DIR [STAGES_DIR]" >&2
    exit 5
fi
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
stages=${3:+$(realpath -m "$3")}
cd "$(dirname "$0")/.."

top=${EQUIV_TOP:-leeward_viu}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
equiv_command=${EQUIV:-eqcheck --config}
removed_ports=${EQUIV_REMOVE_PORTS:-scan_out}
platform_dir=${PLATFORM_DIR:-build/flow/platform}
rtl_dir=${RTL_DIR:-rtl}
started=$(date +%s)

fail() {
    echo "equiv: FAIL, $*"
    exit 5
}

elapsed() {
    echo $(( $(date +%s) - $1 ))
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$platform_dir/lib/NLDM" ] || fail "no platform libraries in $platform_dir"
if [ -n "$stages" ]; then
    [ -f "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
fi
echo "equiv: $netlist"

# Read the synthesis settings
# Tcl reads them, so MUL_LANES and the threshold flavours match the netlist's synthesis.
settings=$(tclsh <<'EOF'
source flow/settings/synthesis.tcl
puts "$mul_lanes|$vt_flavours|$macro_master"
EOF
)
mul_lanes=${settings%%|*}
settings=${settings#*|}
vt_flavours=${settings%%|*}
macro_master=${settings#*|}
echo "equiv: MUL_LANES=$mul_lanes, flavours $vt_flavours, macro $macro_master"

# Collect the slow-corner libraries that synthesis reads
lib_dir=$(realpath "$platform_dir/lib/NLDM")
libraries=""
for flavour in $vt_flavours; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        set -- "$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*
        [ $# -eq 1 ] && [ -f "$1" ] || fail "not one $group $flavour library in $lib_dir"
        libraries="$libraries $1"
    done
done
[ -f "$lib_dir/$macro_master.lib" ] || fail "no library for $macro_master"
libraries="$libraries $lib_dir/$macro_master.lib"

# Make the work folder
# eqcheck refuses a path through a link and inputs in its own folder.
# The folder is therefore the resolved one, with the inputs in in/ below it.
mkdir -p "$work"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/difference.vcd" "$work/summary.txt"
mkdir -p "$work/in"
echo "equiv: work folder $work"

# Write the reference from the RTL
step=$(date +%s)
lib_options=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
done
port_options=""
for port in $removed_ports; do
    port_options="$port_options --remove-port $port"
done
gatesyn ref --top "$top" $lib_options -G "MUL_LANES=$mul_lanes" $port_options --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$rtl_dir"/*.v > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference was not written, see $work/ref.log"; }
[ -f "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "no reference in $work/in"
findings=$(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | awk '{printf " %s %s", $1, $2}')
echo "equiv: reference written in $(elapsed "$step") s, findings:$findings"

# Copy the netlist without the scan outputs
python3 tools/remove_ports.py "$top" "$netlist" "$work/in/net.v" $removed_ports \
    || fail "the netlist copy was not written"

# Copy the synthesis stages as hints
# Hard links spare the copy, and eqcheck refuses a symbolic link.
hints=""
if [ -n "$stages" ]; then
    if ! cp -rl "$stages" "$work/in/stages" 2>/dev/null; then
        rm -rf "$work/in/stages"
        cp -r "$stages" "$work/in/stages"
    fi
    hints="'in/stages'"
    echo "equiv: hints from $stages"
else
    echo "equiv: no hints"
fi

# Write the job
# With EQUIV_CLAIM=reset (the default) both designs start from rst_n held low
# for three cycles, which also lets the search give a trace for a difference
# that only shows after a reset. EQUIV_CLAIM=replace takes every power-up
# state of the netlist; a netlist with copies of a clock gate ends with no
# answer under it, since the copies' latches may power up apart.
case "${EQUIV_CLAIM:-reset}" in
    replace) claim='mode: replace' ;;
    reset) claim='mode: reset\nreset: {rst_n: 0}\nreset_cycles: 3' ;;
    *) echo "equiv: FAIL, unknown claim ${EQUIV_CLAIM}"; exit 4 ;;
esac
echo "equiv: claim ${EQUIV_CLAIM:-reset}"
quoted=""
for library in $libraries; do
    quoted="$quoted${quoted:+, }'$library'"
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY_FILES@|$quoted|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@CLAIM@|$claim|" tools/equiv_job.yaml.in > "$work/job.yaml"

# Run the check in its folder
# The outer time-out only catches a hang past the tool's own budget.
step=$(date +%s)
echo "equiv: $equiv_command job.yaml, $threads threads, budget $budget s"
set +e
(cd "$work" && timeout --kill-after=30 $((budget + 300)) $equiv_command job.yaml > eqcheck.out 2>&1)
status=$?
set -e
check_time=$(elapsed "$step")

# Summarize the verdict
grep -E "Verdict:|diagnosis:|Found difference" "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' > "$work/summary.txt" || true
verdict=none
if [ -f "$work/report.json" ]; then
    verdict=$(python3 - "$work/report.json" 2>>"$work/summary.txt" <<'EOF'
import json
import sys

with open(sys.argv[1]) as stream:
    report = json.load(stream)
counted = report.get("counted", {})
print(report.get("verdict", "none"))
print(f"outputs {counted.get('outputs_compared')}, macro pins {counted.get('box_pins_compared')}, "
      f"registers {counted.get('stores')}, instances dropped {counted.get('instances_dropped')}", file=sys.stderr)
EOF
) || verdict=unreadable
fi
cat "$work/summary.txt"
echo "equiv: eqcheck exit $status in $check_time s, $(elapsed "$started") s in all, log in $work"

# Pass only on exit 0 with an equivalent verdict and nothing dropped
case $status in
    0)
        if [ "$verdict" != EQUIVALENT ]; then
            echo "equiv: FAIL, exit 0 with verdict $verdict"
            exit 5
        fi
        if ! grep -q "instances dropped \[0, 0\]" "$work/summary.txt"; then
            echo "equiv: FAIL, the check dropped instances"
            exit 5
        fi
        echo "equiv: PASS, $netlist equals the RTL"
        exit 0
        ;;
    1)
        if [ "$verdict" != NOT-EQUIVALENT ]; then
            echo "equiv: FAIL, exit 1 with verdict $verdict"
            exit 5
        fi
        echo "equiv: FAIL, not equivalent"
        exit 1
        ;;
    2) echo "equiv: FAIL, no answer"; exit 2 ;;
    3|4|5) echo "equiv: FAIL, refused or not run"; exit "$status" ;;
    124|137) echo "equiv: FAIL, no answer past the budget"; exit 2 ;;
    *) echo "equiv: FAIL, exit $status"; exit 5 ;;
esac
