#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

run=${RUN:-base}
cores=${NUM_CORES:-8}
# RELEASE=1 holds every configuration to the sign-off command's release bars.
# A release run compares its figures with runs/signoff.csv and may not write
# it, so it takes --release in place of --record.
record_flag=--record
[ -n "${RELEASE:-}" ] && record_flag=--release
top_build=build/top/$run
top_results=$top_build/orfs/results/asap7/qcu_top/base
log=build/signoff_logs/$run
mkdir -p "$log"
passed=0
failed=0
missed=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: pass $1"
  else
    failed=$((failed + 1))
    missed+=("$1")
    echo "signoff: FAIL $1 (log $log/$1.log)"
    tail -5 "$log/$1.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$log/$name.log" 2>&1
  record "$name" $?
}

# steps in the background, each recorded when it is waited for
declare -A pids
start() {
  local name=$1
  shift
  eval "$*" > "$log/$name.log" 2>&1 &
  pids[$name]=$!
}
finish() {
  local name
  for name in "$@"; do
    wait "${pids[$name]}"
    record "$name" $?
  done
}

# Every stage is keyed by the content of its inputs (see the Makefile), so a
# repeated call with the same commit and build folder goes on from the first
# step whose inputs changed or that never ended.

# layout of every level
# the partitions build side by side. each partition's routed run is followed
# by its ECO run; the top is laid out meanwhile on the routed partitions'
# views, and its ECO runs take the views of the partitions' ECO runs.
eco=${run}-eco
start slice_layout make RUN=$run NUM_CORES=$cores slice-views
start hub_layout make RUN=$run NUM_CORES=$((cores / 2)) hub-views
finish slice_layout hub_layout
start slice_eco make RUN=$eco ECO_FROM=$run NUM_CORES=$((cores / 2)) slice-eco slice-views
start hub_eco make RUN=$eco ECO_FROM=$run NUM_CORES=$((cores / 4 > 0 ? cores / 4 : 1)) hub-eco hub-views
# RUN names the ECO runs here, so that the top's call reads the routed runs'
# views as files and never rewrites their keys while an ECO copies the run
start top_layout make RUN=$eco TOP_CORES=$cores TOP_BUILD=$top_build PARTITION_RUN=$run top-finish
finish slice_eco hub_eco top_layout

# the partitions' sign-off runs beside the top's ECO runs
# the top's levels check reads the partitions' runs in build/signoff
part_jobs=$((cores / 4 > 0 ? cores / 4 : 1))
start signoff_slice signoff run signoff/qcu_slice.toml -j $part_jobs -D run=$eco $record_flag
start signoff_hub signoff run signoff/qcu_hub.toml -j $part_jobs -D run=$eco $record_flag

# flat timing of the routed top names the hold endpoints that the partitions'
# views hide, and the clock arrivals through both levels by which the top's
# ECO balances its branches against the partitions' window. Both fail on
# misses, so only their lists are kept here; the ECO fails if one is missing.
# A round that moves the clock leaves the hold list to the next flat run. The
# first round repeats the slow clock nets and pads the branches not behind
# them, the second pads those, and the third, given no clock arrivals, leaves
# the branches as they are and takes the flat hold list.
# The late change on the closed slice needs only the slice's ECO run, so it
# is made beside the top's rounds, and its sign-off once the first round ends.
late=${run}-late
late_results=build/flow/qcu_slice/$late/results
late_views=build/flow/qcu_slice/$late/views
start slice_late make RUN=$late ECO_FROM=$eco NUM_CORES=$part_jobs slice-late-eco

