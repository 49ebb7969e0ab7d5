#!/usr/bin/env bash
# Runs the CI steps as make targets. Steps are given in groups separated by "|": the groups run side by
# side, the steps of a group one after the other, so that a step may use what an earlier one built. Every
# step runs even after a failure, each result is printed, and the plain count line ends the output.
set -uo pipefail

mkdir -p build/ci
rm -f build/ci/*.status

run_group() {
  local step start status
  for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
      status=PASS
    else
      status=FAIL
    fi
    echo "$status $step ($(( $(date +%s) - start )) s)" > "build/ci/$step.status"
  done
}

steps=()
group=()
pids=()
for word in "$@" "|"; do
  if [ "$word" = "|" ]; then
    if [ ${#group[@]} -gt 0 ]; then
      echo "=== group: ${group[*]}"
      run_group "${group[@]}" &
      pids+=($!)
      steps+=("${group[@]}")
    fi
    group=()
  else
    group+=("$word")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  if [ ! -f "build/ci/$step.status" ]; then
    echo "FAIL $step (no result)"
    failed=$((failed + 1))
    failures+=("$step")
    continue
  fi
  cat "build/ci/$step.status"
  if grep -q '^PASS' "build/ci/$step.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
    tail -n 40 "build/ci/$step.log"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
