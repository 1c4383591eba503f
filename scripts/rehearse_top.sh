#!/bin/bash
# Top-level rehearsal of the Liberty views

set -u -o pipefail

fail() {
  echo "REHEARSAL FAIL $*"
  exit 1
}

if [ $# -ne 2 ]; then
  echo "usage: scripts/rehearse_top.sh VIEWS_DIR OUT_DIR" >&2
  fail "wrong arguments"
fi
views=$(realpath -m "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${TIME_LIMIT:-3600}
started=$(date +%s)

for tool in sta tclsh python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
for file in loupe_awb.v loupe_awb.spef loupe_awb_ss.lib loupe_awb_ss_min.lib loupe_awb_ff.lib loupe_awb_ff_min.lib; do
  [ -f "$views/$file" ] || fail "missing $views/$file"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{ss,ff}_{liberty,flat}.{csv,log} \
  "$out"/{results.csv,results.txt,registers.csv,rehearse_top.v,boundary.spef}
echo "rehearsal: views $views"
echo "rehearsal: output $out"

# Write the test top
python3 -B scripts/rehearse_top.py "$views/loupe_awb.v" "$views/loupe_awb.spef" "$out" || exit 1

# Time each corner with the views and with the netlist
# Each run is an sta session of its own on one thread, and the four run side by side.
declare -A pids
for corner in ss ff; do
  for view in liberty flat; do
    session=${corner}_$view
    echo "rehearsal: starting $session"
    (
      begin=$(date +%s)
      REHEARSAL_VIEW=$view REHEARSAL_CORNER=$corner REHEARSAL_VIEWS=$views REHEARSAL_OUT=$out \
        timeout "$time_limit" sta -no_splash -threads 1 -exit scripts/rehearse_top.tcl > "$out/$session.log" 2>&1
      status=$?
      echo "rehearsal: $session exit status $status, wall time $(( $(date +%s) - begin )) s" >> "$out/$session.log"
      exit $status
    ) &
    pids[$session]=$!
  done
done

# Collect the runs
# A warning from the reader, the linker or the SPEF reader means that some part of a view was not taken up.
failed=0
for session in ss_liberty ss_flat ff_liberty ff_flat; do
  wait "${pids[$session]}"
  status=$?
  log=$out/$session.log
  tail -1 "$log"
  if [ $status -eq 124 ]; then
    echo "rehearsal: $session timed out after $time_limit s"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "rehearsal: $session failed, see $log"
    grep -E 'FAIL|^Error' "$log" | head -5
    failed=1
  fi
  if grep -Eq '^(Warning|Error)' "$log"; then
    echo "rehearsal: $session has $(grep -Ec '^(Warning|Error)' "$log") warnings or errors, for example:"
    grep -E '^(Warning|Error)' "$log" | head -5
    failed=1
  fi
  grep -E "^rehearsal: $session (wrote|every|worst)" "$log"
done
runs=clean
if [ $failed -ne 0 ]; then
  runs="a timing run did not finish cleanly"
  echo "rehearsal: $runs, which fails the rehearsal"
fi

# Compare the runs
columns=corner,register,instance,pin,direction,clock
columns+=,setup_liberty,setup_flat,setup_difference,hold_liberty,hold_flat,hold_difference,verdict
echo "$columns" > "$out/results.csv"
verdicts=()
for corner in ss ff; do
  tclsh scripts/rehearse_top_compare.tcl $corner "$out/registers.csv" "$out/${corner}_liberty.csv" \
    "$out/${corner}_flat.csv" "$out/results.csv" | tee -a "$out/results.txt"
  [ ${PIPESTATUS[0]} -eq 0 ] || failed=1
  verdict=$(grep "^REHEARSAL [A-Z]* $corner " "$out/results.txt" | tail -1)
  verdicts+=("$corner $(echo "$verdict" | cut -d' ' -f2), $(echo "$verdict" | cut -d' ' -f4-)")
done
for session in ss_liberty ss_flat ff_liberty ff_flat; do
  tail -1 "$out/$session.log" | sed 's/^rehearsal: /rehearsal: wall time of /' >> "$out/results.txt"
done
echo "rehearsal: took $(( $(date +%s) - started )) s, results in $out/results.txt and $out/results.csv"

# Accept only two passing corners
if [ $failed -ne 0 ] || [ ${#verdicts[@]} -ne 2 ] || printf '%s\n' "${verdicts[@]}" | grep -qv '^.. PASS, '; then
  echo "REHEARSAL FAIL ${verdicts[0]:-ss no verdict}; ${verdicts[1]:-ff no verdict}; runs $runs"
  exit 1
fi
echo "REHEARSAL PASS ${verdicts[0]}; ${verdicts[1]}"
