#!/bin/bash
# Scan shift simulation of the gate netlist

set -u -o pipefail

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST CHAINS" >&2
  fail "wrong arguments"
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cd "$(dirname "$0")/.."
work=$(realpath -m "${WORK_DIR:-build/scan_shift}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
started=$(date +%s)

[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$chains" ] || fail "chain file $chains is missing"
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
mkdir -p "$work" || fail "cannot create $work"
echo "scan: netlist $netlist"
echo "scan: chains $chains"

# Build the cell models
echo "scan: building cell models from the kit Liberty"
MODELS_OUT="$work/cells.v" yosys -q -c tests/scan/cell_models.tcl > "$work/models.log" 2>&1 \
  || fail "cell models could not be built, see $work/models.log"
iverilog -E -o "$work/kit_models.v" tests/scan/kit_models.v > "$work/kit_models.log" 2>&1 \
  || fail "tests/scan/kit_models.v does not preprocess, see $work/kit_models.log"
python3 -B tests/scan/cell_stubs.py "$netlist" "$work/stubs.v" "$work/cells.v" "$work/kit_models.v" \
  || fail "the netlist uses cells without a model"

# Check the chain file and write the testbench include
python3 -B tests/scan/scan_chains.py "$netlist" "$chains" "$work/chains.vh" || exit 1

# Compile
echo "scan: compiling"
timeout 300 iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  tests/scan/scan_shift_tb.v "$netlist" "$work/cells.v" "$work/kit_models.v" "$work/stubs.v" \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after 300 s"
[ $status -eq 0 ] || { head -20 "$work/compile.log"; fail "compile error, see $work/compile.log"; }

# Simulate
echo "scan: simulating"
timeout 300 vvp -n "$work/scan_shift.vvp" +seed=${SEED:-1} 2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 300 s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
echo "scan: took $(( $(date +%s) - started )) s"

# Accept only a pass line with no failure
grep -q '^SCAN FAIL' "$work/sim.log" && exit 1
grep -q '^SCAN PASS' "$work/sim.log" || fail "the simulation printed no result"
exit 0
