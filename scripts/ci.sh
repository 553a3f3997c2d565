#!/usr/bin/env bash
# Runs every CI step of both levels, even after a failure, and ends with a count of both.
# The levels run side by side; cire4's steps write their own log, which is shown at the end.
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

finish() {
  if [ -n "$failed_steps" ]; then
    echo "failed:$failed_steps"
  fi
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}

# FOUR-LANE LEVEL
if [ "${1:-}" = cire4 ]; then
  step cire4-function signoff run signoff/cire4.toml --only lock,design,bench,mutants,coverage \
    --out build/cire4/signoff/ci-function
  step cire4-bench-irq make LEVEL=cire4 bench-irq
  step cire4-bench-tables make LEVEL=cire4 bench-tables
  step cire4-synthesis make LEVEL=cire4 synth
  step cire4-early-synthesis signoff run signoff/cire4.toml --early build/cire4/synth/cire4.v \
    --out build/cire4/signoff/early-synth
  step cire4-layout make -j2 LEVEL=cire4 layout
  step cire4-early-placed signoff run signoff/cire4.toml --early build/cire4/layout/place.def \
    --out build/cire4/signoff/early-place
  step cire4-floorplan make LEVEL=cire4 check-floorplan
  step cire4-flow-gate make LEVEL=cire4 check-flow
  step cire4-equivalence make LEVEL=cire4 ci-equivalence
  finish
  exit
fi

mkdir -p build/cire4
bash scripts/ci.sh cire4 > build/cire4/ci.log 2>&1 &
cire4_job=$!

# FUNCTION
step function signoff run signoff/cire.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff/ci-function
step bench-irq make bench-irq
step bench-tables make bench-tables
step bench-lockstep make bench-lockstep

# FLOW AT FULL SIZE
step synthesis make synth
step early-synthesis signoff run signoff/cire.toml --early build/synth/cire.v --out build/signoff/early-synth
step layout make -j2 layout
step early-placed signoff run signoff/cire.toml --early build/layout/place.def --out build/signoff/early-place
step floorplan make check-floorplan
step flow-gate make check-flow
step equivalence make ci-equivalence

# FOUR-LANE LEVEL
wait "$cire4_job"
cire4_status=$?
cat build/cire4/ci.log
cire4_passed=$(sed -n 's/^\([0-9]*\) passed, [0-9]* failed$/\1/p' build/cire4/ci.log | tail -1)
cire4_failed=$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$/\1/p' build/cire4/ci.log | tail -1)
if [ -z "$cire4_passed" ] || [ -z "$cire4_failed" ]; then
  failed=$((failed + 1))
  failed_steps="$failed_steps cire4-count"
else
  passed=$((passed + cire4_passed))
  failed=$((failed + cire4_failed))
  if [ "$cire4_failed" -gt 0 ] || [ "$cire4_status" -ne 0 ]; then
    failed_steps="$failed_steps $(sed -n 's/^failed://p' build/cire4/ci.log | tail -1)"
  fi
fi
finish
