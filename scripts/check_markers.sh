#!/usr/bin/env bash
# Loupe-AWB router markers on the final database
# Runs the router's own checker over the whole final database, tile by tile, and classifies each marker against the
# final GDS with scripts/router_markers.py. Passes only with MARKERS PASS: no marker real or unclear. A marker may
# stand only where the GDS does not have it in that form, or meets there both the deck's rules and the technology
# LEF's, which sign-off's routing check applies. Arguments: the build folder and the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/flow}
out=${2:-$build/checks/markers}
threads=${MARKER_THREADS:-4}
mkdir -p "$out"
for file in "$build/final.odb" "$build/final.gds"; do
    [ -f "$file" ] || { echo "MARKERS FAIL missing $file"; exit 1; }
done
rm -f "$out/markers.rpt"
if ! env BUILD="$build" THREADS="$threads" DB="$build/final.odb" REPORT="$out/markers.rpt" \
        openroad -no_splash -exit -threads "$threads" scripts/router_markers.tcl > "$out/checker.log" 2>&1; then
    tail -5 "$out/checker.log"
    echo "MARKERS FAIL the router's checker stopped, see $out/checker.log"
    exit 1
fi
grep '^markers:' "$out/checker.log"
[ -f "$out/markers.rpt" ] || { echo "MARKERS FAIL the checker wrote no report"; exit 1; }
python3 -B scripts/router_markers.py "$out/markers.rpt" --gds "$build/final.gds" --top loupe_awb \
    --csv "$out/markers.csv" --summary "$out/summary.csv" | tee "$out/classify.log"
status=${PIPESTATUS[0]}
tail -1 "$out/classify.log" | grep -q '^MARKERS PASS' && [ "$status" -eq 0 ]
