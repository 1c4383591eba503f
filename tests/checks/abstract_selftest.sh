#!/usr/bin/env bash
# Abstract check on bad abstracts
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
def=$build/final.def
lef=$build/views/loupe_awb.lef
work=${CHECK_WORK:-build/checks}
mkdir -p "$work"
for file in "$def" "$lef"; do
    [ -f "$file" ] || { echo "selftest: missing $file"; exit 1; }
done
failed=0

# Run the check on one abstract and compare the verdict and its reason
expect() {
    local name=$1 file=$2 verdict=$3 reason=$4 log=$work/abstract_$1.log
    scripts/check_abstract.py "$def" "$file" > "$log" 2>&1
    local status=$?
    tail -1 "$log" | sed 's/^/    /'
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q '^ABSTRACT PASS' "$log"; then
        echo "selftest: ok    $name passes"
    elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^ABSTRACT FAIL .*$reason" "$log"; then
        echo "selftest: ok    $name fails with \"$reason\""
    else
        echo "selftest: MISS  $name should $verdict${reason:+ with \"$reason\"}, exit status $status"
        failed=1
    fi
}

# Put an obstruction on the first reserved track
start=$(awk '/^UNITS DISTANCE MICRONS/ {units = $4} /^TRACKS X .* LAYER M7 ;/ {print $3 / units; exit}' "$def")
awk -v x="$start" '
    /^  OBS/ && !done {print; printf "    LAYER M7 ;\n      RECT %.3f 10.000 %.3f 20.000 ;\n", x - 0.016, x + 0.016; done = 1; next}
    {print}' "$lef" > "$work/abstract_on_track.lef"
echo "selftest: obstruction on the reserved track at x = $start um in $work/abstract_on_track.lef"

# Drop one M7 obstruction over a supply strap and one over signal wires
# The straps run the core's height, so an obstruction shorter than 100 um covers signal wires only.
drop() {
    awk -v long="$1" '
        /^  OBS/ {obs = 1}
        obs && /^    LAYER/ {m7 = ($2 == "M7")}
        obs && m7 && /RECT/ && !done && (($5 - $3 > 100) == long) {done = 1; next}
        {print}' "$lef"
}
drop 1 > "$work/abstract_strap_uncovered.lef"
drop 0 > "$work/abstract_wire_uncovered.lef"
for name in strap wire; do
    echo "selftest: dropped from $work/abstract_${name}_uncovered.lef:$(diff "$lef" "$work/abstract_${name}_uncovered.lef" | grep RECT | cut -c2-)"
done

# Put an obstruction beside the first reserved track, closer than the spacing a wire on it needs
awk -v x="$start" '
    /^  OBS/ && !done {print; printf "    LAYER M7 ;\n      RECT %.3f 30.000 %.3f 40.000 ;\n", x + 0.040, x + 0.072; done = 1; next}
    {print}' "$lef" > "$work/abstract_too_close.lef"

expect built "$lef" pass ""
expect on_track "$work/abstract_on_track.lef" fail "reach reserved tracks"
expect strap_uncovered "$work/abstract_strap_uncovered.lef" fail "not covered by the abstract"
expect wire_uncovered "$work/abstract_wire_uncovered.lef" fail "not covered by the abstract"
expect too_close "$work/abstract_too_close.lef" fail "reach reserved tracks"

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, the built abstract passes and every bad one fails for its reason"
