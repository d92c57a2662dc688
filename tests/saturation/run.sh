#!/usr/bin/env bash
# Saturation check on a copy of the sources with a counter that wraps
set -uo pipefail
cd "$(dirname "$0")/../.."

source_root=${1:-${SOURCE_ROOT:-.}}
case_dir=build/checks/test_saturation
rm -rf "$case_dir"
mkdir -p "$case_dir/source/tests"

failed() {
  echo "FAIL: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Copy the sources and plant the fault of a counter that wraps at 0xFFFF
echo "== writing the case: LOST_PATCHES wraps in a copy of $source_root"
for item in design.json rtl sim tb; do
  cp -r "$source_root/$item" "$case_dir/source/" || failed "cannot copy $source_root/$item"
done
cp -r "$source_root/tests/cases" "$case_dir/source/tests/" || failed "cannot copy $source_root/tests/cases"
patch -s -p1 -d "$case_dir/source" < tests/faults/counter_wraps.patch || failed "cannot apply tests/faults/counter_wraps.patch"

# Run the check on the copy at a short length, which must fail on LOST_PATCHES past 0xFFFF
echo "== checking the case"
SATURATION_LENGTH=64 SATURATION_DIR="$case_dir/check" scripts/saturation "$case_dir/source" > "$case_dir/check.log" 2>&1
status=$?
grep -E '^(ERROR|BENCH|FAIL|PASS)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  failed "the saturation check passed counters that wrap"
fi
if ! grep -q '^ERROR .*LOST_PATCHES read 00000000 after 65536 events, expected 0000ffff$' "$case_dir/check.log"; then
  tail -5 "$case_dir/check.log"
  failed "the saturation check failed, but not on LOST_PATCHES wrapping to 0"
fi
echo "PASS: the saturation check caught LOST_PATCHES wrapping from 0xFFFF to 0"
echo "1 passed, 0 failed"
