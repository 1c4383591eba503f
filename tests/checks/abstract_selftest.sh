#!/usr/bin/env bash
# Abstract check on a bad abstract
# Adds an M7 obstruction over the first reserved track to a copy of the abstract, and expects the check to fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
work=build/checks
mkdir -p "$work"
for file in "$build/final.def" "$build/final.lef"; do
    [ -f "$file" ] || { echo "selftest: missing $file"; exit 1; }
done

# Put an obstruction on the first reserved track
start=$(awk '/^UNITS DISTANCE MICRONS/ {units = $4} /^TRACKS X .* LAYER M7 ;/ {print $3 / units; exit}' "$build/final.def")
awk -v x="$start" '
    /^OBS/ && !done {print; printf "    LAYER M7 ;\n      RECT %.3f 10.000 %.3f 20.000 ;\n", x - 0.016, x + 0.016; done = 1; next}
    /^END loupe_awb/ && !done {printf "  OBS\n    LAYER M7 ;\n      RECT %.3f 10.000 %.3f 20.000 ;\n  END\n", x - 0.016, x + 0.016; done = 1}
    {print}' "$build/final.lef" > "$work/abstract_bad.lef"
echo "selftest: obstruction at x = $start um added to $work/abstract_bad.lef"

# Expect the good abstract to pass and the bad one to fail
scripts/check_abstract.py "$build/final.def" "$build/final.lef" || { echo "selftest: FAIL, the built abstract fails"; exit 1; }
if scripts/check_abstract.py "$build/final.def" "$work/abstract_bad.lef"; then
    echo "selftest: FAIL, the bad abstract passed"
    exit 1
fi
echo "selftest: PASS, the bad abstract failed as expected"
