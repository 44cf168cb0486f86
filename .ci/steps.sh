#!/usr/bin/env bash
# CI steps: function, flow through global placement, early sign-off of every revision, floorplan check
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

# Run a step in the background with its own log
declare -A pids

begin() {
  local name="$1"
  shift
  echo "=== step $name started in the background: $*"
  "$@" > "build/ci/$name.log" 2>&1 &
  pids[$name]=$!
}

# Wait for a background step, then print its log and record it
finish() {
  local name="$1"
  wait "${pids[$name]}"
  local status=$?
  echo "=== step $name: log build/ci/$name.log"
  cat "build/ci/$name.log"
  record "$name" "$status"
}

mkdir -p build/ci

# Reference model self-test
step model make -s model

# Patched copy for the rounded revisions: patch, its model's self-test, its cases
step round_src make -s round-src

# Testbench, coverage and mutants on the RTL, beside the flow on other cores
begin function signoff run signoff/pnm.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-function

# The patched copy's lock, design and bench
begin round_function signoff run signoff/pnm_round.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci-round-function

# RTL runs from random starts, and the planted fault that they must catch
begin random_start make -s random-start

# Flow through global placement
step flow make -s gpl NUM_CORES=8

# Check the placed database on free cores
# Each make is told by -o that the placed database is current, so none of
# them rehashes the flow's stamps while another one reads them.
placed="$(pwd -P)/build/flow/4_1_place_gp.odb"
begin constraints make -s -j 2 --output-sync=target flow-ci -o "$placed"
begin early signoff run signoff/pnm.toml --early build/flow/4_1_place_gp.odb -j 4 --out build/signoff/ci-early

# Constraints of the later revisions on the same placement
# Each revision's SDCs are made first: the ECO revision's by its patches,
# the rounded revisions' as copies of their starts'.
here=$(pwd -P)
step revision_sdc make -s $here/build/eco/pnm_func.sdc $here/build/eco/pnm_shift.sdc \
  $here/build/round/pnm_round/pnm_func.sdc $here/build/round/pnm_round/pnm_shift.sdc \
  $here/build/round/pnm_eco_round/pnm_func.sdc $here/build/round/pnm_eco_round/pnm_shift.sdc
for level in pnm_eco pnm_round pnm_eco_round; do
  begin early_$level signoff run signoff/$level.toml --early build/flow/4_1_place_gp.odb -j 2 \
    --out build/signoff/ci-early-$level
done
begin floorplan make -s check-floorplan-gp -o "$placed"

# Collect the background steps
finish constraints
finish early
finish early_pnm_eco
finish early_pnm_round
finish early_pnm_eco_round
finish floorplan
finish function
finish round_function
finish random_start

echo "CI: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
