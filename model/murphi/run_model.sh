#!/bin/sh
# Runs one verifier: run_model.sh BINARY [EXPECTED_ERROR_PATTERN]
# Without a pattern the model must pass; with one it must fail with a matching message.
binary=$1
expected=$2
log=$binary.log
limit=${LIMIT:-300}

start=$(date +%s)
timeout "$limit" "$binary" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
name=$(basename "$binary")

if [ $status -eq 124 ]; then
  echo "$name: TIMEOUT after $limit s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: PASS ($states, $seconds s)"
    exit 0
  fi
  echo "$name: FAIL ($states, $seconds s), see $log"
  grep -E 'failed|violated|error' "$log" | head -n 5
  exit 1
fi

# expected failure
if [ $status -ne 0 ] && grep -Eq "$expected" "$log"; then
  echo "$name: FAILS AS EXPECTED ($states, $seconds s): $(grep -Eo "$expected" "$log" | head -n 1)"
  exit 0
fi
echo "$name: did not fail as expected (exit $status), see $log"
exit 1
