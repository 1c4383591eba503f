#!/usr/bin/env bash
# Top-level rehearsal on a bad view
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?usage: tests/checks/rehearse_selftest.sh VIEWS_DIR WORK_DIR}
work=${2:?usage: tests/checks/rehearse_selftest.sh VIEWS_DIR WORK_DIR}
views=$(realpath -m "$views")
work=$(realpath -m "$work")
failed=0
rm -rf "$work"
mkdir -p "$work/views"

# Give each corner's max view as its min view too
# That is a view with one clock-to-output arc per output, the longest, which the top level then also takes for hold.
for file in loupe_awb.v loupe_awb.spef loupe_awb_ss.lib loupe_awb_ff.lib; do
    [ -f "$views/$file" ] || { echo "selftest: missing $views/$file"; exit 1; }
    ln -s "$views/$file" "$work/views/$file"
done
for corner in ss ff; do
    sed '1s/^library (\(.*\)) {$/library (\1_min) {/' "$views/loupe_awb_$corner.lib" > "$work/views/loupe_awb_${corner}_min.lib"
done
echo "selftest: rehearsing with the max views as the min views"
scripts/rehearse_top.sh "$work/views" "$work/out" > "$work/rehearsal.log" 2>&1
status=$?
echo "selftest: exit status $status, last line: $(tail -1 "$work/rehearsal.log")"
if [ $status -ne 0 ] && tail -1 "$work/rehearsal.log" | grep -q '^REHEARSAL FAIL'; then
    echo "selftest: ok    the rehearsal fails"
else
    echo "selftest: MISS  the rehearsal should fail"
    failed=1
fi

# Expect hold misses at the registers that capture the outputs, and no setup miss there
results=$work/out/results.csv
if [ ! -s "$results" ]; then
    echo "selftest: MISS  no results in $results"
    failed=1
else
    for corner in ss ff; do
        # Registers with no path in either run carry "none", which awk would compare as a string
        hold=$(awk -F, -v corner=$corner '$1 == corner && $5 == "output" && $12 != "none" && ($12 + 0 > 2 || $12 + 0 < -2)' "$results" | wc -l)
        setup=$(awk -F, -v corner=$corner '$1 == corner && $5 == "output" && $9 != "none" && ($9 + 0 > 2 || $9 + 0 < -2)' "$results" | wc -l)
        echo "selftest: $corner, $hold output registers differ in hold, $setup in setup"
        if [ "$hold" -gt 0 ] && [ "$setup" -eq 0 ]; then
            echo "selftest: ok    $corner hold misses at the output registers, setup unchanged"
        else
            echo "selftest: MISS  $corner should miss hold at output registers and keep setup"
            failed=1
        fi
    done
fi

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, the rehearsal finds a view without shortest-path arcs"
