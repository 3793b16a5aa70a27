#!/bin/sh
# Floorplan and scan check

set -eu
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/4_3_place.odb}
results=$(dirname "$database")

# Take the router's command from the make include, unless make passed it
router=${PNR:-$(make -s --no-print-directory print-pnr)}

echo "check_floorplan: $database"
if [ ! -f "$database" ]; then
    echo "check_floorplan: FAIL, no database $database"
    exit 1
fi
CHECK_DB=$database CHECK_NETLIST=$results/1_synth.v CHECK_CHAINS=$results/scan_chains.tsv \
    CHECK_PLATFORM=${PLATFORM_DIR:-build/flow/platform} $router scripts/check_floorplan.tcl
