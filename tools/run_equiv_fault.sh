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

# Turn the first XOR2x2 into an XNOR2x2 of the same flavour
# Inverting a gate's output keeps its pins and changes what every reader of that net sees.
mkdir -p "$(dirname "$broken")"
sed -E '0,/^( *)XOR2x2_(ASAP7_75t_[A-Z]+) /s//\1XNOR2x2_\2 /' "$netlist" > "$broken"
gate=$(diff "$netlist" "$broken" | sed -n 's/^> *XNOR2x2_[A-Za-z0-9_]* \([^ ]*\) .*/\1/p' | head -1)
if [ "$(diff "$netlist" "$broken" | grep -c '^>')" -ne 1 ] || [ -z "$gate" ]; then
    echo "equiv-fault: FAIL, no XOR2x2 gate changed in $broken"
    exit 1
fi
echo "equiv-fault: gate $gate made XNOR2x2 in $broken"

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
