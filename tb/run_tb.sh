#!/usr/bin/env bash
# Run a testbench and check its summary line

set -u

expect_fail=0
if [ "$1" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
log=$1
limit=$2
shift 2

mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A run without its summary line crashed or timed out
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "tb: timed out after $limit s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "tb: no summary line in $log (exit $status)"
  exit 1
fi

passed=0
if [ "$status" -eq 0 ] && echo "$summary" | grep -q ' 0 failed$'; then
  passed=1
fi

if [ "$expect_fail" -eq 1 ]; then
  if [ "$passed" -eq 1 ]; then
    echo "tb: the planted fault was not caught"
    exit 1
  fi
  echo "tb: the planted fault was caught ($summary, exit $status)"
  exit 0
fi

if [ "$passed" -eq 0 ]; then
  echo "tb: failed ($summary, exit $status)"
  exit 1
fi
