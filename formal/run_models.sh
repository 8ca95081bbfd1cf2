#!/usr/bin/env bash
# Hitless-update model runs
set -u

out=${1:-build/sched/formal}
mkdir -p "$out"
passed=0
failed=0

# Check one model build: name, source, plant, expected message or "pass",
# then any constants to override as NAME=value
check() {
  local name=$1 source=$2 plant=$3 expect=$4
  local base="$out/$name"
  shift 4

  echo "model: $name (plant $plant)"
  if ! command -v rumur >/dev/null; then
    echo "  FAIL rumur is not installed"
    failed=$((failed + 1))
    return
  fi

  # Set the planted bug and the size, and build the verifier, one thread
  # for a repeatable counterexample
  local threads=4
  [ "$expect" != pass ] && threads=1
  sed "s/^  PLANT: 0;/  PLANT: $plant;/" "$source" > "$base.m"
  if ! grep -q "^  PLANT: $plant;" "$base.m"; then
    echo "  FAIL no PLANT constant in $source"
    failed=$((failed + 1))
    return
  fi
  local setting
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" "$base.m"
    if ! grep -q "^  ${setting%%=*}: ${setting#*=};" "$base.m"; then
      echo "  FAIL no ${setting%%=*} constant in $source"
      failed=$((failed + 1))
      return
    fi
  done
  [ $# -gt 0 ] && echo "  with $*"
  if ! rumur --threads "$threads" --colour off "$base.m" -o "$base.c" > "$base.rumur.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.gcc.log" 2>&1; then
    echo "  FAIL the verifier did not build, see $base.rumur.log and $base.gcc.log"
    failed=$((failed + 1))
    return
  fi

  # Run it with the five-minute limit
  local start=$SECONDS status=0
  timeout 300 "$base" > "$base.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local summary
  summary=$(grep -E "states, .* rules fired" "$base.log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "  FAIL timed out after 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$base.log" && [ -n "$summary" ]; then
      echo "  pass: $summary (${seconds} s)"
      passed=$((passed + 1))
    else
      echo "  FAIL: exit $status, $(grep -m1 -E 'failed|violated|error:|^\s+[a-z]+:' "$base.log")"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "error(s) found" "$base.log" && grep -qF "$expect" "$base.log"; then
      echo "  pass: planted bug caught ($expect) after $summary"
      passed=$((passed + 1))
    else
      echo "  FAIL: planted bug not caught as \"$expect\" (exit $status)"
      failed=$((failed + 1))
    fi
  fi
}

msg=formal/update_messages.m
pipe=formal/update_pipeline.m

check messages "$msg" 0 pass
check messages-gen-wait "$msg" 1 "data: answer is neither the old nor the new route"
check messages-fence "$msg" 2 "ownership: lookup read reused or unwritten SRAM word"
check messages-scrub-drop "$msg" 3 "data: tail read found a scrub write-back over a host write"
check messages-replay "$msg" 4 "ownership: lookup read reused or unwritten SRAM word"
check messages-ack-count "$msg" 6 'liveness property "updates complete" violated'
check messages-late-grant "$msg" 7 "data: tail read found a scrub write-back over a host write"
check messages-granted-writeback "$msg" 8 "data: tail read found a scrub write-back over a host write"
check messages-recirc-write "$msg" 9 "data: answer is neither the old nor the new route"

# The full size checks safety only. Deadlock and the planted bugs run with
# fewer lookups, no IPv4 keys and the host script written at once.
deadlock=(IPV4_KEYS=false HOST_PACED=false DEADLOCK_CHECK=true)
small=(KEY_LIMIT=2 "${deadlock[@]}")

check pipeline "$pipe" 0 pass
check pipeline-deadlock "$pipe" 0 pass "${deadlock[@]}"
check pipeline-pass-wait "$pipe" 1 "data: default and chunk belong to different tables" "${small[@]}"
check pipeline-pass-count "$pipe" 2 "data: default and chunk belong to different tables" "${small[@]}"
check pipeline-sram-drain "$pipe" 3 "data: tail belongs to another table than the walk" "${small[@]}"
check pipeline-sram-second-wait "$pipe" 4 "data: tail belongs to another table than the walk" "${small[@]}"
check pipeline-flip-decision "$pipe" 5 "ownership: lookup read reused or unwritten SRAM word" "${small[@]}"
check pipeline-offer-hold "$pipe" 6 "order: on-chip write ahead of an earlier SRAM write" "${small[@]}"
check pipeline-fence "$pipe" 7 "ownership: lookup read reused or unwritten SRAM word" "${small[@]}"
check pipeline-recirc-first "$pipe" 8 "pipeline: table write took the lane of a second pass" "${small[@]}"
check pipeline-early-publish "$pipe" 9 "data: default and chunk belong to different tables" "${small[@]}"
check pipeline-pass-twice "$pipe" 11 "count: pass count below zero" "${small[@]}"
check pipeline-fence-applied "$pipe" 12 "applied: fence done ahead of an earlier command" "${small[@]}"

# The engine shows a second pass on recirc in the cycle of its first pass on
# lane_end. One cycle of skew is absorbed by the lane that the second pass
# takes, two are not, and the one cycle is also the whole margin of the
# publish decision.
check pipeline-skew-1 "$pipe" 0 pass RECIRC_DELAY=1 "${deadlock[@]}"
check pipeline-skew-2 "$pipe" 0 "data: default and chunk belong to different tables" RECIRC_DELAY=2 "${small[@]}"
check pipeline-skew-1-unregistered "$pipe" 10 "data: default and chunk belong to different tables" RECIRC_DELAY=1 "${small[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
