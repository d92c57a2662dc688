#!/usr/bin/env bash
# Latency check on a copy of the RTL with one more register in front of the links
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/checks/test_latency
rm -rf "$case_dir"
mkdir -p "$case_dir/source"

# Copy the sources and register the beat once more in each link
echo "== writing the case: an extra link stage"
cp -r design.json rtl sim "$case_dir/source/"
if ! patch -s -p1 -d "$case_dir/source" < tests/latency/link_stage.patch; then
  echo "FAIL: the patch no longer applies to rtl/top/link_output.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check on the copy, which must fail on the bound
echo "== checking the case"
SOURCE_ROOT="$case_dir/source" LATENCY_DIR="$case_dir/check" scripts/latency > "$case_dir/check.log" 2>&1
status=$?
grep -E '^( +[0-9]+ +[0-9]+$|maximum|FIGURE|FAIL|PASS)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL: the latency check passed a design with an extra link stage"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q '^FAIL latency: latency 9 cycles, above the bound of 8$' "$case_dir/check.log"; then
  echo "FAIL: the latency check failed, but not on the bound"
  tail -5 "$case_dir/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS: the latency check caught the extra link stage"
echo "1 passed, 0 failed"
