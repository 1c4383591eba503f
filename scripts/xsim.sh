#!/bin/bash
# Four-state reset simulation of the netlist or the RTL

set -u -o pipefail

fail() {
  echo "XSIM FAIL $*"
  exit 1
}

if [ $# -ne 1 ]; then
  echo "usage: scripts/xsim.sh NETLIST | scripts/xsim.sh --rtl" >&2
  fail "arguments 0 (wrong arguments)"
fi
if [ "$1" = --rtl ]; then
  mode=rtl
else
  mode=netlist
  netlist=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."
work=$(realpath -m "${WORK_DIR:-build/xsim}")
rtl_dir=${RTL_DIR:-rtl}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
started=$(date +%s)

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool 0 ($tool is not on the PATH)"
done
mkdir -p "$work" || fail "setup 0 (cannot create $work)"

# Take K from the top level
k=$(sed -n 's/^ *parameter K = \([0-9]\+\).*/\1/p' "$rtl_dir/loupe_awb.v")
[ -n "$k" ] || fail "setup 0 (no parameter K in $rtl_dir/loupe_awb.v)"
echo "xsim: $mode mode, K = $k, ID expected 0x$(printf '%08x' $((0x41570100 + k)))"

# Gather the design sources
iverilog -E -o "$work/kit_models.v" tests/scan/kit_models.v > "$work/kit_models.log" 2>&1 \
  || fail "setup 0 (tests/scan/kit_models.v does not preprocess, see $work/kit_models.log)"
if [ $mode = rtl ]; then
  sources=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sources+=("$rtl_dir/${file#rtl/}")
  done
  [ ${#sources[@]} -gt 0 ] || fail "setup 0 (no RTL files in design.json)"
  sources+=("$work/kit_models.v")
  echo "xsim: ${#sources[@]} source files from design.json and the kit models"
else
  [ -f "$netlist" ] || fail "setup 0 (netlist $netlist is missing)"
  echo "xsim: netlist $netlist"
  MODELS_OUT="$work/cells.v" yosys -q -c tests/scan/cell_models.tcl > "$work/models.log" 2>&1 \
    || fail "setup 0 (cell models could not be built, see $work/models.log)"
  python3 -B tests/scan/cell_stubs.py "$netlist" "$work/stubs.v" "$work/cells.v" "$work/kit_models.v" \
    || fail "setup 0 (the netlist uses cells without a model)"
  sources=("$netlist" "$work/cells.v" "$work/kit_models.v" "$work/stubs.v")
fi

# Compile
echo "xsim: compiling"
timeout 300 iverilog -g2012 -DLOUPE_K=$k -o "$work/xsim.vvp" -s xsim_tb tests/xsim/xsim_tb.v "${sources[@]}" \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile 0 (timed out after 300 s)"
[ $status -eq 0 ] || { head -20 "$work/compile.log"; fail "compile 0 (error, see $work/compile.log)"; }

# Simulate
echo "xsim: simulating"
timeout 300 vvp -n "$work/xsim.vvp" 2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 124 ] && fail "simulation 0 (timed out after 300 s)"
[ $status -eq 0 ] || fail "simulation 0 (vvp exited with status $status)"
echo "xsim: took $(( $(date +%s) - started )) s"

# Accept only a pass line with no failure
grep -q '^XSIM FAIL' "$work/sim.log" && exit 1
grep -q '^XSIM PASS' "$work/sim.log" || fail "simulation 0 (no result printed)"
exit 0
