#!/usr/bin/env bash
# Liberty view check on bad views
set -uo pipefail
cd "$(dirname "$0")/../.."

export BUILD=${BUILD:-build/flow}
export VIEW_CORNER=${VIEW_CORNER:-slow}
threads=${THREADS:-2}
liberty=$BUILD/views/loupe_awb_$([ "$VIEW_CORNER" = slow ] && echo ss || echo ff).lib
liberty_min=${liberty%.lib}_min.lib
work=${CHECK_WORK:-build/checks}
mkdir -p "$work"
suffix=$([ "$VIEW_CORNER" = slow ] && echo ss || echo ff)
for file in "$liberty" "$liberty_min" "$BUILD/final.odb" "$BUILD/views/loupe_awb.spef" \
    "$BUILD/views/view_constraints_func_$suffix.sdc"; do
    [ -f "$file" ] || { echo "selftest: missing $file"; exit 1; }
done
failed=0

# Rewrite the timing groups of one pin
# Every timing group of the pin whose timing_type matches is scaled by a factor and shifted by an offset in ps, or
# dropped for a factor of 0.
edit_arc() {
    awk -v pin="$1" -v type="$2" -v factor="$3" -v offset="${4:-0}" '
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
                    for (j = 1; j in values; j++) text = text (j > 1 ? "," : "") sprintf("%.5f", values[j] * factor + offset)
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

# Run the check on a pair of views and return its log
run_check() {
    local name=$1 max=$2 min=$3 log=$work/liberty_$1.log
    echo "selftest: checking $name views $max and $min" >&2
    LIBERTY=$max LIBERTY_MIN=$min openroad -no_splash -threads "$threads" -exit scripts/check_liberty.tcl > "$log" 2>&1
    echo "selftest: exit status $? of the check, last line: $(tail -1 "$log")" >&2
    echo "$log"
}

# List the misses of a log by port, check and transition
misses() {
    grep '^liberty: MISS' "$1" | awk '{print $3, $4, $5}' | sort
}

# Break arcs, drop an arc and a pin
# A shortest-path arc 2% shorter is at least 5 ps early at SS, and a 1% longer longest-path arc at least 3 ps late.
# Hold times lie near zero, so a hold arc is shifted by 3 ps instead. The check must find each break and nothing
# else.
broken_max=$work/liberty_broken.lib
broken_min=$work/liberty_broken_min.lib
edit_arc 'pix_out_r[0]' rising_edge 1.01 < "$liberty" |
    edit_arc pix_in_valid setup_rising 0 |
    drop_pin pix_in_eol > "$broken_max"
edit_arc 'pix_out_g[3]' rising_edge 0.98 < "$liberty_min" |
    edit_arc 's_axi_wdata[0]' hold_rising 1 3 > "$broken_min"
echo "selftest: broken views, $(diff "$liberty" "$broken_max" | grep -c '^[<>]') and\
 $(diff "$liberty_min" "$broken_min" | grep -c '^[<>]') lines changed"

# Check the built and the broken views side by side
run_check built "$liberty" "$liberty_min" > "$work/liberty_built.path" &
run_check broken "$broken_max" "$broken_min" > "$work/liberty_broken.path"
wait
built=$(cat "$work/liberty_built.path")
log=$(cat "$work/liberty_broken.path")

# Check the built views, which must match the block at every port
if tail -1 "$built" | grep -q '^LIBERTY PASS' && ! grep -q '^liberty: MISS' "$built"; then
    echo "selftest: ok    built views pass: $(tail -1 "$built")"
else
    echo "selftest: MISS  built views should pass: $(tail -1 "$built")"
    failed=1
fi

# Check that the broken views fail with exactly their own misses
if tail -1 "$log" | grep -q '^LIBERTY FAIL'; then
    echo "selftest: ok    broken views fail: $(tail -1 "$log")"
else
    echo "selftest: MISS  broken views should fail: $(tail -1 "$log")"
    failed=1
fi
expected=$(printf '%s\n' 'pix_out_r[0] longest rise' 'pix_out_r[0] longest fall' 'pix_out_g[3] shortest rise' \
    'pix_out_g[3] shortest fall' 's_axi_wdata[0] hold_rising rise' 's_axi_wdata[0] hold_rising fall' \
    'pix_in_valid setup_rising rise:' 'pix_in_valid setup_rising fall:' 'pix_in_eol: no pin' 'max view has' | sort)
found=$(misses "$log" | sort -u)
while read -r key; do
    if grep -qxF "$key" <<< "$found"; then
        echo "selftest: ok    broken views give the miss $key"
    else
        echo "selftest: MISS  broken views should give the miss $key"
        failed=1
    fi
done <<< "$expected"
extra=$(comm -13 <(echo "$expected") <(echo "$found"))
if [ -n "$extra" ]; then
    echo "selftest: MISS  broken views give other misses:"
    echo "$extra" | sed 's/^/    /'
    failed=1
fi

# Check a missing view
log=$(run_check missing "$liberty" "$work/liberty_missing_min.lib")
if tail -1 "$log" | grep -q '^LIBERTY FAIL' && grep -q "^liberty: MISS  min view: couldn't open" "$log"; then
    echo "selftest: ok    missing view fails"
else
    echo "selftest: MISS  missing view should fail"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    exit 1
fi
echo "selftest: PASS, the built views match the block, and every break is found"
