#!/usr/bin/env bash
# Full sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow/results/ihp-sg13g2/acq
# Set SIGNOFF_OUT and SIGNOFF_LOGS to keep a second run apart from the first.
out=${SIGNOFF_OUT:-build/signoff/full}
logs=${SIGNOFF_LOGS:-build/checks}
jobs=${JOBS:-6}

# Choose the revisions
# The two release 1.2 revisions and the energy floor revision can run as two calls on
# one build, SIGNOFF_REVISIONS="base 120" and then SIGNOFF_REVISIONS=floor, when one
# run of all three would not fit in the time at hand.
revisions=${SIGNOFF_REVISIONS:-base 120 floor}
case "$revisions" in
  "base 120 floor"|"base 120"|floor) ;;
  *) echo "signoff: SIGNOFF_REVISIONS must be 'base 120 floor', 'base 120' or 'floor', not '$revisions'"; exit 2 ;;
esac
wanted() {
  [[ " $revisions " == *" $1 "* ]]
}

mkdir -p build/checks $logs
results_file=$logs/results_${revisions// /_}.txt
: > $results_file
started=$(date +%s)

# Record one check's result
# Each revision's checks run in a background lane, so results go to a file.
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name" >> $results_file
    echo "signoff: PASS $name"
  else
    echo "FAIL $name" >> $results_file
    echo "signoff: FAIL $name (exit $status)"
  fi
}

stamp() {
  echo "signoff: $1 at $(( ($(date +%s) - started) / 60 )) min"
}

# Revisions by name: results, sign-off configuration, func constraints, spare map
declare -A results=([base]=$flow/base_eco [120]=$flow/base_120 [floor]=$flow/base_floor)
declare -A configuration=([base]=signoff/acq.toml [120]=signoff/acq_eco.toml [floor]=signoff/acq_floor.toml)
declare -A func_sdc=([base]=constraints/acq_func.sdc [120]=constraints/acq_func_120.sdc [floor]=constraints/acq_func_120.sdc)
declare -A command_out=([base]=$out [120]=${out}_120 [floor]=${out}_floor)
declare -A spare_map=([base]="" [120]="" [floor]=eco/floor/spare_map.tsv)

# Share the machine
# The flow takes 8 threads and each sign-off command 6, so at most two of the three
# run at once on the 15 cores. Each holds one of two slots while it runs, and the flow
# holds the second slot until its last revision is built.
slots=$logs/slots
mkdir -p $slots
take_slot() {
  while true; do
    for slot in a b; do
      exec {slot_fd}>$slots/$slot
      if flock -n $slot_fd; then
        return 0
      fi
      exec {slot_fd}>&-
    done
    sleep 20
  done
}

