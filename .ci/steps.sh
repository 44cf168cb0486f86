#!/usr/bin/env bash
# CI steps: function, flow through global placement, early sign-off, floorplan check
set -uo pipefail

passed=0
failed=0
failures=()

record() {
  local name="$1"
  local status="$2"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step $name FAILED (exit $status)"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== step $name: $*"
  "$@"
  record "$name" $?
}

mkdir -p build/ci

# Reference model self-test
step model make -s model

# Testbench, coverage and mutants on the RTL, beside the flow on other cores
echo "=== step function started in the background: log build/ci/function.log"
signoff run signoff/pnm.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_pid=$!

# Flow through global placement with its own constraint checks
step flow make -s flow-ci NUM_CORES=8

# Constraints and taps on the placed database
step early signoff run signoff/pnm.toml --early build/flow/4_1_place_gp.odb -j 4 --out build/signoff/ci-early

# Floorplan and scan targets
step floorplan make -s check-floorplan-gp

# Collect the function step
wait "$function_pid"
function_status=$?
cat build/ci/function.log
record function "$function_status"

echo "CI: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
