# Tool commands

THREADS ?= 8
export THREADS

SYNTH_VERSION := gatesyn --version
PNR_VERSION := laypnr --version
SIM_VERSION := poppy --version
EQUIV_VERSION := eqcheck --version

# Synthesis reads its settings and paths from the environment
SYNTH = gatesyn tools/synth.tcl

# Place and route runs one Tcl script a stage
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM = poppy sim
SIM_RUN = $(CURDIR)/tools/simulate.sh
EQUIV = eqcheck --config

# Extraction for the block views, the same engine as the sign-off run's
EXTRACTOR = openroad -exit -no_splash -threads $(THREADS)

# Pictures of a layout, and the GDS merge
VIEWER = openroad -exit -no_splash -threads $(THREADS)
GDS_MERGE = klayout -zz -r

# Hooks for the router's own commands, sourced by the layout scripts
export SETUP_REPAIR_HOOK := tools/hooks/setup_repair.tcl
export WIRING_CHECK_HOOK := tools/hooks/wiring_check.tcl
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Read-back of the hand-off views in the open tools, as the SoC reads them
LAYOUT_READER = openroad -exit -no_splash -threads $(THREADS)
TIMER = sta -no_splash -exit
