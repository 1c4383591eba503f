#!/usr/bin/env bash
# Loupe-AWB layout check self-test
set -uo pipefail
cd "$(dirname "$0")/../.."

export BUILD=${BUILD:-build/flow}
work=${CHECK_WORK:-build/dbcheck}
chain_file=${CHAIN_FILE:-$BUILD/reports/scan_chains.txt}
mkdir -p "$work"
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

# Print the first existing file of a list
first_file() {
    local file
    for file in "$@"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    return 1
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

# Reserved M7 tracks
# Each check runs first on the flow's database, where the item under test must pass, because a broken copy proves
# nothing otherwise. The copy must then fail that item and exit 1. A routed database is used when there is one. On a placed one there are no M7 signal wires, so only the added wire
# is seen.
source_db=$(first_file "$BUILD/final.odb" "$BUILD/9_eco.odb" "$BUILD/8_route.odb" "$BUILD/5_place.odb")
if [ -z "$source_db" ]; then
    record miss "reserved tracks: no database in $BUILD"
else
    note "reserved tracks on $source_db"
    run "$work/reserved_tracks.log" env DB="$source_db" "${openroad[@]}" scripts/check_reserved_tracks.tcl
    expect_item "$work/reserved_tracks.log" "signal and clock wires" PASS
    expect_item "$work/reserved_tracks.log" "special wires" PASS
    if run "$work/reserved_tracks_bad_make.log" env SOURCE_DB="$source_db" BAD_DB="$work/reserved_tracks_bad.odb" \
        "${openroad[@]}" tests/checks/reserved_tracks_bad.tcl; then
        grep '^bad:' "$work/reserved_tracks_bad_make.log" | sed 's/^/    /'
        run "$work/reserved_tracks_bad.log" env DB="$work/reserved_tracks_bad.odb" "${openroad[@]}" \
            scripts/check_reserved_tracks.tcl
        expect_exit "$work/reserved_tracks_bad.log" $?
        expect_item "$work/reserved_tracks_bad.log" "signal and clock wires" FAIL
        expect_item "$work/reserved_tracks_bad.log" "special wires" FAIL
    else
        record miss "reserved tracks: the broken copy was not written, see $work/reserved_tracks_bad_make.log"
    fi
fi

# Clock trees
# Ten buffers on the axi_clk root delay that whole tree against clk.
source_db=$(first_file "$BUILD/6_cts.odb")
if [ -z "$source_db" ]; then
    record miss "clock trees: no $BUILD/6_cts.odb"
else
    note "clock trees on $source_db"
    run "$work/clock_trees.log" env DB="$source_db" "${openroad[@]}" scripts/check_clock_trees.tcl
    expect_item "$work/clock_trees.log" "tree balance" PASS
    if run "$work/clock_tree_bad_make.log" env SOURCE_DB="$source_db" BAD_DB="$work/clock_tree_bad.odb" \
        "${openroad[@]}" tests/checks/clock_tree_bad.tcl; then
        grep '^bad:' "$work/clock_tree_bad_make.log" | sed 's/^/    /'
        run "$work/clock_tree_bad.log" env DB="$work/clock_tree_bad.odb" "${openroad[@]}" scripts/check_clock_trees.tcl
        expect_exit "$work/clock_tree_bad.log" $?
        expect_item "$work/clock_tree_bad.log" "tree balance" FAIL
    else
        record miss "clock trees: the broken copy was not written, see $work/clock_tree_bad_make.log"
    fi
fi

# Floorplan and scan chains
# Each broken copy of the placed database breaks one item: a loop in chain 0, a fork from chain 1, a chain that
# ends on a synchronizer first stage, too many SLVT cells, reserved-track obstructions gone before routing, and a
# signal wire on M8.
source_db=$(first_file "$BUILD/5_place.odb")
if [ -z "$source_db" ] || [ ! -f "$chain_file" ]; then
    record miss "floorplan: no $BUILD/5_place.odb or $chain_file"
else
    note "floorplan and scan chains on $source_db with $chain_file"
    run "$work/floorplan.log" env PLACED_DB="$source_db" CHAIN_FILE="$chain_file" "${openroad[@]}" \
        scripts/check_floorplan.tcl
    for item in "scan chains" "scan chain ends" "scan chain file" "SLVT share" "reserved M7 tracks" layers; do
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
            run "$work/floorplan_$mode.log" env PLACED_DB="$bad_db" CHAIN_FILE="$chain_file" "${openroad[@]}" \
                scripts/check_floorplan.tcl
            expect_exit "$work/floorplan_$mode.log" $?
            expect_item "$work/floorplan_$mode.log" "$item" FAIL
        else
            record miss "floorplan $mode: the broken copy was not written, see $work/floorplan_${mode}_make.log"
        fi
    done
fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
