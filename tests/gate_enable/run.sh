#!/usr/bin/env bash
# Column clock gate proof of the completion state against the reference
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${COMPLETION_STATE:-rtl/top/completion_state.sv}
work=${GATE_ENABLE_DIR:-build/checks/gate_enable}
time_limit=${GATE_ENABLE_SECONDS:-600}

fail() {
  echo "FAIL gate_enable: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and inputs
for tool in sby yosys yosys-abc timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design" tests/gate_enable/clock_gate_model.sv \
  tests/gate_enable/completion_state_reference.sv tests/gate_enable/column_step.sv; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"

# Write the proof. Only the step marker has an initial value, which lets the first step start
# from any mask state, and a bounded check of two steps then covers one edge from each state.
# Induction is not run, because it adds nothing here and takes minutes.
root=$(pwd)
cat > "$work/gate_enable.sby" <<SBY
[options]
mode bmc
depth 2

[engines]
abc bmc3

[script]
read_slang --top gate_enable_step clock_gate_model.sv completion_state_reference.sv completion_state.sv column_step.sv
prep -top gate_enable_step
select -assert-none a:init w:stepped %d

[files]
clock_gate_model.sv $root/tests/gate_enable/clock_gate_model.sv
completion_state_reference.sv $root/tests/gate_enable/completion_state_reference.sv
completion_state.sv $(realpath "$design")
column_step.sv $root/tests/gate_enable/column_step.sv
SBY

# Prove one edge for each column
echo "== proving $design against the reference, one edge per column"
start=$(date +%s)
timeout "$time_limit" sby -f -d "$work/proof" "$work/gate_enable.sby" > "$work/sby.log" 2>&1
status=$?
echo "   sby finished in $(( $(date +%s) - start )) s"
grep -E 'summary|DONE|Assert failed|failed assertion|ERROR' "$work/sby.log" | sed 's/^.*\] //' | head -20
if [ "$status" -eq 124 ]; then
  fail "sby timed out after $time_limit s (see $work/sby.log)"
fi
if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS' "$work/sby.log"; then
  fail "a column or an output differs, or the proof did not finish (status $status, see $work/sby.log)"
fi
echo "PASS: every column and output matches the reference on every edge"
echo "1 passed, 0 failed"
