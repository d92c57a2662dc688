#!/usr/bin/env bash
# Murphi protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIME_LIMIT:-300}
selected=" $* "

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

passed=0
failed=0
summary=()

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the assertion texts (alternatives joined by |) that
# the run must stop on.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    return
  fi
  local source=$work/$name.m
  local log=$work/$name.log
  local result status states seconds verdict

  # write the configured copy
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key : .*;" "$source"; then
      echo "FAIL: $name: constant $key not found in $model"
      failed=$((failed + 1))
      summary+=("$name"$'\t'-$'\t'-$'\t'"constant $key missing"$'\t'FAIL)
      return
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$source"
  done

  # generate and compile the verifier
  echo "== $name: $model $*"
  if ! rumur --quiet --deadlock-detection off --threads "$threads" \
         --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" \
         > "$work/$name.cc.log" 2>&1; then
    echo "FAIL: $name: verifier did not build, see $work/$name.rumur.log"
    failed=$((failed + 1))
    summary+=("$name"$'\t'-$'\t'-$'\t'"build error"$'\t'FAIL)
    return
  fi

  # check the model
  local start=$(date +%s.%N)
  timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
  states=${states:--}

  if [ "$status" -eq 124 ]; then
    result="time-out after ${limit} s"
    verdict=FAIL
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result="no error"
      verdict=PASS
    else
      result=$(grep -m1 -E 'Assertion failed|Invariant|liveness property|read of undefined|not hit' "$log" |
               sed 's/^[[:space:]]*//')
      result=${result:-exit status $status}
      verdict=FAIL
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "Assertion failed: .*: ($expect)\$" "$log"; then
      result="stops on \"$(grep -m1 -oE "Assertion failed: .*: ($expect)\$" "$log" | sed 's/.*: //')\""
      verdict=PASS
    else
      result="did not stop on \"${expect//|/\" or \"}\" (exit status $status)"
      verdict=FAIL
    fi
  fi

  echo "   $verdict: $result, $states states, $seconds s"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=("$name"$'\t'"$states"$'\t'"$seconds"$'\t'"$result"$'\t'"$verdict")
}

release="PORTS=1 TIES=1 PATCHES=2 BANKS=1 SLOTS=2 ROUNDS=4 PORT_PATH=false"
erasure="PORTS=1 TIES=1 PATCHES=1 BANKS=2 SLOTS=2 ROUNDS=4 PORT_PATH=false"
ports="PORTS=2 TIES=4 PATCHES=1 BANKS=2 SLOTS=1 ROUNDS=2 PORT_PATH=true ROUND_CONTROL=false"
latency="PORTS=1 TIES=1 PATCHES=1 BANKS=2 SLOTS=2 ROUNDS=4 PORT_PATH=true LATENCY_ONLY=true"

# protocol models as specified
run rounds rounds.m pass
run rounds_three_slots rounds.m pass PATCHES=1 BANKS=3 SLOTS=3 ROUNDS=6
run rounds_four_slots rounds.m pass PATCHES=1 BANKS=2 SLOTS=4 ROUNDS=8
run pipeline_release pipeline.m pass $release
run pipeline_erasure pipeline.m pass $erasure
run pipeline_ports pipeline.m pass $ports
run pipeline_latency pipeline.m pass $latency

# each design rule removed in turn must be caught
run rounds_narrow_clear rounds.m "wrong no-previous-round flag" \
  WRITE_CLEARS_ALL_REFERENCES=false
run pipeline_every_cycle_allocation pipeline.m \
  "grant for an empty bank queue|bank write outside a write slot" \
  $ports ALLOCATE_ALTERNATE=false
run pipeline_no_interlock pipeline.m "time-difference word read before its write-back" \
  $release INTERLOCK=false
run pipeline_ready_before_strobe pipeline.m \
  "released a round that is neither complete nor timed out|pick from a closed slot" \
  $release READY_AFTER_STROBE=false
run pipeline_write_back_kept pipeline.m "write-back revives a forgotten reference" \
  $release CANCEL_WRITE_BACK=false

echo
printf '%-34s %10s %8s  %s\n' run states seconds result
for line in "${summary[@]}"; do
  IFS=$'\t' read -r name states seconds result verdict <<< "$line"
  printf '%-34s %10s %8s  %s: %s\n' "$name" "$states" "$seconds" "$verdict" "$result"
done
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
