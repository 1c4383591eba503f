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
step place make place BUILD="$build"
step check-floorplan make check-floorplan BUILD="$build"
step loop-slack env DB="$build/5_place.odb" openroad -no_splash -no_init -exit scripts/loop_slack.tcl
step signoff-early signoff_partial --early "$build/5_place.odb"

# Clock trees and their balance
step cts make cts BUILD="$build"
step clock-trees env BUILD="$build" DB="$build/6_cts.odb" openroad -no_splash -exit -threads 4 scripts/check_clock_trees.tcl

# Scan shift and four-state reset simulations of the placed netlist, and the own checks on broken inputs
step scan-shift scripts/scan_shift.sh "$build/5_place.v" "$build/reports/scan_chains.txt"
step xsim scripts/xsim.sh "$build/5_place.v"
step xsim-rtl scripts/xsim.sh --rtl
step check-selftest env BUILD="$build" tests/checks/selftest.sh
step scan-selftest tests/scan/selftest.sh "$build/5_place.v" "$build/reports/scan_chains.txt"
step xsim-selftest tests/xsim/selftest.sh "$build/5_place.v"

finish
