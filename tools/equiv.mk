# Equivalence check commands

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

# Claim: mode reset (rst_n low for three cycles) by default, since the routed
# netlist holds copies of the split clock gates, whose latches may power up
# unlike the one gate of the RTL; the placed netlist, before the split, is
# proved for every power-up state (mode replace)
EQUIV_CLAIM ?= reset
EQUIV_CLAIM_PLACED = replace
export EQUIV EQUIV_THREADS EQUIV_BUDGET EQUIV_CLAIM

EQUIV_RUN = tools/run_equiv.sh
EQUIV_FAULT_RUN = tools/run_equiv_fault.sh
