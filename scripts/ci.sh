#!/bin/bash
# The CI steps, each timed, with one summary line per step
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-6}
passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3 log=$4
  if [ "$status" -eq 0 ]; then
    printf 'PASS  %-20s %5d s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s %5d s  %s\n' "$name" "$seconds" "$log"
    sed -n '/^signoff\|PASS \|FAIL \|SIGNOFF\|note:\|Error\|error/p' "$log" | tail -40 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  report "$name" $? $((SECONDS - start)) "$log"
}

# sign-off verdicts: OPEN and PARTIAL exit 0, FAIL and ERROR do not
function_check() {
  local level=$1
  signoff run signoff/jloc_$level.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_${level}_function
}

step model-check make model-check
step sources make src

# both levels' function checks side by side
start=$SECONDS
function_check walker >build/ci/walker-function.log 2>&1 &
walker_job=$!
function_check top >build/ci/top-function.log 2>&1 &
top_job=$!
wait $walker_job
walker_status=$?
wait $top_job
top_status=$?
report walker-function $walker_status $((SECONDS - start)) build/ci/walker-function.log
report top-function $top_status $((SECONDS - start)) build/ci/top-function.log

step walker-flow make ci-walker
step walker-early make ci-walker-early
step walker-floorplan make check-floorplan-walker
step top-early make ci-top-early-box
step top-floorplan make ci-top-floorplan
step 1ghz-walker make ci-1ghz-walker

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
