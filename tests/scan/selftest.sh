#!/bin/bash
# Scan shift self-test on faulty inputs

set -u -o pipefail

cd "$(dirname "$0")/../.."
work=$(realpath -m "${WORK_DIR:-build/scan_selftest}")
mkdir -p "$work"
rm -f "$work"/*.result

# Run one case and compare its outcome with the expected one
run_case() {
  local name=$1 expected=$2 pattern=$3 case_netlist=$4 case_chains=$5
  local log="$work/$name.log"
  WORK_DIR="$work/$name" scripts/scan_shift.sh "$case_netlist" "$case_chains" > "$log" 2>&1
  local status=$?
  {
    echo "selftest: $name, expecting $expected"
    local verdicts='^SCAN FAIL (chain [0-9]+: (length|scan_out.*of flush|the pulse|[0-9]+ wrong)|:)'
    { grep -E '^SCAN (PASS|FAIL)' "$log" | head -2; grep -E "$verdicts" "$log"; } | sed 's/^/selftest:   saw /'
    if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log"; then
      echo "selftest: $name passed as expected"
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
      echo "selftest: $name failed as expected (exit $status)"
    else
      echo "selftest: MISS $name did not give the expected $expected (exit $status, log $log)"
    fi
  } > "$work/$name.result"
}

# Build the small design
# Its 24 chains of seven flops run through both clock trees, both reset synchronizers and the output register's
# clock gate, as in the block.
python3 -B tests/checks/small_design.py "$work" | sed 's/^/selftest: /'
netlist=$work/small.v
chains=$work/small_chains.txt

# Check the good inputs first, so that a failure below means the fault was found
echo "selftest: good inputs"
run_case good pass "" "$netlist" "$chains"
cat "$work/good.result"

# Move the last flop of chain 0 to chain 1 in the chain file
python3 -B tests/scan/bad_inputs.py move-flop "$chains" "$work/moved_chains.txt" 0 1 | sed 's/^/selftest: /'

# Reconnect one SI pin of chain 5 so that the flop before it is bypassed
python3 -B tests/scan/bad_inputs.py bypass-flop "$netlist" "$chains" "$work/bypassed.v" 5 4 | sed 's/^/selftest: /'

# Tie the test pin of the output register's clock gate low
python3 -B tests/scan/bad_inputs.py untie-gate "$netlist" "$work/untied.v" u_out.u_out_icg.u_cell \
  | sed 's/^/selftest: /'

# Run the faulty cases, the three simulations side by side
echo "selftest: faulty inputs"
run_case moved_flop fail '^SCAN FAIL chain 0:' "$netlist" "$work/moved_chains.txt" &
run_case bypassed_flop fail '^SCAN FAIL chain 5:' "$work/bypassed.v" "$chains" &
run_case untied_gate fail '^SCAN FAIL chain [0-9]' "$work/untied.v" "$chains" &
run_case missing_chains fail '^SCAN FAIL chain file' "$netlist" "$work/no_such_chains.txt"
wait
for name in moved_flop bypassed_flop untied_gate missing_chains; do
  cat "$work/$name.result" 2> /dev/null
done

# Count the cases that behaved as expected, so that a case without a result counts as a miss
met=$(cat "$work"/*.result | grep -c 'as expected')
if [ "$met" -ne 5 ]; then
  echo "selftest: FAIL, $((5 - met)) of 5 cases did not behave as expected"
  exit 1
fi
echo "selftest: PASS, every faulty input was caught"
