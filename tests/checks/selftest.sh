#!/usr/bin/env bash
# Loupe-AWB layout check self-test
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${CHECK_WORK:-build/dbcheck}")
mkdir -p "$work"
export BUILD=$work
source tests/checks/selftest_steps.sh

# Run a check on a database and on a broken copy of it
# The listed items must pass on the database first, because a broken copy proves nothing otherwise. The copy must
# then fail them and make the check exit 1.
check_with_copy() {
    local check=$1 bad=$2 source_db=$3 item
    shift 3
    run "$work/$check.log" env DB="$source_db" "${openroad[@]}" "scripts/check_$check.tcl"
    for item in "$@"; do
        expect_item "$work/$check.log" "$item" PASS
    done
    if run "$work/${bad}_make.log" env SOURCE_DB="$source_db" BAD_DB="$work/$bad.odb" \
        "${openroad[@]}" "tests/checks/$bad.tcl"; then
        grep '^bad:' "$work/${bad}_make.log" | sed 's/^/    /'
        run "$work/$bad.log" env DB="$work/$bad.odb" "${openroad[@]}" "scripts/check_$check.tcl"
        expect_exit "$work/$bad.log" $?
        for item in "$@"; do
            expect_item "$work/$bad.log" "$item" FAIL
        done
    else
        record miss "${check//_/ }: the broken copy was not written, see $work/${bad}_make.log"
    fi
}

# Build the small design
# It has the ports, reset synchronizers, output clock gate and 24 stitched chains of the block, and its database holds
# the reserved M7 obstructions, a strap and a wire on free M7 tracks. Its outline is sized for its pins, and it has no
# SRAMs.
note "building the small design in $work"
python3 -B tests/checks/small_design.py "$work" | sed 's/^/    /'
source_db=$work/small.odb
chain_file=$work/small_chains.txt
if ! run "$work/small_database.log" env SMALL_NETLIST="$work/small.v" SMALL_DB="$source_db" "${openroad[@]}" \
    tests/checks/small_database.tcl; then
    record miss "small design: no database, see $work/small_database.log"
    summary
    exit 1
fi
grep '^small database:' "$work/small_database.log" | sed 's/^/    /'

# Reserved M7 tracks
# The bad copy has a signal wire and a supply strap on reserved tracks.
note "reserved tracks on $source_db"
check_with_copy reserved_tracks reserved_tracks_bad "$source_db" "signal and clock wires" "special wires"

# Clock trees
# Ten buffers on the axi_clk root delay that whole tree against clk.
note "clock trees on $source_db"
check_with_copy clock_trees clock_tree_bad "$source_db" "tree balance"

# Floorplan and scan chains
# Each broken copy breaks one item: a loop in chain 0, a fork from chain 1, a chain that ends on a synchronizer first
# stage, too many SLVT cells, reserved-track obstructions gone before routing, and a signal wire on M8. The small
# design has no SRAMs and a low utilization, so the check fails it on utilization, macros, channels and keep-outs, and
# exits 1 on it too. Those items are shown failing on copies of the placed block by the placed floorplan self-test.
note "floorplan and scan chains on $source_db with $chain_file"
placed_db=$source_db
start_db=$source_db
floorplan_passes "scan flops" "scan chains" "scan chain lengths" "scan chain ends" "scan chain file" "SLVT share" \
    "reserved M7 tracks" layers outline pins
for case in "scan_chain_bad swap:scan chains" "scan_chain_bad reconnect:scan chains" \
    "scan_chain_bad end:scan chain ends" "floorplan_bad slvt:SLVT share" \
    "floorplan_bad obstructions:reserved M7 tracks" "floorplan_bad layer:layers"; do
    read -r script mode <<< "${case%%:*}"
    floorplan_fails "$script" "$mode" "${case#*:}"
done

summary
