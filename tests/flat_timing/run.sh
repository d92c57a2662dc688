#!/usr/bin/env bash
# Flat timing check on broken inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/flat/test_flat_timing
top_netlist=${FLAT_TOP_NETLIST:-build/sgu_top/8_final.v}
partition_netlist=${FLAT_PARTITION_NETLIST:-build/rx_port/8_final.v}
passed=0
failed=0
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Run the check on one case, which must fail with a line that matches the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "== case: $name"
  env "$@" FLAT_DIR="$case_dir/$name" scripts/flat_timing > "$case_dir/$name.log" 2>&1
  local status=$?
  grep -E '^(SLACK .* all |RESULT|FAIL|PASS|MET)' "$case_dir/$name.log" | sed 's/^/   /'
  if [ "$status" -eq 0 ]; then
    echo "FAIL: the check passed $name"
    failed=$((failed + 1))
  elif ! grep -qE "$pattern" "$case_dir/$name.log"; then
    echo "FAIL: the check refused $name, but not with: $pattern"
    failed=$((failed + 1))
  else
    echo "PASS: the check refused $name"
    passed=$((passed + 1))
  fi
}

for file in "$top_netlist" "$partition_netlist" constraints/sgu_top.sdc; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Leave out the partition's SPEF. The top's is an empty file, since the check must stop before
# it reads any.
touch "$case_dir/empty.spef"
expect_failure missing_spef "^FAIL flat_timing: $case_dir/absent.spef not found" \
  FLAT_PARASITICS=spef FLAT_TOP_SPEF="$case_dir/empty.spef" FLAT_PARTITION_SPEF="$case_dir/absent.spef"

# Rename the instance of port 2
sed 's/^\( *rx_port \)u_port2 /\1u_spare2 /' "$top_netlist" > "$case_dir/renamed_port.v"
expect_failure renamed_port "^FAIL flat_timing: no instance u_port2 " \
  FLAT_TOP_NETLIST="$case_dir/renamed_port.v" FLAT_ONLY=func:SS

# Give one flop of the partition a cell that has no timing view
awk '!done && sub(/^ DFFHQNx1_ASAP7_75t_L /, " DFFHQNx1_UNKNOWN ") { done = 1 } { print }' \
  "$partition_netlist" > "$case_dir/unknown_cell.v"
expect_failure unknown_cell "^FAIL flat_timing: linking gave 1 messages" \
  FLAT_PARTITION_NETLIST="$case_dir/unknown_cell.v" FLAT_ONLY=func:SS

# Run core_clk at 300 ps, which no path of the design meets
sed 's/^  set period 1000$/  set period 300/' constraints/sgu_top.sdc > "$case_dir/fast_clock.sdc"
if ! grep -q '^  set period 300$' "$case_dir/fast_clock.sdc"; then
  echo "FAIL: the period line of constraints/sgu_top.sdc has changed"
  failed=$((failed + 1))
else
  expect_failure fast_clock "^FAIL flat_timing: setup or hold missed in: func:SS" \
    FLAT_SDC="$case_dir/fast_clock.sdc" FLAT_ONLY=func:SS
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
