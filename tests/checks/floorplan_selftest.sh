#!/usr/bin/env bash
# Loupe-AWB placed floorplan check self-test
set -uo pipefail
build=$(realpath -m "${1:-build/flow}")
cd "$(dirname "$0")/../.."

work=$(realpath -m "${CHECK_WORK:-build/placed_check}")
mkdir -p "$work"
export BUILD=$work
source tests/checks/selftest_steps.sh
placed_db=${PLACED_DB:-$build/5_place.odb}
start_db=${START_DB:-$build/4_scan.odb}
chain_file=${CHAIN_FILE:-$build/reports/scan_chains.txt}

# Check the placed block as built
note "floorplan of $placed_db from $start_db"
floorplan_passes utilization outline pins macros channels keep-outs

# Break one rule in each copy
# The copies add buffers worth 1.5 points to the start netlist, lower the die top by a row, move a pixel input to
# the east edge, lift a grid SRAM a row off the north core edge, narrow a line memory channel by one site, and move a
# cell into a halo, remove a channel's soft blockage or remove a macro's halo blockage. A macro moves with its halo
# blockage and the end caps against it, so that each copy fails its own item and no other.
for case in "utilization:utilization:start" outline:outline pins:pins macros:macros channels:channels \
    halo_cell:keep-outs soft_blockage:keep-outs halo_blockage:keep-outs; do
    IFS=: read -r mode item broken <<< "$case"
    if floorplan_fails floorplan_bad "$mode" "$item" "$broken"; then
        failures=$(grep '^FAIL  ' "$work/floorplan_$mode.log" | cut -c7-34 | sed 's/ *$//' | paste -sd, -)
        if [ "$failures" = "$item" ]; then
            record ok "$mode fails $item alone"
        else
            record miss "$mode should fail $item alone, failed: ${failures:-nothing}"
        fi
    fi
done

summary
