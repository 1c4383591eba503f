#!/usr/bin/env bash
# Router-marker classification on bad inputs
# Takes the final GDS and the checker's report and table that scripts/check_markers.sh wrote, and gives the
# classification a GDS with one shape moved 6 nm towards another net at a marker that met the rules, a report with
# a line it cannot read, and a GDS that does not exist. Each must end in MARKERS FAIL; the moved one with that
# marker found real. Then runs tests/checks/markers_lef_selftest.sh, whose generated corner-spacing gap meets the
# deck but not the technology LEF and must be found real. Arguments: the build folder and the check's output
# folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/flow}
markers=${2:-$build/checks/markers}
work=${3:-$build/checks/markers_selftest}
mkdir -p "$work"
for file in "$build/final.gds" "$markers/markers.rpt" "$markers/markers.csv"; do
    [ -f "$file" ] || { echo "selftest: missing $file"; exit 1; }
done
failed=0
classify() {
    python3 -B scripts/router_markers.py "$1" --gds "$2" --top loupe_awb --csv "$3" > "$4" 2>&1
}

# One shape moved towards another net
if ! python3 -B tests/checks/markers_bad.py "$build/final.gds" "$markers/markers.csv" "$work/moved.gds" \
        > "$work/moved_make.log" 2>&1; then
    cat "$work/moved_make.log"
    echo "selftest: no bad GDS could be made"
    failed=1
else
    cat "$work/moved_make.log"
    number=$(sed -n 's/^markers_bad: marker \([0-9]*\),.*/\1/p' "$work/moved_make.log")
    if classify "$markers/markers.rpt" "$work/moved.gds" "$work/moved.csv" "$work/moved.log"; then
        echo "selftest: moved shape: the classification passed (wrong)"
        failed=1
    elif ! tail -1 "$work/moved.log" | grep -q '^MARKERS FAIL [0-9]* markers: [1-9]'; then
        echo "selftest: moved shape: the classification failed without a real marker: $(tail -1 "$work/moved.log")"
        failed=1
    elif ! grep -q "^$number,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,real," "$work/moved.csv"; then
        echo "selftest: moved shape: marker $number is not found real"
        failed=1
    else
        echo "selftest: moved shape: failed as it must, marker $number real: $(tail -1 "$work/moved.log")"
    fi
fi

# A report line that cannot be read
{ head -2 "$markers/markers.rpt"; echo "    bbox = (1.0, 2.0) on Layer M2"; } > "$work/bad_line.rpt"
if classify "$work/bad_line.rpt" "$build/final.gds" "$work/bad_line.csv" "$work/bad_line.log"; then
    echo "selftest: bad report line: the classification passed (wrong)"
    failed=1
else
    echo "selftest: bad report line: failed as it must: $(tail -1 "$work/bad_line.log")"
fi

# No GDS
if classify "$markers/markers.rpt" "$work/missing.gds" "$work/missing.csv" "$work/missing.log"; then
    echo "selftest: missing GDS: the classification passed (wrong)"
    failed=1
else
    echo "selftest: missing GDS: failed as it must: $(tail -1 "$work/missing.log")"
fi

# A gap that meets the deck and not the LEF
if ! CHECK_WORK="$work" tests/checks/markers_lef_selftest.sh; then
    echo "selftest: LEF case: the classification did not fail and pass as it must"
    failed=1
fi

[ $failed -eq 0 ] && echo "selftest: PASS" || echo "selftest: FAIL"
exit $failed
