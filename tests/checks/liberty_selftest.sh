#!/usr/bin/env bash
# Liberty view check on bad views
set -uo pipefail
cd "$(dirname "$0")/../.."

export BUILD=${BUILD:-build/flow}
export VIEW_CORNER=${VIEW_CORNER:-slow}
threads=${THREADS:-2}
liberty=$BUILD/views/loupe_awb_$([ "$VIEW_CORNER" = slow ] && echo ss || echo ff).lib
work=${CHECK_WORK:-build/checks}
mkdir -p "$work"
for file in "$liberty" "$BUILD/final.odb" "$BUILD/views/loupe_awb.spef" "$BUILD/views/view_constraints_func.sdc"; do
    [ -f "$file" ] || { echo "selftest: missing $file"; exit 1; }
done
failed=0

# Rewrite the timing groups of one pin
# Every timing group of the pin whose timing_type matches is scaled by a factor, or dropped for a factor of 0.
edit_arc() {
    awk -v pin="$1" -v type="$2" -v factor="$3" '
        /^    pin\("/ {inside = index($0, "pin(\"" pin "\")") > 0}
        inside && /^      timing\(\) \{/ {held = 1; group = ""}
        held {
            group = group $0 "\n"
            if ($0 != "      }") next
            held = 0
            if (group !~ "timing_type : " type ";") {printf "%s", group; next}
            if (factor == 0) next
            count = split(group, lines, "\n")
            for (i = 1; i < count; i++) {
                if (match(lines[i], /values\("[^"]*"\)/)) {
                    split(substr(lines[i], RSTART + 8, RLENGTH - 10), values, ",")
                    text = ""
                    for (j = 1; j in values; j++) text = text (j > 1 ? "," : "") sprintf("%.5f", values[j] * factor)
                    lines[i] = substr(lines[i], 1, RSTART + 7) text "\")" substr(lines[i], RSTART + RLENGTH)
                }
                print lines[i]
            }
            next
        }
        {print}'
}

# Drop one pin group
drop_pin() {
    awk -v pin="$1" '
        index($0, "    pin(\"" pin "\") {") == 1 {dropping = 1}
        dropping {if ($0 == "    }") dropping = 0; next}
        {print}'
}

# Run the check on one view and return its log
run_check() {
    local name=$1 file=$2 log=$work/liberty_$1.log
    echo "selftest: checking $name view $file" >&2
    LIBERTY=$file openroad -no_splash -threads "$threads" -exit scripts/check_liberty.tcl > "$log" 2>&1
    echo "selftest: exit status $? of the check, last line: $(tail -1 "$log")" >&2
    echo "$log"
}

# List the misses of a log by port, check and transition
misses() {
    grep '^liberty: MISS' "$1" | awk '{print $3, $4, $5}' | sort
}

# Expect a check to have finished with a verdict
expect_verdict() {
    if tail -1 "$2" | grep -Eq '^LIBERTY (PASS|FAIL)'; then
        echo "selftest: ok    $1 view checked: $(tail -1 "$2")"
    else
        echo "selftest: MISS  $1 view: the check did not finish with a verdict"
        failed=1
    fi
}

# Check the built view
# Its output arcs may miss the block by a few picoseconds, and its shortest output paths do miss, because the view
# holds only the longest. Those misses are listed, and each break must add exactly its own to them.
built=$(run_check built "$liberty")
expect_verdict built "$built"
compared=$(grep -Ec '^liberty: (ok|MISS) +[a-z_]+(\[0\])? +(setup_rising|hold_rising|longest|shortest) ' "$built")
if [ "$compared" -eq 52 ]; then
    echo "selftest: ok    built view makes all 52 comparisons"
else
    echo "selftest: MISS  built view makes $compared comparisons, expected 52"
    failed=1
fi
if grep -Eq '^liberty: MISS +(.* (setup_rising|hold_rising) |no pin)' "$built"; then
    echo "selftest: MISS  built view misses an input arc or a pin"
    failed=1
else
    echo "selftest: ok    built view matches every input arc and has every pin"
fi
echo "selftest: built view misses $(misses "$built" | wc -l) comparisons:"
misses "$built" | sed 's/^/    /'

# Break two arcs by scale, drop two arcs and one pin
# A 1% longer clock-to-output arc is about 8 ps late at SS, and a 2% longer hold time about 6 ps.
broken=$work/liberty_broken.lib
edit_arc 'pix_out_r[0]' rising_edge 1.01 < "$liberty" |
    edit_arc 's_axi_wdata[0]' hold_rising 1.02 |
    edit_arc pix_in_valid setup_rising 0 |
    drop_pin pix_in_eol > "$broken"
echo "selftest: broken view $broken, $(diff "$liberty" "$broken" | grep -c '^[<>]') lines changed"
log=$(run_check broken "$broken")
expect_verdict broken "$log"
expected=$(printf '%s\n' 'pix_out_r[0] longest rise' 'pix_out_r[0] longest fall' 's_axi_wdata[0] hold_rising rise' \
    's_axi_wdata[0] hold_rising fall' 'pix_in_valid setup_rising rise:' 'pix_in_valid setup_rising fall:' 'no pin in' | sort)
added=$(comm -13 <(misses "$built") <(misses "$log"))
lost=$(comm -23 <(misses "$built") <(misses "$log"))
while read -r key; do
    if grep -qxF "$key" <<< "$added"; then
        echo "selftest: ok    broken view adds the miss $key"
    else
        echo "selftest: MISS  broken view should add the miss $key"
        failed=1
    fi
done <<< "$expected"
if [ "$(comm -13 <(echo "$expected") <(echo "$added") | grep -c .)" -ne 0 ] || [ -n "$lost" ]; then
    echo "selftest: MISS  broken view changes other comparisons:"
    comm -13 <(echo "$expected") <(echo "$added") | sed 's/^/    added /'
    echo "$lost" | grep . | sed 's/^/    lost /'
    failed=1
fi

# Check a missing view
log=$(run_check missing "$work/liberty_missing.lib")
if tail -1 "$log" | grep -q '^LIBERTY FAIL' && grep -q "^liberty: MISS  couldn't open" "$log"; then
    echo "selftest: ok    missing view fails"
else
    echo "selftest: MISS  missing view should fail"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, the built view matches every input arc, and every break is found"
