#!/usr/bin/env bash
# SLVT share check on an SLVT-heavy partition
set -uo pipefail
cd "$(dirname "$0")/../.."

source_db=${RX_PORT_ODB:-build/rx_port/8_final.odb}
case_dir=build/figures/tests/slvt_share
rm -rf "$case_dir"
mkdir -p "$case_dir"

finish() {
  echo "$1"
  [ "$2" -eq 0 ] && echo "1 passed, 0 failed" || echo "0 passed, 1 failed"
  exit "$2"
}

# Swap cells of the partition to SLVT
echo "== writing the case: $source_db with 40% SLVT"
if ! SOURCE_DB="$source_db" CASE_DB="$case_dir/slvt.odb" \
    openroad -no_init -no_splash -exit tests/slvt_share/to_slvt.tcl > "$case_dir/to_slvt.log" 2>&1; then
  tail -5 "$case_dir/to_slvt.log"
  finish "FAIL: cannot write the case from $source_db" 1
fi
grep '^CASE' "$case_dir/to_slvt.log"

# Run the check on the case, which must fail on the partition's share
echo "== checking the case"
RX_PORT_ODB="$case_dir/slvt.odb" scripts/slvt_share > "$case_dir/check.log" 2>&1
status=$?
grep -E '^(slvt_share|FAIL)' "$case_dir/check.log"
if [ "$status" -eq 0 ]; then
  finish "FAIL: the SLVT share check passed a partition with 40% SLVT" 1
fi
if ! grep -Eq '^slvt_share rx_port SLVT 40\.[0-9]% of [0-9]+ cells, limit 35% FAIL$' "$case_dir/check.log"; then
  tail -5 "$case_dir/check.log"
  finish "FAIL: the SLVT share check failed, but not on the partition's share" 1
fi
finish "PASS: the SLVT share check caught the partition at 40% SLVT" 0
