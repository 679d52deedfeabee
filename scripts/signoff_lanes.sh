#!/bin/bash
# Runs the steps of make signoff in their lanes (signoff.mk, SIGN-OFF).
# Usage: signoff_lanes.sh LOG_DIR MAKE "ALL_STEPS" "BASE_CHECKS" "FINAL_CHECKS"
# Step NAME runs 'MAKE signoff-NAME' with its log in LOG_DIR/NAME.log and
# leaves LOG_DIR/NAME.result with PASS or FAIL and its seconds. A step first
# waits for the results of the steps that it reads, and runs only if all of
# them passed. The run passes only if every step of ALL_STEPS passed.
# SIGNOFF_POLL sets the seconds between looks at a result (20).
set -u
poll=${SIGNOFF_POLL:-20}
logs=$1
make_command=$2
all_steps=$3
base_checks=$4
final_checks=$5

step() {
  local name=$1
  shift
  local need
  for need in "$@"; do
    while [ ! -e "$logs/$need.result" ]; do sleep "$poll"; done
  done
  for need in "$@"; do
    if [ "$(cut -d' ' -f1 "$logs/$need.result")" != PASS ]; then
      echo "FAIL 0 not run, $need did not pass" > "$logs/$name.result"
      echo "FAIL $name: not run, $need did not pass"
      return 1
    fi
  done
  local start=$(date +%s)
  local result=PASS
  $make_command --no-print-directory signoff-$name > "$logs/$name.log" 2>&1 || result=FAIL
  local seconds=$(( $(date +%s) - start ))
  if [ $result = FAIL ]; then
    tail -n 25 "$logs/$name.log"
  fi
  echo "$result $name $seconds s"
  echo "$result $seconds" > "$logs/$name.result"
  [ $result = PASS ]
}

step build-bank
(
  step build-final-bank build-bank
  step run-bank build-bank
  step run-final-bank build-final-bank
) &
(
  step build-top build-bank
  # The top's levels check reads the bank's verdict.
  step run-top build-top run-bank
  for check in $base_checks; do
    step $check build-top
  done
) &
# The final top's build also waits for the final bank's sign-off, because
# both make the final RTL copy again, which two runs at once would break.
(
  step build-final-top build-top build-final-bank run-final-bank
  step run-final-top build-final-top run-final-bank
  for check in $final_checks; do
    step $check build-final-top build-final-bank
  done
) &
wait

passed=0
failed=0
for name in $all_steps; do
  if [ "$(cut -d' ' -f1 "$logs/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
