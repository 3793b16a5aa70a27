# Equivalence check commands

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

# Claim: mode reset (rst_n low for three cycles) by default, since the routed
# netlist holds copies of the split clock gates, whose latches may power up
# unlike the one gate of the RTL; the placed netlist, before the split, is
# proved for every power-up state (mode replace)
EQUIV_CLAIM ?= reset
EQUIV_CLAIM_PLACED = replace
# Planted fault: xor turns the netlist's first XOR2x2 into an XNOR2x2, port
# the output buffer of st_valid[0] into an inverter
EQUIV_FAULT ?= xor
export EQUIV EQUIV_THREADS EQUIV_BUDGET EQUIV_CLAIM EQUIV_FAULT

EQUIV_RUN = tools/run_equiv.sh
EQUIV_FAULT_RUN = tools/run_equiv_fault.sh

# RTL against the RTL of an earlier commit, with the macro model in both
RTL_EQUIV_RUN = tools/run_rtl_equiv.sh
