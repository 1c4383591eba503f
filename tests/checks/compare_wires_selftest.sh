#!/usr/bin/env bash
# ECO wire comparison self-test
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${CHECK_WORK:-build/checks}/compare_wires")
mkdir -p "$work"
source tests/checks/selftest_steps.sh

# Run the comparison and expect an exit code and a line of its output
expect() {
    local code=$1 line=$2 after=$3 limit=$4 log
    log="$work/$(basename "$after" .def)_$limit.log"
    python3 -B scripts/compare_wires.py "$work/before.def" "$after" --limit "$limit" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq "$code" ] && grep -q -- "$line" "$log"; then
        record ok "$(basename "$after") with limit $limit: exit $status, '$line'"
    else
        record miss "$(basename "$after") with limit $limit: exit $status, expected $code and '$line', see $log"
    fi
    sed 's/^/    /' "$log" | grep -v 'reading'
}

# Write the design before the ECO
# A buffer drives two flops. The ECO puts a hold buffer in front of load_a, so net_a and the new net hold_net_0 are
# touched, while net_b and net_c are not. The supply VDD lists the cells' supply pins without wires, as OpenROAD
# writes it beside the special wiring, and gains the buffer's pin.
cat > "$work/before.def" <<'EOF'
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - load_a DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - load_b DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
END COMPONENTS
NETS 4 ;
    - VDD ( driver VDD ) ( load_a VDD ) ( load_b VDD ) + USE POWER ;
    - net_a ( driver Y ) ( load_a D ) ( load_b D ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 5100 * )
      NEW M3 ( 5100 1200 ) ( * 2300 )
      NEW M1 ( 1100 1200 ) VIA12
      NEW M2 ( 5100 1200 ) VIA23
      NEW M2 ( 5100 2300 ) VIA23
      NEW M2 TAPER ( 5100 2300 ) RECT ( -9 -9 23 9 ) ;
    - net_b ( load_a QN ) ( load_b SI ) + USE SIGNAL
      + ROUTED M3 ( 5400 1200 ) ( * 2300 0 )
      NEW M2 MASK 1 ( 5400 1200 ) VIA23 ;
    - net_c ( PIN clk ) ( load_a CLK ) ( load_b CLK ) + USE CLOCK
      + ROUTED M4 ( 0 1300 ) ( 5300 * )
      NEW M4 ( 5300 1300 ) ( * 2400 )
      NEW M4 ( 5300 1300 ) VIA45 ;
END NETS
END DESIGN
EOF

# Insert the hold buffer and route its nets
# The PINS and the untouched nets stay as they were.
sed -e 's/^COMPONENTS 3 ;/COMPONENTS 4 ;\n    - hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;/' \
    -e 's/^NETS 4 ;/NETS 5 ;/' \
    -e 's/( load_b VDD ) + USE POWER/( load_b VDD ) ( hold_0 VDD ) + USE POWER/' \
    -e 's/( driver Y ) ( load_a D ) ( load_b D )/( driver Y ) ( hold_0 A ) ( load_b D )/' \
    -e 's/+ ROUTED M2 ( 1100 1200 ) ( 5100 \* )/+ ROUTED M2 ( 1100 1200 ) ( 3100 * )\n      NEW M2 ( 3100 1200 ) ( 5100 1250 )/' \
    -e 's/^END NETS/    - hold_net_0 ( hold_0 Y ) ( load_a D ) + USE SIGNAL\n      + ROUTED M2 ( 3200 1250 ) ( 5000 * ) ;\nEND NETS/' \
    "$work/before.def" > "$work/after_good.def"

# Break the good result in one way each
sed '/- net_c/,/;$/ s/( 5300 1300 ) ( \* 2400 )/( 5300 1300 ) ( * 2500 )/' "$work/after_good.def" > "$work/after_moved.def"
sed '/- net_b/,/;$/ {/ROUTED\|NEW/d}; s/^\(    - net_b .*USE SIGNAL\)$/\1 ;/' "$work/after_good.def" > "$work/after_lost.def"
sed 's/      + ROUTED M2 ( 3200 1250 ) ( 5000 \* ) ;/      ;/' "$work/after_good.def" > "$work/after_open.def"
sed 's/NEW M4 ( 5300 1300 ) VIA45/NEW M4 ( 5300 1300 ) VIA45 ( 5300/' "$work/after_good.def" > "$work/after_unreadable.def"
sed 's/^NETS 5 ;/NETS 6 ;/' "$work/after_good.def" > "$work/after_truncated.def"
sed -e 's/- load_b DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS/- load_b DFFHQNx1_ASAP7_75t_L + PLACED ( 5054 2160 ) FS/' \
    -e '/- net_b/,/;$/ s/( 5400 1200 ) ( \* 2300 0 )/( 5400 1200 ) ( * 2350 0 )/' "$work/after_good.def" > "$work/after_nudged.def"
for name in moved lost open unreadable truncated nudged; do
    if cmp -s "$work/after_good.def" "$work/after_$name.def"; then
        record miss "after_$name.def is no different from after_good.def"
    fi
done

echo "selftest: good reroute"
expect 0 "WIRES PASS 2 nets routed again, 0 untouched nets changed" "$work/after_good.def" 0
echo "selftest: clock wire of net_c changed"
expect 1 "WIRES FAIL 1 untouched nets changed, at most 0" "$work/after_moved.def" 0
expect 0 "WIRES PASS 2 nets routed again, 1 untouched nets changed" "$work/after_moved.def" 1
echo "selftest: net_b lost its wires"
expect 1 "WIRES FAIL 1 untouched nets lost their wires" "$work/after_lost.def" 5
echo "selftest: hold_net_0 left unrouted"
expect 1 "WIRES FAIL 1 nets have pins and no wires" "$work/after_open.def" 5
echo "selftest: unreadable routing"
expect 1 "WIRES FAIL .*cannot read" "$work/after_unreadable.def" 5
echo "selftest: net count does not match the header"
expect 1 "WIRES FAIL .*header gives 6 statements, read 5" "$work/after_truncated.def" 5
echo "selftest: load_b moved, so net_b counts as touched"
expect 0 "WIRES PASS 3 nets routed again, 0 untouched nets changed" "$work/after_nudged.def" 0

summary
