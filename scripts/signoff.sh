#!/usr/bin/env bash
# Loupe-AWB sign-off run
# Builds the design to GDS, runs every sign-off check in both modes, then the project's own checks on the same
# layout. Each step is counted, and the run fails if any step fails. Logs go to build/signoff-run/. SIGNOFF_ARGS
# passes options such as --record to the sign-off run.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
threads=${THREADS:-8}
logs=build/signoff-run
parasitics=build/signoff/loupe_awb/parasitics
mkdir -p "$logs"
prefix=signoff
source scripts/steps.sh

# Accept SIGNOFF PASS only
signoff_pass() {
    signoff run signoff/loupe_awb.toml "$@" | tee /dev/stderr | grep -q '^SIGNOFF PASS'
}

# Find the extracted parasitics of one corner
spef() {
    local file
    file=$(ls "$parasitics"/*"$1"*.spef 2>/dev/null | head -1)
    echo "${file:-$parasitics/missing-$1.spef}"
}

# Run an OpenROAD script with leading VAR=value settings
openroad_script() {
    local settings=()
    while [[ $1 == *=* ]]; do
        settings+=("$1")
        shift
    done
    env "${settings[@]}" openroad -no_splash -exit -threads "$threads" "$@"
}

# Layout to GDS
step build make final BUILD="$build"
step views make -j 4 views BUILD="$build"

# Sign-off, every check
step signoff signoff_pass ${SIGNOFF_ARGS:-}

# Own checks on the same layout
# The checks of the timing views and the router's checker over the final database run in the background beside the
# others.
step_background check-views make check-views BUILD="$build"
step_background liberty-selftest env BUILD="$build" tests/checks/liberty_selftest.sh
step_background rehearse-top scripts/rehearse_top.sh "$build/views" "$build/rehearsal"
step_background router-markers scripts/check_markers.sh "$build" "$build/checks/markers"
step loop-slack env DB="$build/final.odb" SPEF="$(spef SS)" CLOCK_TREE_BUILT=1 \
    openroad -no_splash -no_init -exit scripts/loop_slack.tcl
step check-floorplan openroad_script BUILD="$build" PLACED_DB="$build/final.odb" \
    CHAIN_FILE="$build/reports/scan_chains_cts.txt" scripts/check_floorplan.tcl
step reserved-tracks openroad_script BUILD="$build" DB="$build/final.odb" scripts/check_reserved_tracks.tcl
step clock-trees openroad_script BUILD="$build" DB="$build/final.odb" SPEF="$(spef SS)" scripts/check_clock_trees.tcl
step abstract scripts/check_abstract.py "$build/final.def" "$build/views/loupe_awb.lef"
step abstract-selftest env BUILD="$build" tests/checks/abstract_selftest.sh
step scan-shift scripts/scan_shift.sh "$build/final.v" "$build/reports/scan_chains_cts.txt"
step xsim scripts/xsim.sh "$build/final.v"
wait_background
step rehearse-selftest tests/checks/rehearse_selftest.sh "$build/views" "$build/checks/rehearsal"
step markers-selftest tests/checks/markers_selftest.sh "$build" "$build/checks/markers" "$build/checks/markers_selftest"

finish
