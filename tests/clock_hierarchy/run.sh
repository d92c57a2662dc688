#!/usr/bin/env bash
# Clock hierarchy check on broken inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/flat/test_clock_hierarchy
top_netlist=${FLAT_TOP_NETLIST:-build/sgu_top/8_final.v}
passed=0
failed=0
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Run the check on one case, which must fail with a line that matches the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "== case: $name"
  env "$@" FLAT_DIR="$case_dir/$name" scripts/clock_hierarchy > "$case_dir/$name.log" 2>&1
  local status=$?
  grep -E '^(CLOCK .* core_clk +(u_port3|all) |TARGET .* core_clk|FAIL|PASS|MET)' "$case_dir/$name.log" | sed 's/^/   /'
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

if [ ! -f "$top_netlist" ]; then
  echo "FAIL: $top_netlist not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Leave out the top's SPEF
expect_failure missing_spef "^FAIL clock_hierarchy: $case_dir/absent.spef not found" \
  FLAT_PARASITICS=spef FLAT_TOP_SPEF="$case_dir/absent.spef"

# Feed core_clk to port 3 through eight delay cells, about 300 ps at SS. The cells have no
# parasitics, so the case runs without any.
python3 - "$top_netlist" "$case_dir/late_port3.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.search(r"^ *rx_port u_port3 \((.*?)\);", text, re.M | re.S)
clock = re.search(r"\.core_clk\((\\\S+ |[^\s)]+)\)", instance.group(1))
net = clock.group(1).strip()
cells = [" wire late_core_clk_%d;" % stage for stage in range(8)]
source = net
for stage in range(8):
    cells.append(" HB4xp67_ASAP7_75t_L late_core_clk_buffer_%d (.A(%s ), .Y(late_core_clk_%d));" % (stage, source, stage))
    source = "late_core_clk_%d" % stage
start, end = instance.span(1)
port_list = instance.group(1).replace(clock.group(0), ".core_clk(late_core_clk_7)")
text = text[:start] + port_list + text[end:]
text = text.replace("\nendmodule", "\n" + "\n".join(cells) + "\nendmodule", 1)
open(sys.argv[2], "w").write(text)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL: cannot find the core_clk pin of u_port3 in $top_netlist"
  failed=$((failed + 1))
else
  expect_failure late_port3 "^TARGET func SS core_clk skew .* missed" \
    FLAT_TOP_NETLIST="$case_dir/late_port3.v" FLAT_PARASITICS=none FLAT_ONLY=func:SS
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