top_run=$top_build
for round in eco1 eco2 eco3; do
  flat=$log/flat_before_$round
  make RUN=$eco TOP_BUILD=$top_build FLAT_BUILD=$flat flat-timing > $flat.log 2>&1 &
  flat_pid=$!
  make RUN=$eco TOP_BUILD=$top_build FLAT_BUILD=$flat clock-insertion > $flat.clock.log 2>&1
  wait $flat_pid
  arrivals=$PWD/$flat/clock_func.txt
  [ $round = eco3 ] && arrivals=
  step top_$round make RUN=$eco TOP_CORES=$cores TOP_BUILD=$top_run-$round TOP_ECO_FROM=$top_build \
    PARTITION_RUN=$eco QCU_ECO_CLOCK_ARRIVALS=$arrivals \
    QCU_ECO_HOLD_ENDPOINTS="$PWD/$flat/hold_endpoints_func.txt $PWD/$flat/hold_endpoints_shift.txt" top-eco
  top_build=$top_run-$round
  if [ $round = eco1 ]; then
    finish slice_late
    start signoff_slice_eco signoff run signoff/qcu_slice_eco.toml -j $part_jobs $record_flag \
      -D closed_run=$eco -D eco_run=$late
  fi
done
top_results=$top_build/orfs/results/asap7/qcu_top/base
finish signoff_slice signoff_hub

# the closed top with the changed slice merged into its GDS
late_top=build/top/$late
step top_late_gds make RUN=$late ECO_FROM=$eco TOP_BUILD=$late_top LATE_TOP_FROM=$top_build TOP_CORES=$cores top-late-gds

# the sign-off command on the closed top and on the top with the changed
# slice, side by side, and beside them the project's own checks
views=$top_build/views
top_jobs=$(((cores + 1) / 2))
start signoff_top signoff run signoff/qcu_top.toml -j $top_jobs $record_flag \
  -D results=$top_results \
  -D slice_lef=$views/qcu_slice.lef -D hub_lef=$views/qcu_hub.lef \
  -D slice_slow_lib=$views/qcu_slice_slow.lib -D slice_fast_lib=$views/qcu_slice_fast.lib \
  -D slice_typ_lib=$views/qcu_slice_typ.lib \
  -D hub_slow_lib=$views/qcu_hub_slow.lib -D hub_fast_lib=$views/qcu_hub_fast.lib \
  -D hub_typ_lib=$views/qcu_hub_typ.lib \
  -D slice_gds=build/flow/qcu_slice/$eco/results/6_final.gds \
  -D hub_gds=build/flow/qcu_hub/$eco/results/6_final.gds
start signoff_top_eco signoff run signoff/qcu_top_eco.toml -j $((cores - top_jobs > 0 ? cores - top_jobs : 1)) $record_flag \
  -D results=$late_top/orfs/results/asap7/qcu_top/base -D closed_results=$top_results \
  -D slice_lef=$late_views/qcu_slice.lef -D hub_lef=$views/qcu_hub.lef \
  -D slice_slow_lib=$late_views/qcu_slice_slow.lib -D slice_fast_lib=$late_views/qcu_slice_fast.lib \
  -D slice_typ_lib=$late_views/qcu_slice_typ.lib \
  -D hub_slow_lib=$views/qcu_hub_slow.lib -D hub_fast_lib=$views/qcu_hub_fast.lib \
  -D hub_typ_lib=$views/qcu_hub_typ.lib \
  -D slice_gds=$late_results/6_final.gds \
  -D hub_gds=build/flow/qcu_hub/$eco/results/6_final.gds

# the project's own checks
step flat_timing make RUN=$eco TOP_BUILD=$top_build flat-timing
step clock_insertion make RUN=$eco TOP_BUILD=$top_build clock-insertion
late_flat="FLAT_BUILD=$log/flat_late QCU_SLICE_NETLIST=$late_results/6_final.v QCU_SLICE_SPEF=$late_results/6_final.spef"
step flat_timing_late make RUN=$eco TOP_BUILD=$top_build $late_flat flat-timing
step clock_insertion_late make RUN=$eco TOP_BUILD=$top_build $late_flat clock-insertion
step vt make RUN=$eco TOP_BUILD=$top_build check-vt
step channels make RUN=$run TOP_BUILD=$top_build check-channels
step slice_routed make RUN=$eco slice-check-routed
step hub_routed make RUN=$eco hub-check-routed
step four_state make sim-four-state
step scan_top make TOP_BUILD=$top_build sim-scan-top

finish signoff_slice_eco signoff_top signoff_top_eco

echo "signoff: ${missed[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
