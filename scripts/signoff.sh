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

# LEVEL=cire4 builds and signs off the four-lane level.
level=${LEVEL:-cire}
if [ "$level" = cire ]; then
  out=build/signoff/cire
else
  out=build/$level/signoff/$level
fi
step build make LEVEL="$level" final equivalence ci-equivalence
# SIGNOFF_FLAGS may add --record, for the run that renews runs/signoff.csv.
step signoff signoff run "signoff/$level.toml" --out "$out" ${SIGNOFF_FLAGS:-}
step handoff-and-scan-shift make LEVEL="$level" handoff
step clock make LEVEL="$level" check-clock
step scan-enable make LEVEL="$level" check-scan-enable
step compliance make LEVEL="$level" check-compliance
step utilization make LEVEL="$level" check-utilization
step lef-tracks make LEVEL="$level" check-lef
step four-state make LEVEL="$level" check-fourstate
if [ "$level" = cire ]; then
  step abstract-pins make check-abstract
  step spares make check-spares
fi
step power-breakdown make LEVEL="$level" power-breakdown

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
