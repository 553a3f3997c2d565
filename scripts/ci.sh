#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with a count of both.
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
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL"
  fi
}

# FUNCTION
step function signoff run signoff/cire.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff/ci-function
step bench-irq make bench-irq
step bench-tables make bench-tables
step bench-lockstep make bench-lockstep

# RELEASE 2.1: RELEASE 2.0'S LAYOUT AND THE METAL-ONLY CHANGE
step synthesis make synth
step base make base
step metal-change make metal
step patch-equivalence make patch-equivalence
step metal-equivalence make metal-equivalence
step metal-compliance make check-compliance

# FLOW AT FULL SIZE FOR THE NEXT RELEASE
step early-synthesis signoff run signoff/cire.toml --early build/synth/cire.v --out build/signoff/early-synth
step layout make layout
step early-placed signoff run signoff/cire.toml --early build/layout/place.def --out build/signoff/early-place
step floorplan make check-floorplan
step flow-gate make check-flow
step equivalence make ci-equivalence

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
