#!/usr/bin/env bash
# Model check on a mislabelled corner
set -uo pipefail
cd "$(dirname "$0")/../.."

model_ss=${RX_PORT_MODEL_SS:-build/rx_port/views/rx_port_ss.lib}
model_tt=${RX_PORT_MODEL_TT:-build/rx_port/views/rx_port_tt.lib}
model_ff=${RX_PORT_MODEL_FF:-build/rx_port/views/rx_port_ff.lib}
case_dir=${MODEL_CHECK_TEST_DIR:-build/figures/tests/model_check}
rm -rf "$case_dir"
mkdir -p "$case_dir"
passed=0
failed=0

result() {
  echo "$2"
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Give the SS tables the FF header, so that only the figures show the corner
echo "== writing the case: $model_ss under the name and conditions of $model_ff"
for file in "$model_ss" "$model_ff"; do
  [ -s "$file" ] || { echo "FAIL: $file not found"; echo "0 passed, 1 failed"; exit 1; }
done
ff_header=$(grep -E '^ *nom_(process|temperature|voltage) *:' "$model_ff")
[ "$(echo "$ff_header" | wc -l)" -eq 3 ] || { echo "FAIL: no nominal conditions in $model_ff"; echo "0 passed, 1 failed"; exit 1; }
awk -v header="$ff_header" '
  /^library *\(/ { print "library (rx_port_ff) {"; next }
  /^ *nom_(process|temperature|voltage) *:/ { if (!done++) print header; next }
  { print }' "$model_ss" > "$case_dir/rx_port_ff.lib"
grep -E '^library|nom_' "$case_dir/rx_port_ff.lib"

# Check the wrong model, which must fail on its figures at FF alone
echo "== checking the SS model presented as FF"
RX_PORT_MODEL_SS=$model_ss RX_PORT_MODEL_TT=$model_tt RX_PORT_MODEL_FF="$case_dir/rx_port_ff.lib" \
  MODEL_CHECK_DIR="$case_dir/wrong" scripts/model_check > "$case_dir/wrong.log" 2>&1
status=$?
grep -E '^(SS|TT|FF):|^(PASS|FAIL)' "$case_dir/wrong.log"
echo "$(grep -c '^MISS FF ' "$case_dir/wrong.log") figures missed at FF"
if [ "$status" -eq 0 ]; then
  result 1 "FAIL: the check passed an SS model presented as FF"
elif grep -q 'cannot read\|stopped with status\|not found' "$case_dir/wrong.log"; then
  result 1 "FAIL: the check broke instead of judging the wrong model (see $case_dir/wrong.log)"
elif grep -q '^MISS \(SS\|TT\) ' "$case_dir/wrong.log" || ! grep -q '^MISS FF ' "$case_dir/wrong.log"; then
  result 1 "FAIL: the check failed, but not at FF alone (see $case_dir/wrong.log)"
else
  result 0 "PASS: the check caught the SS model presented as FF"
fi

# Check the genuine models, which must pass
echo "== checking the genuine models"
RX_PORT_MODEL_SS=$model_ss RX_PORT_MODEL_TT=$model_tt RX_PORT_MODEL_FF=$model_ff \
  MODEL_CHECK_DIR="$case_dir/genuine" scripts/model_check > "$case_dir/genuine.log" 2>&1
status=$?
grep -E '^(SS|TT|FF):|^(PASS|FAIL)' "$case_dir/genuine.log"
if [ "$status" -eq 0 ]; then
  result 0 "PASS: the genuine models passed"
else
  result 1 "FAIL: the genuine models failed (see $case_dir/genuine.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
