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

# Print the totals and return the verdict
finish() {
    echo "$prefix: failed steps: ${failures[*]:-none}"
    echo "$prefix: took $SECONDS s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
