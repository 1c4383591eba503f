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
# the east edge, lift a grid SRAM a row off the north core edge, move a line SRAM pair east by one site, lower a line
# SRAM off the M4 tracks, narrow a line channel by one site on each side, close the grid channel below the room for
# its hold buffers, move a cell into a halo, remove a channel's soft blockage, move another by one site, widen a
# halo blockage by one site, or remove a halo blockage. A macro moves with its halo blockage, its channel's soft
# blockage and the end caps against it, so that each copy fails its own item and no other. The log of each copy that
# breaks an SRAM, channel or keep-out rule must also hold that rule's message.
for case in "utilization:utilization:start" "outline:outline" "pins:pins" \
    "macros:macros::top edge at" "sram_x:macros::face a channel centred at" \
    "sram_grid:macros::pins off the tracks of their layer" "channels:channels::flow setting" \
    "channel_room:channels::five buffers on each of" "halo_cell:keep-outs::lies in the halo of" \
    "soft_blockage:keep-outs::no soft blockage over the channel" \
    "soft_moved:keep-outs::soft blockage from" "halo_grown:keep-outs::hard blockage from" \
    "halo_blockage:keep-outs::no hard blockage over the halo"; do
    IFS=: read -r mode item broken message <<< "$case"
    if floorplan_fails floorplan_bad "$mode" "$item" "$broken"; then
        failures=$(grep '^FAIL  ' "$work/floorplan_$mode.log" | cut -c7-34 | sed 's/ *$//' | paste -sd, -)
        if [ "$failures" = "$item" ]; then
            record ok "$mode fails $item alone"
        else
            record miss "$mode should fail $item alone, failed: ${failures:-nothing}"
        fi
        if [ -n "$message" ]; then
            if grep -qF -- "$message" "$work/floorplan_$mode.log"; then
                record ok "$mode reports \"$message\""
            else
                record miss "$mode should report \"$message\""
            fi
        fi
    fi
done

summary
