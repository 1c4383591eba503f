#!/usr/bin/env bash
# Loupe-AWB layout check self-test
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${CHECK_WORK:-build/dbcheck}")
mkdir -p "$work"
export BUILD=$work
openroad=(openroad -no_splash -exit -threads 4)
passed=0
failed=0

note() {
    echo "selftest: $*"
}

record() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "selftest: ok    $2"
    else
        failed=$((failed + 1))
        echo "selftest: MISS  $2"
    fi
}

# Run a script into a log and return its exit code
run() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
}

# Expect an item of a check log to show a status
expect_item() {
    local log=$1 item=$2 status=$3 line
    line=$(grep -E "^(PASS|FAIL)  $item  " "$log" | head -1)
    if [ "${line%% *}" = "$status" ]; then
        record ok "$item is $status in $log"
    else
        record miss "$item should be $status in $log, saw: ${line:-no such line}"
    fi
    awk -v item="$item" 'index($0, "PASS  " item "  ") == 1 || index($0, "FAIL  " item "  ") == 1 {shown = 1; print "    " $0; next}
        shown && /^      / && shown++ <= 3 {print "    " $0; next} {shown = 0}' "$log"
}

# Expect a check to have exited 1
expect_exit() {
    local log=$1 code=$2
    if [ "$code" -eq 1 ]; then
        record ok "exit 1 for $log"
    else
        record miss "exit $code for $log, expected 1"
    fi
}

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
    echo "selftest: $passed passed, $failed failed"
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
# exits 1 on it too. Those items are judged on the placed block in CI.
note "floorplan and scan chains on $source_db with $chain_file"
run "$work/floorplan.log" env PLACED_DB="$source_db" START_DB="$source_db" CHAIN_FILE="$chain_file" \
    "${openroad[@]}" scripts/check_floorplan.tcl
for item in "scan flops" "scan chains" "scan chain lengths" "scan chain ends" "scan chain file" "SLVT share" \
    "reserved M7 tracks" layers outline pins; do
    expect_item "$work/floorplan.log" "$item" PASS
done
for case in "scan_chain_bad swap:scan chains" "scan_chain_bad reconnect:scan chains" \
    "scan_chain_bad end:scan chain ends" "floorplan_bad slvt:SLVT share" \
    "floorplan_bad obstructions:reserved M7 tracks" "floorplan_bad layer:layers"; do
    item=${case#*:}
    read -r script mode <<< "${case%%:*}"
    bad_db="$work/floorplan_$mode.odb"
    note "floorplan with $mode"
    if run "$work/floorplan_${mode}_make.log" env SOURCE_DB="$source_db" CHAIN_FILE="$chain_file" MODE="$mode" \
        BAD_DB="$bad_db" "${openroad[@]}" "tests/checks/$script.tcl"; then
        grep '^bad:' "$work/floorplan_${mode}_make.log" | sed 's/^/    /'
        run "$work/floorplan_$mode.log" env PLACED_DB="$bad_db" START_DB="$source_db" CHAIN_FILE="$chain_file" \
            "${openroad[@]}" scripts/check_floorplan.tcl
        expect_exit "$work/floorplan_$mode.log" $?
        expect_item "$work/floorplan_$mode.log" "$item" FAIL
    else
        record miss "floorplan $mode: the broken copy was not written, see $work/floorplan_${mode}_make.log"
    fi
done

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
