#!/bin/sh
# Equivalence check against a broken netlist

set -eu

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: tools/run_equiv_fault.sh NETLIST BROKEN_NETLIST WORK_DIR [STAGES_DIR]" >&2
    exit 1
fi
netlist=$(realpath -m "$1")
broken=$(realpath -m "$2")
work=$(realpath -m "$3")
stages=${4:+$(realpath -m "$4")}
cd "$(dirname "$0")/.."

if [ ! -f "$netlist" ]; then
    echo "equiv-fault: FAIL, no netlist $netlist"
    exit 1
fi

# Plant the fault in a copy of the netlist
# EQUIV_FAULT=xor (the default) turns the first XOR2x2 into an XNOR2x2 of the
# same flavour: inverting a gate's output keeps its pins and changes what every
# reader of that net sees. EQUIV_FAULT=port turns the output buffer of port
# EQUIV_FAULT_PORT (st_valid[0]) into an inverter of the same drive and
# flavour, which shows at the port in the first cycle after the reset.
mkdir -p "$(dirname "$broken")"
fault=${EQUIV_FAULT:-xor}
case $fault in
    xor)
        sed -E '0,/^( *)XOR2x2_(ASAP7_75t_[A-Z]+) /s//\1XNOR2x2_\2 /' "$netlist" > "$broken"
        gate=$(diff "$netlist" "$broken" | sed -n 's/^> *XNOR2x2_[A-Za-z0-9_]* \([^ ]*\) .*/\1/p' | head -1)
        new_cell=XNOR2x2
        ;;
    port)
        port=${EQUIV_FAULT_PORT:-st_valid[0]}
        if ! python3 - "$netlist" "$broken" "$port" <<'PYEOF'
import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()
# An instance of a buffer whose Y pin is the port itself
pattern = re.compile(r"^( *)BUF(x\d+)_(ASAP7_75t_[A-Z]+) (\S+) (\(\.A\(\S+\),\s*\.Y\(" + re.escape(port) + r"\)\);)", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"equiv-fault: {len(found)} buffers drive port {port}, not one")
text = pattern.sub(lambda m: f"{m.group(1)}INV{m.group(2)}_{m.group(3)} {m.group(4)} {m.group(5)}", text)
open(target, "w").write(text)
PYEOF
        then
            echo "equiv-fault: FAIL, no output buffer of $port changed"
            exit 1
        fi
        gate=$(diff "$netlist" "$broken" | sed -n 's/^> *INVx[0-9]*_[A-Za-z0-9_]* \([^ ]*\) .*/\1/p' | head -1)
        new_cell=INV
        ;;
    *)
        echo "equiv-fault: FAIL, unknown fault $fault"
        exit 1
        ;;
esac
if [ "$(diff "$netlist" "$broken" | grep -c '^>')" -ne 1 ] || [ -z "$gate" ]; then
    echo "equiv-fault: FAIL, no gate changed in $broken"
    exit 1
fi
echo "equiv-fault: fault $fault, gate $gate made $new_cell in $broken"

# Run the check, which has to find the difference
# With every power-up state allowed, a difference that needs the reset to
# show ends as no answer (seen on the first XOR2x2 of the netlist of
# commit e99031d), so the fault run starts both designs from the reset.
set +e
EQUIV_CLAIM=reset EQUIV_BUDGET=${EQUIV_FAULT_BUDGET:-5400} tools/run_equiv.sh "$broken" "$work" ${stages:+"$stages"}
status=$?
set -e

# Pass only when the check proves a difference
# No answer, a refusal or a crash says nothing of the check's power to find a fault.
if [ $status -eq 1 ]; then
    echo "equiv-fault: PASS, the broken netlist fails the check"
    exit 0
fi
echo "equiv-fault: FAIL, the check ended with exit $status, not with a difference"
exit 1
