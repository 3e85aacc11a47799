#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

run=${RUN:-base}
cores=${NUM_CORES:-8}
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

# two steps side by side
pair() {
  local first=$1
  local second=$2
  eval "$3" > "$log/$first.log" 2>&1 &
  local first_pid=$!
  eval "$4" > "$log/$second.log" 2>&1 &
  local second_pid=$!
  wait $first_pid
  record "$first" $?
  wait $second_pid
  record "$second" $?
}

# layout of every level
# the partitions build side by side, and the top then reads their views
# each partition's routed run is followed by its ECO run, whose views the top reads
eco=${run}eco
pair slice_layout hub_layout "make RUN=$run NUM_CORES=$cores slice-views" \
  "make RUN=$run NUM_CORES=$((cores / 2)) hub-views"
pair slice_eco hub_eco "make RUN=$eco ECO_FROM=$run NUM_CORES=$cores slice-eco slice-views" \
  "make RUN=$eco ECO_FROM=$run NUM_CORES=$((cores / 2)) hub-eco hub-views"
step top_layout make RUN=$eco TOP_CORES=$cores TOP_BUILD=$top_build PARTITION_RUN=$eco top-finish
# flat timing of the routed top names the hold endpoints that the partitions'
# views hide, and the clock arrivals through both levels by which the top's
# ECO balances its branches against the partitions' window. Both fail on
# misses, so only their lists are kept here; the ECO fails if one is missing.
# A round that moves the clock leaves the hold list to the next flat run. The
# first round repeats the slow clock nets and pads the branches not behind
# them, the second pads those, and the third, given no clock arrivals, leaves
# the branches as they are and takes the flat hold list.
for round in eco eco2 eco3; do
  flat=$log/flat_before_$round
  make RUN=$eco TOP_BUILD=$top_build FLAT_BUILD=$flat flat-timing > $flat.log 2>&1
  make RUN=$eco TOP_BUILD=$top_build FLAT_BUILD=$flat clock-insertion >> $flat.log 2>&1
  arrivals=$PWD/$flat/clock_func.txt
  [ $round = eco3 ] && arrivals=
  step top_$round make RUN=$eco TOP_CORES=$cores TOP_BUILD=${top_build}$round TOP_ECO_FROM=$top_build \
    PARTITION_RUN=$eco QCU_ECO_CLOCK_ARRIVALS=$arrivals \
    QCU_ECO_HOLD_ENDPOINTS="$PWD/$flat/hold_endpoints_func.txt $PWD/$flat/hold_endpoints_shift.txt" top-eco
  top_build=${top_build}$round
done
top_results=$top_build/orfs/results/asap7/qcu_top/base

# the sign-off command at each level
# the top's levels check reads the partitions' runs in build/signoff
views=$top_build/views
pair signoff_slice signoff_hub "signoff run signoff/qcu_slice.toml -j $cores -D run=$eco --record" \
  "signoff run signoff/qcu_hub.toml -j $((cores / 2)) -D run=$eco --record"
step signoff_top signoff run signoff/qcu_top.toml -j $cores --record \
  -D results=$top_results \
  -D slice_lef=$views/qcu_slice.lef -D hub_lef=$views/qcu_hub.lef \
  -D slice_slow_lib=$views/qcu_slice_slow.lib -D slice_fast_lib=$views/qcu_slice_fast.lib \
  -D slice_typ_lib=$views/qcu_slice_typ.lib \
  -D hub_slow_lib=$views/qcu_hub_slow.lib -D hub_fast_lib=$views/qcu_hub_fast.lib \
  -D hub_typ_lib=$views/qcu_hub_typ.lib \
  -D slice_gds=build/flow/qcu_slice/$eco/results/6_final.gds \
  -D hub_gds=build/flow/qcu_hub/$eco/results/6_final.gds

# the project's own checks
step flat_timing make RUN=$eco TOP_BUILD=$top_build flat-timing
step clock_insertion make RUN=$eco TOP_BUILD=$top_build clock-insertion
step vt make RUN=$eco TOP_BUILD=$top_build check-vt
step channels make RUN=$run TOP_BUILD=$top_build check-channels
step slice_routed make RUN=$eco slice-check-routed
step hub_routed make RUN=$eco hub-check-routed
step four_state make sim-four-state
step scan_top make TOP_BUILD=$top_build sim-scan-top

echo "signoff: ${missed[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
