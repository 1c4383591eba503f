# Layout check self-test steps
# The caller sets work and exports BUILD before sourcing this file.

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

# Run the floorplan check on placed_db, start_db and chain_file and expect the listed items to pass
floorplan_passes() {
    local item
    run "$work/floorplan.log" env PLACED_DB="$placed_db" START_DB="$start_db" CHAIN_FILE="$chain_file" \
        "${openroad[@]}" scripts/check_floorplan.tcl
    for item in "$@"; do
        expect_item "$work/floorplan.log" "$item" PASS
    done
}

# Break one floorplan rule in a copy and expect its item to fail
# The copy is made from placed_db and checked in its place, or from start_db when the last argument is start.
floorplan_fails() {
    local script=$1 mode=$2 item=$3 broken=${4:-placed}
    local bad_db=$work/floorplan_$mode.odb
    local copied=$placed_db placed=$bad_db start=$start_db
    if [ "$broken" = start ]; then
        copied=$start_db
        placed=$placed_db
        start=$bad_db
    fi
    note "floorplan with $mode"
    if ! run "$work/floorplan_${mode}_make.log" env SOURCE_DB="$copied" CHAIN_FILE="$chain_file" MODE="$mode" \
        BAD_DB="$bad_db" "${openroad[@]}" "tests/checks/$script.tcl"; then
        record miss "floorplan $mode: the broken copy was not written, see $work/floorplan_${mode}_make.log"
        return 1
    fi
    grep '^bad:' "$work/floorplan_${mode}_make.log" | sed 's/^/    /'
    run "$work/floorplan_$mode.log" env PLACED_DB="$placed" START_DB="$start" CHAIN_FILE="$chain_file" \
        "${openroad[@]}" scripts/check_floorplan.tcl
    expect_exit "$work/floorplan_$mode.log" $?
    expect_item "$work/floorplan_$mode.log" "$item" FAIL
}

# Print the totals and return the verdict
summary() {
    echo "selftest: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
