#!/bin/bash
# Four-state reset self-test on faulty inputs

set -u -o pipefail

netlist=$(realpath -m "${1:-build/flow/final.v}")
cd "$(dirname "$0")/../.."
work=$(realpath -m "${WORK_DIR:-build/xsim_selftest}")
mkdir -p "$work"
rm -f "$work"/*.result

# Run one case and compare its outcome with the expected one
# A faulty case must fail on the output named in its pattern, which its good twin must not show.
run_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log="$work/$name.log"
  env WORK_DIR="$work/$name" "$@" > "$log" 2>&1
  local status=$?
  {
    echo "selftest: $name, expecting $expected"
    local lines
    lines=$(grep -E '^XSIM (PASS|FAIL)' "$log")
    { [ -n "$pattern" ] && grep "$pattern" <<< "$lines"; grep -v "${pattern:-^$}" <<< "$lines" | head -2; } \
      | sed 's/^/selftest:   saw /'
    echo "selftest:   ($(grep -c '^XSIM FAIL' <<< "$lines") XSIM FAIL lines in all)"
    if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q '^XSIM PASS' "$log"; then
      echo "selftest: $name passed as expected"
    elif [ "$expected" = "no $pattern" ] && [ -f "$log" ] && grep -q '^XSIM \(PASS\|FAIL\)' "$log" \
      && ! grep -q "$pattern" "$log"; then
      echo "selftest: $name ran without '$pattern' as expected (exit $status)"
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
      echo "selftest: $name failed as expected (exit $status)"
    else
      echo "selftest: MISS $name did not give the expected $expected (exit $status, log $log)"
    fi
  } > "$work/$name.result"
  cat "$work/$name.result"
}

# Drop the reset of the write response valid in a copy of the RTL
rm -rf "$work/rtl_bad"
cp -r rtl "$work/rtl_bad"
python3 -B tests/xsim/bad_inputs.py drop-rtl-reset rtl/loupe_axi.v "$work/rtl_bad/loupe_axi.v" "bvalid_q <= 1'b0;" \
  | sed 's/^/selftest: /'

# Drop the same reset in a copy of the netlist
python3 -B tests/xsim/bad_inputs.py drop-netlist-reset "$netlist" "$work/netlist_bad.v" u_axi.bvalid_q_reg \
  | sed 's/^/selftest: /'

# Run the good and the faulty inputs
run_case rtl pass "" scripts/xsim.sh --rtl
run_case rtl_bad fail '^XSIM FAIL s_axi_bvalid' env RTL_DIR="$work/rtl_bad" scripts/xsim.sh --rtl
run_case netlist "no ^XSIM FAIL s_axi_bvalid" '^XSIM FAIL s_axi_bvalid' scripts/xsim.sh "$netlist"
run_case netlist_bad fail '^XSIM FAIL s_axi_bvalid' scripts/xsim.sh "$work/netlist_bad.v"

# Count the cases that behaved as expected, so that a case without a result counts as a miss
met=$(cat "$work"/*.result | grep -c 'as expected')
if [ "$met" -ne 4 ]; then
  echo "selftest: FAIL, $((4 - met)) of 4 cases did not behave as expected"
  exit 1
fi
echo "selftest: PASS, every faulty input was caught"
