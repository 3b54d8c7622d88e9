#!/usr/bin/env bash
# Runs each landing check in turn and keeps going after a failure, so that
# one report lists every miss.
set -u
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step function make bench
step mutants make mutants
step flow make final
step early make early
step floorplan make check_floorplan
step equivalence make equiv
step reset_xcheck make xcheck

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
