#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Record one step's result
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name (exit $status)"
  fi
}

# Require a sign-off verdict line in a log
verdict() {
  local log=$1
  shift
  local line
  line=$(tail -n 1 "$log" | cut -d " " -f 1-2)
  for accepted in "$@"; do
    if [ "$line" = "$accepted" ]; then
      return 0
    fi
  done
  echo "ci: unexpected verdict '$line' in $log"
  return 1
}

# Check the model and the committed cases
echo "ci: model tests"
python3 model/test_model.py > build/ci/model.log 2>&1
record model $?
tail -n 3 build/ci/model.log

echo "ci: regenerate cases"
python3 model/make_cases.py --out build/ci/cases > build/ci/cases.log 2>&1 && diff -r build/ci/cases tests/cases > build/ci/cases.diff
record cases $?

# Start the flow through global placement in the background
echo "ci: flow through global placement"
make place-check > build/ci/flow.log 2>&1 &
flow_pid=$!

# Run the bench and mutants meanwhile
echo "ci: sign-off function checks"
signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function > build/ci/function.log 2>&1
status=$?
cat build/ci/function.log
if [ $status -eq 0 ]; then
  verdict build/ci/function.log "SIGNOFF PARTIAL" "SIGNOFF OPEN"
  status=$?
fi
record function $status

# Run the bench at the 120 MHz period
echo "ci: sign-off bench of the 120 MHz revision"
signoff run signoff/acq_eco.toml --only lock,design,bench -j 6 --out build/signoff/ci_function_120 > build/ci/function_120.log 2>&1
status=$?
cat build/ci/function_120.log
if [ $status -eq 0 ]; then
  verdict build/ci/function_120.log "SIGNOFF PARTIAL"
  status=$?
fi
record function_120 $status

# Patch the RTL and run the bench of the energy floor revision
echo "ci: patched RTL of the energy floor revision"
make floor-rtl > build/ci/floor_rtl.log 2>&1
status=$?
cat build/ci/floor_rtl.log
if [ $status -eq 0 ]; then
  echo "ci: sign-off bench of the energy floor revision"
  signoff run signoff/acq_floor.toml --only lock,design,bench -j 6 --out build/signoff/ci_function_floor > build/ci/function_floor.log 2>&1
  status=$?
  cat build/ci/function_floor.log
  if [ $status -eq 0 ]; then
    verdict build/ci/function_floor.log "SIGNOFF PARTIAL"
    status=$?
  fi
fi
record function_floor $status

wait $flow_pid
status=$?
tail -n 40 build/ci/flow.log
record flow $status

# Hold the placed database to the constraints
placed=build/flow/results/ihp-sg13g2/acq/base/3_3_place_gp.odb
echo "ci: early sign-off on $placed"
if [ -f "$placed" ]; then
  signoff run signoff/acq.toml --early "$placed" -j 6 --out build/signoff/ci_early > build/ci/early.log 2>&1
  status=$?
  cat build/ci/early.log
  if [ $status -eq 0 ]; then
    verdict build/ci/early.log "SIGNOFF PARTIAL"
    status=$?
  fi
else
  echo "ci: no placed database"
  status=1
fi
record early $status

if [ -n "$failures" ]; then
  echo "ci: failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
