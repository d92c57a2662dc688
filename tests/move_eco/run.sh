#!/usr/bin/env bash
# The move ECO's netlist check on bad move lists: the stage must stop before it moves or routes
# anything when a listed cell is missing or is not driven by its anchor or a moved cell. The move
# ECO is not part of the flow that make runs, and this test runs at commit c4e4b24, whose repair
# ECO database holds the cells that the cases name.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

source_db=${SGU_TOP_REPAIR_ODB:-build/sgu_top/7_2_repair.odb}
case_dir=$root/build/figures/tests/move_eco
rm -rf "$case_dir"
mkdir -p "$case_dir"
passed=0
failed=0

[ -f "$source_db" ] || { echo "FAIL: no $source_db"; echo "0 passed, 1 failed"; exit 1; }

# Run the stage in a tree that holds the repository's files but another setup_move.tcl for the
# top, with the repair ECO's database as its input
run_case() {
  local name=$1 moves=$2 expect=$3
  local tree=$case_dir/$name/tree out=$case_dir/$name/out
  mkdir -p "$tree/flow/sgu_top" "$out"
  for entry in "$root"/*; do
    [ "$(basename "$entry")" = flow ] || ln -s "$entry" "$tree/"
  done
  for entry in "$root"/flow/*; do
    [ "$(basename "$entry")" = sgu_top ] || ln -s "$entry" "$tree/flow/"
  done
  for entry in "$root"/flow/sgu_top/*; do
    [ "$(basename "$entry")" = setup_move.tcl ] || ln -s "$entry" "$tree/flow/sgu_top/"
  done
  printf 'set move_eco_input 7_2_repair.odb\nset move_eco_cells {%s}\n' "$moves" > "$tree/flow/sgu_top/setup_move.tcl"
  ln -s "$root/$source_db" "$out/7_2_repair.odb"
  echo "== $name: $moves"
  (cd "$tree" && LEVEL=sgu_top OUT="$out" THREADS=${THREADS:-4} \
    openroad -no_init -no_splash -exit flow/lib/move_eco.tcl) > "$case_dir/$name/stage.log" 2>&1
  local status=$?
  grep -E 'move ECO|^STAGE' "$case_dir/$name/stage.log"
  if [ "$status" -eq 0 ] || [ -e "$out/7_2_move.odb" ] || grep -q '^STAGE sgu_top move eco' "$case_dir/$name/stage.log"; then
    echo "FAIL $name: the stage went on (exit $status)"
    failed=$((failed + 1))
  elif ! grep -qF "$expect" "$case_dir/$name/stage.log"; then
    tail -5 "$case_dir/$name/stage.log"
    echo "FAIL $name: the stage stopped, but not with: $expect"
    failed=$((failed + 1))
  else
    echo "PASS $name: the stage stopped before any move"
    passed=$((passed + 1))
  fi
}

# place11097 is driven by place11098, which the list does not move first
run_case unmoved_driver '{place11097 place12454 2.0}' \
  "move ECO: place11097 is driven by 'place11098', not by place12454 or a moved cell"
run_case missing_cell '{_44974_ place12454 2.0} {no_such_cell _44974_ 2.0}' \
  "move ECO: no cell no_such_cell in 7_2_repair.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
