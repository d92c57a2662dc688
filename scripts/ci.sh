#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-12}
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

check "reference model" python3 model/test_sgu_model.py
check "rx_port function" signoff run signoff/rx_port.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/rx_port
check "sgu_top function" signoff run signoff/sgu_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/sgu_top
check "full saturation case" make saturation
check "rx_port flow through global placement" make ci-flow
check "rx_port early sign-off" signoff run signoff/rx_port.toml --early build/rx_port/4_global.odb --out build/ci/rx_port_early
check "sgu_top synthesis" make sgu_top-synth
check "sgu_top early sign-off" signoff run signoff/sgu_top.toml --early build/sgu_top/1_synth.v --out build/ci/sgu_top_early
check "four-state reset simulation" make reset-xcheck
check "FIFO output to link latency" make latency
check "completion clock gates reload where only one design opens" tests/gate_enable/run.sh

for name in "${missed[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
