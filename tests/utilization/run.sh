#!/usr/bin/env bash
# Utilization check on an enlarged synthesis report
set -uo pipefail
cd "$(dirname "$0")/../.."

source_stat=${RX_PORT_STAT:-build/rx_port/1_synth.stat}
case_dir=build/figures/tests/utilization
rm -rf "$case_dir"
mkdir -p "$case_dir"

finish() {
  echo "$1"
  [ "$2" -eq 0 ] && echo "1 passed, 0 failed" || echo "0 passed, 1 failed"
  exit "$2"
}

# Add the buffers to the cell list and to the total
echo "== writing the case: $source_stat with 2000 more BUFx2_ASAP7_75t_L"
[ -f "$source_stat" ] || finish "FAIL: $source_stat not found" 1
awk '/^ +[0-9]+ +[^ ]+ +cells$/ || $3 == "BUFx2_ASAP7_75t_L" {sub(/[0-9]+/, $1 + 2000)} {print}' \
  "$source_stat" > "$case_dir/1_synth.stat"
[ "$(diff "$source_stat" "$case_dir/1_synth.stat" | grep -c '^>')" -eq 2 ] ||
  finish "FAIL: the report has no BUFx2_ASAP7_75t_L line or no cell total to change" 1

# Run the check on the case, which must fail on the partition's floorplan utilization
echo "== checking the case"
RX_PORT_STAT="$case_dir/1_synth.stat" scripts/utilization > "$case_dir/check.log" 2>&1
status=$?
grep -E '^(utilization|MISS|FAIL)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  finish "FAIL: the utilization check passed a partition with 2000 buffers more than its floorplan" 1
fi
if ! grep -Eq '^MISS rx_port floorplan utilization 6[0-9]\.[0-9]%, target 58\.0% \+/- 0\.5$' "$case_dir/check.log"; then
  tail -5 "$case_dir/check.log"
  finish "FAIL: the utilization check failed, but not on the partition's floorplan utilization" 1
fi
finish "PASS: the utilization check caught the partition over its floorplan" 0
