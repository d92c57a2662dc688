#!/usr/bin/env bash
# Lane report on a partition whose lane 5 has a rising-edge delay line of HB4xp67 cells: the
# report must fail on that lane
set -uo pipefail
cd "$(dirname "$0")/../.."

source_netlist=${RX_PORT_NETLIST:-build/rx_port/8_final.v}
case_dir=build/figures/tests/lane_report
rm -rf "$case_dir"
mkdir -p "$case_dir"

finish() {
  echo "$1"
  [ "$2" -eq 0 ] && echo "1 passed, 0 failed" || echo "0 passed, 1 failed"
  exit "$2"
}

# Swap the four stages of the line for the slowest buffer of the kit
echo "== writing the case: $source_netlist with lane 5 rising on HB4xp67"
[ -f "$source_netlist" ] || finish "FAIL: $source_netlist not found" 1
sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) (\\u_capture\.g_lane\[5\]\.u_rise_delay\.u_stage[0-9])/\1HB4xp67_ASAP7_75t_R \3/' \
  "$source_netlist" > "$case_dir/rx_port.v"
swapped=$(grep -c '^ *HB4xp67_ASAP7_75t_R \\u_capture\.g_lane\[5\]\.u_rise_delay\.u_stage' "$case_dir/rx_port.v")
[ "$swapped" -gt 0 ] || finish "FAIL: no delay line stage of lane 5 found in $source_netlist" 1
echo "$swapped stages swapped"

# Run the report on the partition alone, which must fail on lane 5
echo "== checking the case"
RX_PORT_NETLIST="$case_dir/rx_port.v" LANE_VIEWS=rx_port LANE_DIR="$case_dir/check" \
  scripts/lane_report > "$case_dir/check.log" 2>&1
status=$?
grep -E '^(MISS|lane_report|FAIL)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  finish "FAIL: the lane report passed a lane with a slow delay line" 1
fi
if ! grep -Eq '^MISS rx_port port - (SS|FF) rise lane 5: x [0-9.]+ ps, outside \+/-50 ps$' "$case_dir/check.log"; then
  tail -5 "$case_dir/check.log"
  finish "FAIL: the lane report failed, but not on lane 5" 1
fi
finish "PASS: the lane report caught the slow lane" 0
