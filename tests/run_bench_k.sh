#!/usr/bin/env bash
# Loupe-AWB bench at a chosen K
set -euo pipefail

k="${1:-}"
case "$k" in
  2 | 3 | 4) ;;
  *)
    echo "usage: tests/run_bench_k.sh K, with K = 2, 3 or 4" >&2
    exit 2
    ;;
esac

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
kit_verilog="$flow_home/platforms/asap7/verilog"
threads="${THREADS:-4}"
work="build/bench-k$k"

fail() {
  echo "run_bench_k: FAIL: $*" >&2
  exit 1
}

# Print an entry of design.json, a list one item a line
design_value() {
  python3 -c '
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(value) if isinstance(value, list) else value)
' "$@"
}

# Copy the RTL and change the top's default K
echo "run_bench_k: copying the RTL to $work with K = $k"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/kit"
cp rtl/*.v "$work/rtl/"
top_file="$work/rtl/loupe_awb.v"
found=$(grep -cE '^\s*parameter\s+K\s*=\s*[0-9]+' "$top_file" || true)
[ "$found" = 1 ] || fail "expected one 'parameter K = N' line in rtl/loupe_awb.v, found $found"
sed -i -E "s/^(\s*parameter\s+K\s*=\s*)[0-9]+/\1$k/" "$top_file"
grep -qE "^\s*parameter\s+K\s*=\s*$k\b" "$top_file" || fail "K was not set in $top_file"
diff_lines=$(diff "rtl/loupe_awb.v" "$top_file" | grep -c '^[<>]' || true)
[ "$diff_lines" -le 2 ] || fail "the copy of the top differs in more than the K line"

# Copy the kit SRAM models and fix their write
# The kit models OR each write into the old word, which no SRAM does. The copy stores the written
# data alone, as the sign-off simulation does.
mapfile -t macros < <(design_value macros)
[ "${#macros[@]}" -gt 0 ] || fail "design.json lists no macros"
for macro in "${macros[@]}"; do
  model="$kit_verilog/$macro.v"
  [ -f "$model" ] || fail "no kit model $model"
  sed -E 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/' "$model" > "$work/kit/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/kit/$macro.v" || fail "write of $model not recognised"
done

# Write a model of the kit clock gate
# The kit has Verilog only for its RVT cells. This is the LVT cell's Liberty function: a latch open
# while CLK is low holds ENA or SE, and GCLK is CLK and the latch.
cat > "$work/kit/loupe_kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build the bench as the sign-off bench check does
mapfile -t rtl_files < <(design_value files)
mapfile -t bench_files < <(design_value bench files)
bench_top=$(design_value bench top)
work_rtl=()
for file in "${rtl_files[@]}"; do
  work_rtl+=("$work/$file")
done
echo "run_bench_k: building the bench in $work/obj"
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --prefix Vbench --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  -j "$threads" -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  -Itb -I"$work/rtl" \
  "$work"/kit/*.v "$work/kit/loupe_kit_cells.sv" "${work_rtl[@]}" "${bench_files[@]}" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "bench build, see $work/build.log"; }

# Run every plusarg set from the repository root
period=$(design_value clocks 0 period_ns)
mapfile -t runs < <(design_value bench plusargs)
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
  log="$work/run.$name.log"
  test_name=$(echo "$plusargs" | sed -nE 's/.*\+test=([^ ]+).*/\1/p')
  start=$EPOCHREALTIME
  status=0
  # shellcheck disable=SC2086
  timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(awk -v from="$start" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }')

  # pass only on BENCH PASS as the last bench line, at the K asked for, with no failure printed
  problems=()
  last=$(grep -vE '^(- |SIGNOFF|$)' "$log" | tail -1 || true)
  [ "$status" = 0 ] || problems+=("exit status $status")
  [ "$last" = "BENCH PASS" ] || problems+=("last line '$last'")
  ! grep -qE 'BENCH FAIL|%Error|^ERROR|Assertion failed' "$log" || problems+=("failure printed")
  grep -qE "^bench: test $test_name, K = $k," "$log" || problems+=("no run at K = $k")
  if [ "${#problems[@]}" = 0 ]; then
    passed=$((passed + 1))
    echo "run_bench_k: K=$k $name pass ($seconds s)"
  else
    failed=$((failed + 1))
    echo "run_bench_k: K=$k $name FAIL ($seconds s): $(printf '%s. ' "${problems[@]}")"
    grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /' || true
  fi
done

echo "run_bench_k: K=$k: $passed passed, $failed failed"
[ "$failed" = 0 ]
