#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${THREADS:-8}
passed=0
failed=0
failures=""

# Run one step, keep its log, go on after a failure
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Check the reference model against the review figures
step model python3 model/test_model.py

# Run the unit benches of the threshold, the scan compare and the lane
step unit make unit

# Run the bench, coverage and the mutants on the RTL
step function signoff run signoff/hortensia_ibt.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/function

# Run the bench, coverage and the mutants on the compact derivative's RTL too, since the locked latency
# run fails on the frozen engineering model and stops its coverage and mutants
step function_compact bash -c "make compact-rtl && signoff run signoff/hortensia_ibt_compact.toml -j $threads \
  --only lock,design,bench,coverage,mutants --out build/signoff/function_compact"

# Synthesize, place and check the placed design
step place make THREADS="$threads" ci-place

# Prove the placed netlist equal to the RTL
step equivalence make THREADS="$threads" equivalence

# Judge the constraints on the placed design
step early make THREADS="$threads" early

# Place the compact derivative, hold it to its own floorplan targets and judge its constraints
step compact make THREADS="$threads" compact-ci

# Place the low-power derivative, hold it to its own floorplan targets and judge its constraints
step low_power make THREADS="$threads" low-power-ci

# Place flight revision B, hold it to its own floorplan targets and judge its constraints
step flight_b make THREADS="$threads" flight-b-ci

# Place the single-port derivative, hold it to its own floorplan targets and judge its constraints
step single_port make THREADS="$threads" single-port-ci

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
