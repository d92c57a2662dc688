# Flat STA sessions for flat_timing and clock_hierarchy

work=${FLAT_DIR:-build/flat}
time_limit=${FLAT_SECONDS:-3600}
parallel=${FLAT_JOBS:-4}

fail() {
  echo "FAIL $check: $*"
  exit 1
}

# Check the tools, and say which inputs the sessions will read
for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "$parallel" -ge 1 ] 2> /dev/null || fail "FLAT_JOBS is $parallel, not a count"
mkdir -p "$work" || fail "cannot make $work"
echo "top netlist:       ${FLAT_TOP_NETLIST:-build/sgu_top/8_final.v}"
echo "partition netlist: ${FLAT_PARTITION_NETLIST:-build/rx_port/8_final.v}"
if [ "${FLAT_PARASITICS:-spef}" = none ]; then
  echo "parasitics:        none (development run, wires count as ideal)"
else
  echo "parasitics:        ${FLAT_TOP_SPEF:-build/sgu_top/8_final.spef}, ${FLAT_PARTITION_SPEF:-build/rx_port/8_final.spef}"
fi

# Choose the sessions, each a mode and a corner. A run limited by FLAT_ONLY (such as "func:SS")
# is for development and does not pass.
select_sessions() {
  sessions=("$@")
  partial=0
  [ -n "${FLAT_ONLY:-}" ] || return 0
  local wanted chosen=()
  for wanted in $FLAT_ONLY; do
    [[ " ${sessions[*]} " == *" $wanted "* ]] || fail "FLAT_ONLY names $wanted, which is not one of: ${sessions[*]}"
    chosen+=("$wanted")
  done
  sessions=("${chosen[@]}")
  partial=1
}

# Start one session in the background, at most FLAT_JOBS at a time
start_session() {
  local script=$1 mode=${2%%:*} corner=${2##*:}
  local log="$work/${check}_${mode}_${corner}.log"
  rm -f "$log" "$log.status"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  echo "== starting $mode $corner ($log)"
  (
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$time_limit" sta -no_init -no_splash -exit "$script" > "$log" 2>&1
    echo $? > "$log.status"
  ) &
}

# Print and judge a finished session (0 met, 1 broken, 2 missed)
# Treat a log without DONE or with a SPEF warning as broken, because a net that misses its
# parasitics is timed as if it had no wire.
finish_session() {
  local mode=${1%%:*} corner=${1##*:}
  local log="$work/${check}_${mode}_${corner}.log"
  wait
  local status
  status=$(cat "$log.status" 2> /dev/null) || status=missing
  echo "== $mode $corner"
  grep -E '^(netlists|views|link|leaf cells|parasitics|annotation|top:|u_port[0-9]:|register clock|SLACK|CLOCK|      earliest|TARGET|NOTE|RESULT|FAIL|\()' "$log"
  if [ "$status" = 124 ]; then
    echo "FAIL $check: $mode $corner timed out after $time_limit s (see $log)"
    return 1
  elif [ "$status" != 0 ] || ! grep -q '^DONE$' "$log"; then
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    echo "FAIL $check: $mode $corner stopped with status $status before its end (see $log)"
    return 1
  elif grep -qE '^Warning.*\.spef' "$log"; then
    grep -E '^Warning.*\.spef' "$log" | head -5
    echo "FAIL $check: $mode $corner warned on reading the parasitics (see $log)"
    return 1
  elif ! grep -q '^VERDICT met$' "$log"; then
    return 2
  fi
  return 0
}

# Give the verdict after all sessions
conclude() {
  local missed=("$@")
  [ "$broken" -eq 0 ] || fail "a session did not complete"
  [ "${#missed[@]}" -eq 0 ] || fail "$missed_message in: ${missed[*]}"
  if [ "$partial" -eq 1 ]; then
    echo "MET $check in ${sessions[*]} only: a partial run does not pass"
    exit 1
  fi
  if [ "${FLAT_PARASITICS:-spef}" = none ]; then
    echo "MET $check without parasitics: a development run does not pass"
    exit 1
  fi
  echo "PASS $check: $pass_message"
}
