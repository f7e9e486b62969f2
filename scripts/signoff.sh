#!/usr/bin/env bash
# Full sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/acq/base_eco
# Set SIGNOFF_OUT and SIGNOFF_LOGS to keep a second run apart from the first.
out=${SIGNOFF_OUT:-build/signoff/full}
logs=${SIGNOFF_LOGS:-build/checks}
mkdir -p build/checks $logs
passed=0
failed=0
failures=""

# Record one check's result
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: FAIL $name (exit $status)"
  fi
}

# Build the layout
echo "signoff: flow to GDS"
make layout > $logs/flow.log 2>&1
status=$?
tail -n 20 $logs/flow.log
record flow $status

# Check that the committed feed points match the grid
# The chip's TopMetal2 straps cross the block every 100 um for each supply.
echo "signoff: supply feed points"
openroad -python -exit -no_init scripts/power_sources.py $results/6_final.odb 100 \
  build/checks/sources.toml > $logs/sources.log 2>&1 &&
  diff build/checks/sources.toml signoff/acq.sources.toml
record sources $?

# Run the sign-off command in the background
# The own checks below need only the layout, and the clock reports wait for the
# parasitics that the command extracts.
echo "signoff: signoff run signoff/acq.toml"
# Set RECORD=1 to write the run's figures to runs/signoff.csv.
signoff run signoff/acq.toml -j "${JOBS:-8}" ${RECORD:+--record} --out $out > $logs/signoff.log 2>&1 &
signoff_pid=$!

# Own checks on the final layout
echo "signoff: scan shift through every chain"
python3 scripts/scan_shift.py $results/6_final.v --work $logs/scan_shift > $logs/scan_shift.log 2>&1
status=$?
tail -n 5 $logs/scan_shift.log
record scan_shift $status

echo "signoff: four-state reset simulation"
python3 scripts/four_state.py $results/6_final.v --work $logs/four_state > $logs/four_state.log 2>&1
status=$?
tail -n 5 $logs/four_state.log
record four_state $status

echo "signoff: floorplan and scan on the final database"
make place-check-final > $logs/floorplan.log 2>&1
status=$?
tail -n 30 $logs/floorplan.log
record floorplan $status

echo "signoff: TopMetal2"
$PYTHON_EXE scripts/check_topmetal2.py $results/6_final.gds > $logs/topmetal2.log 2>&1
status=$?
cat $logs/topmetal2.log
record topmetal2 $status

echo "signoff: waiting for the sign-off command"
wait $signoff_pid
status=$?
tail -n 60 $logs/signoff.log
line=$(tail -n 1 $logs/signoff.log | cut -d " " -f 1-2)
[ "$status" -eq 0 ] && [ "$line" = "SIGNOFF PASS" ]
record signoff $?

# Read the parasitics that the command extracted at each corner
declare -A corner_spef=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for corner in slow typical fast; do
  echo "signoff: clock insertion and skew, $corner corner"
  spef=$out/parasitics/${corner_spef[$corner]}.spef
  CORNER=$corner ODB=$results/6_final.odb SDC=constraints/acq_func.sdc SPEF=$spef \
    openroad -exit -no_init scripts/clock_report.tcl > $logs/clock_$corner.log 2>&1
  status=$?
  grep -v '^\[' $logs/clock_$corner.log | tail -n 20
  record clock_$corner $status
done

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
