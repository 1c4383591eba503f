#!/usr/bin/env bash
# Loupe-AWB continuous integration
# Each step runs in turn and is counted; the run fails if any step fails. Logs go to build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
logs=build/ci
mkdir -p "$logs"
prefix=ci
source scripts/steps.sh

# Require a sign-off verdict line, since signoff exits 0 on PARTIAL
signoff_partial() {
    signoff run signoff/loupe_awb.toml "$@" | tee /dev/stderr | grep -q '^SIGNOFF PARTIAL'
}

# Model, bench, coverage and mutants
step model python3 model/selftest.py
step signoff-function signoff_partial --only lock,design,bench,coverage,mutants
step bench-k3 tests/run_bench_k.sh 3
step bench-k4 tests/run_bench_k.sh 4

# Flow through placement, then its checks
# The placement picture is left to the full build.
step place make "$build/5_place.odb" BUILD="$build"
step check-floorplan make check-floorplan BUILD="$build"
step loop-slack env DB="$build/5_place.odb" openroad -no_splash -no_init -exit scripts/loop_slack.tcl
step signoff-early signoff_partial --early "$build/5_place.odb"

# Scan shift and four-state reset simulations of the placed netlist and of the RTL
step scan-shift scripts/scan_shift.sh "$build/5_place.v" "$build/reports/scan_chains.txt"
step xsim scripts/xsim.sh "$build/5_place.v"
step xsim-rtl scripts/xsim.sh --rtl

# Own checks on broken inputs
# The layout and scan checks are shown failing on a small generated design, the floorplan check's SRAM and outline
# items on broken copies of the placed block, the router-marker classification on a generated gap that meets the
# deck and not the technology LEF, and the four-state run on the RTL and on the placed netlist.
step check-selftest tests/checks/selftest.sh
step floorplan-selftest tests/checks/floorplan_selftest.sh "$build"
step scan-selftest tests/scan/selftest.sh
step compare-wires-selftest tests/checks/compare_wires_selftest.sh
step markers-lef-selftest tests/checks/markers_lef_selftest.sh
step xsim-selftest tests/xsim/selftest.sh "$build/5_place.v"

finish
