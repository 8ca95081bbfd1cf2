#!/usr/bin/env bash
# Run make targets as counted steps

set -u

make_command=${MAKE:-make}
total=$#
index=0
passed=0
failed=0
failures=()

for target in "$@"; do
  index=$((index + 1))
  echo "==== [$index/$total] make $target"
  start=$(date +%s)

  # run one step and keep going after a failure
  if $make_command --no-print-directory "$target"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  echo "==== [$index/$total] $result $target ($(( $(date +%s) - start )) s)"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
