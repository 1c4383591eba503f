#!/usr/bin/env bash
# Router-marker classification against the technology LEF's rules
# Sign-off's routing check holds wires to the technology LEF's rules, which on M4 ask 40 nm from corner to corner
# where the deck's checks pass any gap between wires on adjacent tracks. Two generated cases give the classification
# one Corner Spacing marker between two M4 wires 24 nm apart across the tracks: 10 nm along them (26 nm corner to
# corner), which meets the deck but not the LEF and must be found real, and 48 nm along them (54 nm), which meets both
# and may stand. Needs no build.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${CHECK_WORK:-build/checks}/markers_lef")
mkdir -p "$work"
source tests/checks/selftest_steps.sh

# Classify one case and expect the exit code, the last line and the marker's verdict and class
expect() {
    local along=$1 code=$2 line=$3 verdict=$4 class=$5 case=$work/along_$1
    if ! python3 -B tests/checks/markers_lef_case.py "$along" "$case.gds" "$case.rpt"; then
        record miss "case at $along nm: the GDS was not written"
        return
    fi
    python3 -B scripts/router_markers.py "$case.rpt" --gds "$case.gds" --top loupe_awb --csv "$case.csv" \
        > "$case.log" 2>&1
    local status=$? last row
    last=$(tail -1 "$case.log")
    row=$(python3 -c 'import csv, sys; row = next(csv.DictReader(open(sys.argv[1]))); print(row["verdict"] + "|" + row["class"])' \
        "$case.csv" 2>/dev/null)
    if [ "$status" -eq "$code" ] && [ "$last" = "$line" ] && [ "$row" = "$verdict|$class" ]; then
        record ok "case at $along nm: exit $status, '$last', $row"
    else
        record miss "case at $along nm: exit $status, '$last', '${row:-no table}';\
 expected $code, '$line', $verdict|$class"
        tail -3 "$case.log" | sed 's/^/    /'
    fi
}

expect 10 1 "MARKERS FAIL 1 markers: 1 real, 0 not in GDS, 0 meet the deck and the LEF, 0 unclear" \
    real "GDS meets the deck, not the LEF"
expect 48 0 "MARKERS PASS 1 markers: 0 real, 0 not in GDS, 1 meet the deck and the LEF, 0 unclear" \
    meets-rule "GDS meets the deck and the LEF"
summary
