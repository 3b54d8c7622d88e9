#!/usr/bin/env bash
# Runs each landing check and keeps going after a failure, so that one report
# lists every miss. A project check that fails while signoff/pending lists its
# key counts as open, as sign-off's own rows do.
#
# Checks run side by side in two waves, each into its own log under
# build/ci, which is printed whole once the check ends:
#   1. the bench, the mutants, the flow to the final database, and the RTL
#      runs (four-state reset, latency count, release burst);
#   2. once the flow has passed: early constraints, the layout checks, the
#      floorplan and scan pin targets, and equivalence.
# In wave 1 the flow takes 8 threads and the mutants 4 (SIGNOFF_JOBS); in
# wave 2 the early and layout runs take 6 each, so a wave keeps within 15
# cores. A check of wave 2 whose flow failed is not
# run, and counts as failed. The stage stamps are not written safely by
# several makes at once, so wave 2 names the flow's results with make's -o:
# make then takes them as they are and runs no stage rule.
set -u
LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

declare -A pids
declare -A started
order=()

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# launch NAME COMMAND...: runs COMMAND in the background into NAME's log.
launch() {
  local name=$1
  shift
  order+=("$name")
  started[$name]=$(date +%s)
  echo "start $name at $(date -u +%H:%M:%S): $*"
  ( "$@" > "$LOG_DIR/$name.log" 2>&1; echo $? > "$LOG_DIR/$name.rc" ) &
  pids[$name]=$!
}

# finish NAME: waits for NAME, prints its log and its time, and returns its
# exit status (1 when it left none).
finish() {
  local name=$1
  wait "${pids[$name]}"
  local seconds=$(( $(date +%s) - started[$name] ))
  echo "=== $name (${seconds} s)"
  cat "$LOG_DIR/$name.log"
  local rc=1
  [ -s "$LOG_DIR/$name.rc" ] && rc=$(cat "$LOG_DIR/$name.rc")
  echo "exit $rc"
  return "$rc"
}

passed=0
failed=0
open=0
failures=()

tally() {
  local name=$1 rc=$2
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "open: $name is listed in signoff/pending"
    open=$((open + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Wave 1
launch function make bench
launch mutants make mutants
launch flow make final
launch reset_xcheck make xcheck
launch latency_count make check_latency
launch release_burst make check_release_burst

for name in reset_xcheck latency_count release_burst function mutants flow; do
  finish "$name"; tally "$name" $?
done
flow_ok=0
[ "$(cat "$LOG_DIR/flow.rc" 2>/dev/null)" = 0 ] && flow_ok=1

# Wave 2
wave2=(early layout_checks floorplan scan_pin_reach equivalence)
if [ "$flow_ok" -eq 1 ]; then
  results="$(realpath build)/amadora_rob"
  built=(-o "$results/3_place.def" -o "$results/6_final.def" -o "$results/6_final.v")
  launch early make "${built[@]}" SIGNOFF_JOBS=6 early
  launch layout_checks make "${built[@]}" SIGNOFF_JOBS=6 layout_checks
  launch floorplan make "${built[@]}" check_floorplan
  launch scan_pin_reach make "${built[@]}" check_scan_pins
  launch equivalence make "${built[@]}" equiv
  for name in floorplan scan_pin_reach equivalence early layout_checks; do
    finish "$name"; tally "$name" $?
  done
else
  for name in "${wave2[@]}"; do
    echo "=== $name"
    echo "not run: the flow failed"
    failed=$((failed + 1))
    failures+=("$name")
  done
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: open $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
