#!/usr/bin/env bash
# Floorplan check on a moved pin
set -euo pipefail

source_db=${1:?usage: run.sh PLACED_RX_PORT_ODB}
case_dir=build/tests/floorplan_check
mkdir -p "$case_dir"

echo "== writing the moved-pin case from $source_db"
SOURCE_DB="$source_db" CASE_DB="$case_dir/moved_pin.odb" \
  openroad -no_init -no_splash -exit tests/floorplan_check/move_pin.tcl > "$case_dir/move_pin.log" 2>&1

echo "== checking the moved-pin case"
if LEVEL=rx_port FLOORPLAN_DB="$case_dir/moved_pin.odb" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$case_dir/check.log" 2>&1; then
  echo "FAIL: the floorplan check passed a database with core_clk on the west edge"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL every signal pin is on its edge .*core_clk on west, not east" "$case_dir/check.log"; then
  echo "FAIL: the floorplan check failed, but not on the moved pin"
  tail -5 "$case_dir/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$case_dir/check.log"
echo "PASS: the floorplan check caught the moved pin"
echo "1 passed, 0 failed"
