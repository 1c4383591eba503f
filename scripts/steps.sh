# Counted steps for the CI and sign-off scripts
# The caller sets logs and prefix before sourcing this file.

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$prefix: $name started"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$prefix: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$prefix: $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Start one named step in the background
background=()
step_background() {
    local name=$1
    shift
    echo "$prefix: $name started in the background"
    rm -f "$logs/$name.status"
    (
        start=$SECONDS
        "$@" > "$logs/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$logs/$name.status"
    ) &
    background+=("$name")
}

# Wait for the background steps and count them
# A step that left no status counts as failed.
wait_background() {
    local name status seconds
    wait
    for name in "${background[@]}"; do
        status=1
        seconds=unknown
        [ -f "$logs/$name.status" ] && read -r status seconds < "$logs/$name.status"
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
            echo "$prefix: $name passed ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "$prefix: $name FAILED ($seconds s), last lines of $logs/$name.log:"
            tail -25 "$logs/$name.log" | sed 's/^/    /'
        fi
    done
    background=()
}

# Print the totals and return the verdict
finish() {
    echo "$prefix: failed steps: ${failures[*]:-none}"
    echo "$prefix: took $SECONDS s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
