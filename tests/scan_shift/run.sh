#!/usr/bin/env bash
# Scan shift check on broken copies of the partition netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/rx_port/8_final.v}
case_dir=build/scan/test
passed=0
failed=0

if [ ! -f "$netlist" ]; then
  echo "FAIL: $netlist not found"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp "$netlist" "$case_dir/intact.v"

# Run the check on one copy and keep its log
check() {
  local name=$1
  echo "== checking the case: $name"
  LEVEL=rx_port NETLIST="$case_dir/$name.v" SCAN_SHIFT_DIR="$case_dir/$name" scripts/scan_shift \
    > "$case_dir/$name.log" 2>&1
  local status=$?
  grep -E '^( +[0-9]+ +([a-z_]+[0-9]* +[0-9]+ +[0-9]+|- +- +-) |problem:|FAIL|SCAN_SHIFT)' "$case_dir/$name.log"
  return "$status"
}

# Count a verdict
verdict() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# Check the intact copy, which must pass and whose trace names the flops to break
if check intact && grep -q '^SCAN_SHIFT rx_port chains 2 flops [0-9]* pass$' "$case_dir/intact.log"; then
  verdict pass "the intact netlist passes"
else
  verdict fail "the intact netlist does not pass"
  tail -5 "$case_dir/intact.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Check that each broken copy fails on the fault that was put in
for case_spec in "cut:^problem: chain 0 stops after " \
    "scan_enable:^ +0 +core_clk +[0-9]+ +[0-9]+ +FAIL \(" \
    "swap:^problem: chain 1: rising-edge flop .* feeds falling-edge flop" \
    "swap:^ +1 +rx_clk +[0-9]+ +[0-9]+ +FAIL \("; do
  name=${case_spec%%:*}
  expected=${case_spec#*:}
  if [ ! -f "$case_dir/$name.log" ]; then
    echo "== writing the case: $name"
    if ! python3 tests/scan_shift/break_chain.py "$name" "$case_dir/intact.v" "$case_dir/$name.v" \
        "$case_dir/intact/chains.json"; then
      verdict fail "the $name case could not be written"
      continue
    fi
    if check "$name"; then
      verdict fail "the check passed the $name case"
      continue
    fi
  fi
  if grep -qE "$expected" "$case_dir/$name.log"; then
    verdict pass "the check failed the $name case with a line matching '$expected'"
  else
    verdict fail "the check failed the $name case, but no line matches '$expected'"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