# Check one revision once its layout exists
revision_lane() {
  local revision=$1
  local final=${results[$revision]}

  echo "signoff: supply feed points, $revision"
  openroad -python -exit -no_init scripts/power_sources.py $final/6_final.odb 100 \
    $logs/sources_$revision.toml > $logs/sources_$revision.log 2>&1 &&
    diff $logs/sources_$revision.toml signoff/acq.sources.toml
  record sources_$revision $?
  if [ $revision = base ]; then
    cp $logs/sources_base.toml build/checks/sources.toml
  fi

  # Start the command in a slot of its own
  # Set RECORD=1 to write the figures to runs/signoff.csv. The release bars need a run
  # of their own afterwards, since the command compares a release with the record.
  (
    take_slot
    stamp "signoff run ${configuration[$revision]} starts"
    signoff run ${configuration[$revision]} -j "$jobs" ${RECORD:+--record} --out ${command_out[$revision]} \
      > $logs/signoff_$revision.log 2>&1
  ) &
  local command_pid=$!

  echo "signoff: scan shift through every chain, $revision"
  python3 scripts/scan_shift.py $final/6_final.v --work $logs/scan_shift_$revision \
    ${spare_map[$revision]:+--spare-map ${spare_map[$revision]}} > $logs/scan_shift_$revision.log 2>&1
  record scan_shift_$revision $?
  tail -n 5 $logs/scan_shift_$revision.log

  echo "signoff: four-state reset simulation, $revision"
  python3 scripts/four_state.py $final/6_final.v --work $logs/four_state_$revision > $logs/four_state_$revision.log 2>&1
  record four_state_$revision $?
  tail -n 5 $logs/four_state_$revision.log

  echo "signoff: floorplan and scan on the final database, $revision"
  SPARE_MAP=${spare_map[$revision]} make place-check-final FINAL=$final NUM_CORES=4 > $logs/floorplan_$revision.log 2>&1
  record floorplan_$revision $?
  tail -n 30 $logs/floorplan_$revision.log

  echo "signoff: spare cell clusters, $revision"
  openroad -python -exit -no_init scripts/spare_cells.py $final/6_final.odb \
    ${spare_map[$revision]:+--spare-map ${spare_map[$revision]}} > $logs/spares_$revision.log 2>&1
  record spares_$revision $?
  tail -n 16 $logs/spares_$revision.log

  echo "signoff: TopMetal2, $revision"
  $PYTHON_EXE scripts/check_topmetal2.py $final/6_final.gds > $logs/topmetal2_$revision.log 2>&1
  record topmetal2_$revision $?
  cat $logs/topmetal2_$revision.log

  # Compare the frame with release 1.0's
  # The chip's floorplan and the release 1.0 abstract rest on the outline, pin shapes,
  # SRAM places and supply grid, so every revision keeps them.
  if [ $revision != 120 ]; then
    echo "signoff: frame against release 1.0, $revision"
    openroad -python -exit -no_init scripts/frame.py compare $final/6_final.odb runs/frame-1.0.json \
      > $logs/frame_$revision.log 2>&1
    record frame_$revision $?
    tail -n 5 $logs/frame_$revision.log
  fi

  # Count the cells that each ECO changed
  if [ $revision = 120 ]; then
    echo "signoff: ECO cell count and frozen layout, 120"
    openroad -python -exit -no_init scripts/eco_count.py ${results[base]}/6_final.odb $final/6_final.odb \
      > $logs/eco_count.log 2>&1
    record eco_count $?
    grep '^eco_count' $logs/eco_count.log
  elif [ $revision = floor ]; then
    echo "signoff: cells changed by the floor, against the 120 MHz revision"
    openroad -python -exit -no_init scripts/eco_count.py ${results[120]}/6_final.odb $final/6_final.odb \
      > $logs/eco_count_floor.log 2>&1
    record eco_count_floor $?
    grep '^eco_count' $logs/eco_count_floor.log

    echo "signoff: routed lengths of the spares' nets"
    openroad -python -exit -no_init scripts/spare_nets.py $final/6_final.odb ${spare_map[floor]} \
      $logs/spare_nets.tsv > $logs/spare_nets.log 2>&1
    record spare_nets $?
    tail -n 20 $logs/spare_nets.log
  fi

  # Wait for the command
  wait $command_pid
  local status=$?
  stamp "signoff run ${configuration[$revision]} ends"
  tail -n 60 $logs/signoff_$revision.log
  local line=$(tail -n 1 $logs/signoff_$revision.log | cut -d " " -f 1-2)
  [ "$status" -eq 0 ] && [ "$line" = "SIGNOFF PASS" ]
  record signoff_$revision $?

  # Estimate the first-order droop of each region
  echo "signoff: first-order droop by region, $revision"
  python3 scripts/droop_estimate.py $final/6_final.odb ${command_out[$revision]}/power/instances.tsv \
    ${command_out[$revision]}/report.json $logs/droop_$revision > $logs/droop_$revision.log 2>&1
  record droop_$revision $?
  sed -n '/^First-order/,$p' $logs/droop_$revision.log

  # Read the parasitics that the command extracted at each corner
  local corner
  declare -A corner_spef=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
  for corner in slow typical fast; do
    (
      spef=${command_out[$revision]}/parasitics/${corner_spef[$corner]}.spef
      CORNER=$corner ODB=$final/6_final.odb SDC=${func_sdc[$revision]} SPEF=$spef \
        openroad -exit -no_init scripts/clock_report.tcl > $logs/clock_${revision}_$corner.log 2>&1
      record clock_${revision}_$corner $?
    ) &
  done
  wait
  for corner in slow typical fast; do
    echo "signoff: clock insertion and skew, $revision, $corner corner"
    grep -v '^\[' $logs/clock_${revision}_$corner.log | tail -n 20
  done
  stamp "checks of $revision done"
}

# Build the three layouts, checking each as soon as it exists
exec {flow_fd}>$slots/b
flock $flow_fd
declare -A lane_pid
run_stage() {
  local name=$1
  shift
  echo "signoff: make $*"
  make "$@" > $logs/flow_$name.log 2>&1
  local status=$?
  tail -n 20 $logs/flow_$name.log
  record flow_$name $status
  stamp "flow $name done"
  return $status
}

built=0
if wanted base; then
  run_stage base finish && run_stage base_eco eco && {
    revision_lane base > $logs/lane_base.log 2>&1 &
    lane_pid[base]=$!
    run_stage 120 eco-120
  } && {
    revision_lane 120 > $logs/lane_120.log 2>&1 &
    lane_pid[120]=$!
  }
  built=$?
else
  # Check that the 120 MHz revision of this build is current
  # The energy floor starts from it, so make must have nothing left to redo there.
  echo "signoff: make eco-120-current"
  make eco-120-current
  built=$?
  record flow_120_current $built
  if [ $built -eq 0 ]; then
    echo "signoff: the 120 MHz revision of this build is current: $(md5sum < $flow/base_120/6_final.odb | cut -c 1-20)"
  fi
fi
if wanted floor && [ $built -eq 0 ]; then
  run_stage floor_synth floor-synth && run_stage floor eco-floor && {
    revision_lane floor > $logs/lane_floor.log 2>&1 &
    lane_pid[floor]=$!
  }
fi
flock -u $flow_fd
exec {flow_fd}>&-

# Wait for the lanes
for revision in $revisions; do
  if [ -n "${lane_pid[$revision]:-}" ]; then
    wait ${lane_pid[$revision]}
    echo "signoff: lane $revision"
    cat $logs/lane_$revision.log
  else
    record lane_$revision 1
  fi
done

passed=$(grep -c '^PASS' $results_file)
failed=$(grep -c '^FAIL' $results_file)
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed: $(grep '^FAIL' $results_file | cut -d ' ' -f 2 | tr '\n' ' ')"
fi
stamp "all done"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
