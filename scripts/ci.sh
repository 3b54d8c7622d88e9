#!/usr/bin/env bash
# Runs each landing check in turn and keeps going after a failure, so that
# one report lists every miss. A project check that fails while
# signoff/pending lists its key counts as open, as sign-off's own rows do.
set -u
passed=0
failed=0
open=0
failures=()

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "open: $name is listed in signoff/pending"
    open=$((open + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step function make bench
step mutants make mutants
step flow make final
step early make early
step layout_checks make layout_checks
step floorplan make check_floorplan
step scan_pin_reach make check_scan_pins
step equivalence make equiv
step reset_xcheck make xcheck
step latency_count make check_latency
step release_burst make check_release_burst

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: open $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
