#!/usr/bin/env bash
# Full sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow/results/ihp-sg13g2/acq
# Set SIGNOFF_OUT and SIGNOFF_LOGS to keep a second run apart from the first.
out=${SIGNOFF_OUT:-build/signoff/full}
logs=${SIGNOFF_LOGS:-build/checks}
jobs=${JOBS:-6}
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

# Revisions by name: results, sign-off configuration, func constraints
declare -A results=([base]=$flow/base_eco [120]=$flow/base_120)
declare -A configuration=([base]=signoff/acq.toml [120]=signoff/acq_eco.toml)
declare -A func_sdc=([base]=constraints/acq_func.sdc [120]=constraints/acq_func_120.sdc)
declare -A command_out=([base]=$out [120]=${out}_120)
revisions="base 120"

# Build both layouts
echo "signoff: flow to GDS, base and 120 MHz revisions"
make layout > $logs/flow.log 2>&1
status=$?
tail -n 20 $logs/flow.log
record flow $status

# Check that the committed feed points match the grid
# The chip's TopMetal2 straps cross the block every 100 um for each supply.
for revision in $revisions; do
  echo "signoff: supply feed points, $revision"
  openroad -python -exit -no_init scripts/power_sources.py ${results[$revision]}/6_final.odb 100 \
    $logs/sources_$revision.toml > $logs/sources_$revision.log 2>&1 &&
    diff $logs/sources_$revision.toml signoff/acq.sources.toml
  record sources_$revision $?
done
cp $logs/sources_base.toml build/checks/sources.toml

# Run the sign-off command on both revisions in the background
# The own checks below need only the layouts, and the clock reports wait for the
# parasitics that the command extracts. Set RECORD=1 to write the figures to
# runs/signoff.csv.
declare -A signoff_pid
for revision in $revisions; do
  echo "signoff: signoff run ${configuration[$revision]}"
  signoff run ${configuration[$revision]} -j "$jobs" ${RECORD:+--record} --out ${command_out[$revision]} \
    > $logs/signoff_$revision.log 2>&1 &
  signoff_pid[$revision]=$!
done

# Own checks on each final layout
for revision in $revisions; do
  final=${results[$revision]}
  echo "signoff: scan shift through every chain, $revision"
  python3 scripts/scan_shift.py $final/6_final.v --work $logs/scan_shift_$revision > $logs/scan_shift_$revision.log 2>&1
  status=$?
  tail -n 5 $logs/scan_shift_$revision.log
  record scan_shift_$revision $status

  echo "signoff: four-state reset simulation, $revision"
  python3 scripts/four_state.py $final/6_final.v --work $logs/four_state_$revision > $logs/four_state_$revision.log 2>&1
  status=$?
  tail -n 5 $logs/four_state_$revision.log
  record four_state_$revision $status

  echo "signoff: floorplan and scan on the final database, $revision"
  make place-check-final FINAL=$final > $logs/floorplan_$revision.log 2>&1
  status=$?
  tail -n 30 $logs/floorplan_$revision.log
  record floorplan_$revision $status

  echo "signoff: spare cell clusters, $revision"
  openroad -python -exit -no_init scripts/spare_cells.py $final/6_final.odb > $logs/spares_$revision.log 2>&1
  status=$?
  tail -n 12 $logs/spares_$revision.log
  record spares_$revision $status

  echo "signoff: TopMetal2, $revision"
  $PYTHON_EXE scripts/check_topmetal2.py $final/6_final.gds > $logs/topmetal2_$revision.log 2>&1
  status=$?
  cat $logs/topmetal2_$revision.log
  record topmetal2_$revision $status
done

# Compare the base's frame with release 1.0's
# The chip's floorplan and the release 1.0 abstract rest on the outline, pin shapes,
# SRAM places and supply grid, so a new implementation keeps them.
echo "signoff: frame against release 1.0"
openroad -python -exit -no_init scripts/frame.py compare ${results[base]}/6_final.odb runs/frame-1.0.json \
  > $logs/frame.log 2>&1
status=$?
tail -n 5 $logs/frame.log
record frame $status

# Count the ECO's cells and compare its frozen layout with the base
echo "signoff: ECO cell count and frozen layout"
openroad -python -exit -no_init scripts/eco_count.py ${results[base]}/6_final.odb ${results[120]}/6_final.odb \
  > $logs/eco_count.log 2>&1
status=$?
grep '^eco_count' $logs/eco_count.log
record eco_count $status

# Wait for the command
for revision in $revisions; do
  echo "signoff: waiting for signoff run ${configuration[$revision]}"
  wait ${signoff_pid[$revision]}
  status=$?
  tail -n 60 $logs/signoff_$revision.log
  line=$(tail -n 1 $logs/signoff_$revision.log | cut -d " " -f 1-2)
  [ "$status" -eq 0 ] && [ "$line" = "SIGNOFF PASS" ]
  record signoff_$revision $?
done

# Estimate the first-order droop of each region
for revision in $revisions; do
  echo "signoff: first-order droop by region, $revision"
  python3 scripts/droop_estimate.py ${results[$revision]}/6_final.odb ${command_out[$revision]}/power/instances.tsv \
    ${command_out[$revision]}/report.json $logs/droop_$revision > $logs/droop_$revision.log 2>&1
  status=$?
  sed -n '/^First-order/,$p' $logs/droop_$revision.log
  record droop_$revision $status
done

# Read the parasitics that the command extracted at each corner
declare -A corner_spef=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for revision in $revisions; do
  for corner in slow typical fast; do
    echo "signoff: clock insertion and skew, $revision, $corner corner"
    spef=${command_out[$revision]}/parasitics/${corner_spef[$corner]}.spef
    CORNER=$corner ODB=${results[$revision]}/6_final.odb SDC=${func_sdc[$revision]} SPEF=$spef \
      openroad -exit -no_init scripts/clock_report.tcl > $logs/clock_${revision}_$corner.log 2>&1
    status=$?
    grep -v '^\[' $logs/clock_${revision}_$corner.log | tail -n 20
    record clock_${revision}_$corner $status
  done
done

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
