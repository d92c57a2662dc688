#!/usr/bin/env bash
# Reset check on a copy of the RTL whose link valid flops have lost their reset
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/checks/test_reset_xcheck
rm -rf "$case_dir"
mkdir -p "$case_dir/source"

# Copy the sources and remove the reset of dec_valid
echo "== writing the case: dec_valid without reset"
cp -r design.json rtl sim "$case_dir/source/"
if ! patch -s -p1 -d "$case_dir/source" < tests/reset_xcheck/valid_without_reset.patch; then
  echo "FAIL: the patch no longer applies to rtl/top/link_output.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check on the copy, which must fail on the four links
echo "== checking the case"
SOURCE_ROOT="$case_dir/source" RESET_XCHECK_DIR="$case_dir/check" scripts/reset_xcheck > "$case_dir/check.log" 2>&1
status=$?
grep -E '^(unknown control outputs:|FIGURE|FAIL|PASS)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: the reset check passed links whose valid flops have no reset"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q '^FIGURE unknown_control_outputs 4$' "$case_dir/check.log"; then
  echo "FAIL: the reset check failed, but not on the four dec_valid outputs"
  tail -5 "$case_dir/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS: the reset check caught dec_valid0-3 without reset"
echo "1 passed, 0 failed"
