#!/usr/bin/env bash
# Sign-off of both levels
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
missed=()

# Run one check and count its verdict
check() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "== $name: FAIL"
  fi
}

# Print the verdict line of a whole sign-off run, and pass on SIGNOFF PASS alone
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$jobs" 2>&1 | tee "build/signoff_$level.log" | tail -40
  grep -q '^SIGNOFF PASS' "build/signoff_$level.log"
}

check "rx_port sign-off" signoff_level rx_port
check "sgu_top sign-off" signoff_level sgu_top
check "rx_port scan shift" env LEVEL=rx_port scripts/scan_shift
check "sgu_top scan shift" env LEVEL=sgu_top scripts/scan_shift
check "four-state reset simulation" scripts/reset_xcheck
check "FIFO output to link latency" scripts/latency
check "lane report" scripts/lane_report
check "partition timing models against the routed partition" scripts/model_check
check "flat timing" scripts/flat_timing
check "clock insertion and skew through the hierarchy" scripts/clock_hierarchy
check "SLVT share" scripts/slvt_share
check "utilization and outline" scripts/utilization

for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
