# Equivalence check commands

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
export EQUIV EQUIV_THREADS EQUIV_BUDGET

EQUIV_RUN = tools/run_equiv.sh
EQUIV_FAULT_RUN = tools/run_equiv_fault.sh
