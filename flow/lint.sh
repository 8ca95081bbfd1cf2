#!/usr/bin/env bash
# Lint every RTL module

# kp_top is linted whole. Every other module is then linted as its own top and
# judged on the warnings in its own file, because a partial elaboration also
# reports package constants that only other units use.
set -u

rtl=($KP_RTL)
primitives=($KP_PRIMITIVES)
log_dir=$KP_LINT_DIR
mkdir -p "$log_dir"

if ! command -v verilator >/dev/null; then
  echo "lint: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# list the modules
modules=$(sed -n -E 's/^\s*module\s+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "${rtl[@]}" | sort -u)
if [ -z "$modules" ]; then
  echo "lint: no modules found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for module in $modules; do
  file=$(grep -l -E "^\s*module\s+$module\b" "${rtl[@]}" | head -1)

  # lint one module with everything else available
  verilator --lint-only -Wall --timing --timescale 1ps/1ps -DKP_GRADE=${KP_GRADE:-8} -DKP_ENG_MHZ=$KP_ENG_MHZ \
    --top-module "$module" "${rtl[@]}" "${primitives[@]}" >"$log_dir/$module.log" 2>&1
  status=$?

  # judge kp_top on everything and the rest on their own file
  if [ "$module" = kp_top ]; then
    problems=$(grep -a -E '^%(Warning|Error)' "$log_dir/$module.log")
    [ $status -ne 0 ] && [ -z "$problems" ] && problems="verilator exit status $status"
  else
    problems=$(grep -a -E "^%(Warning|Error)[^:]*: $file:" "$log_dir/$module.log")
    if [ $status -ne 0 ] && ! grep -a -q -E '^%Warning' "$log_dir/$module.log"; then
      problems=$(grep -a -E '^%Error' "$log_dir/$module.log")
      [ -z "$problems" ] && problems="verilator exit status $status"
    fi
  fi

  if [ -z "$problems" ]; then
    echo "PASS lint $module"
    passed=$((passed + 1))
  else
    echo "FAIL lint $module ($(echo "$problems" | wc -l) messages, log in $log_dir/$module.log)"
    echo "$problems" | head -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
