#!/usr/bin/env bash
# Runs each CI step as a make target, keeps going after a failure so that every result is printed,
# and ends with the plain count line.
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$step")
    tail -n 40 "build/ci/$step.log"
  fi
  echo "$status $step ($(( $(date +%s) - start )) s)"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
