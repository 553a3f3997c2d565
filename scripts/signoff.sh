#!/usr/bin/env bash
# Builds the block from a clean checkout to GDS, runs the whole sign-off and every project
# check, and ends with a count of both.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL"
  fi
}

step build make final equivalence patch-equivalence metal-equivalence
# SIGNOFF_FLAGS may add --record, for the run that renews runs/signoff.csv.
step signoff signoff run signoff/cire.toml --out build/signoff/cire ${SIGNOFF_FLAGS:-}
step handoff-and-scan-shift make handoff
step clock make check-clock
step scan-enable make check-scan-enable
step compliance make check-compliance
step utilization make check-utilization
step lef-tracks make check-lef
step four-state make check-fourstate

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
