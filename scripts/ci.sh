#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
missed=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass $1"
  else
    failed=$((failed + 1))
    missed+=("$1")
    echo "ci: FAIL $1 (log $out/$1.log)"
    tail -20 "$out/$1.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# bench, coverage, mutants and lock at each level, beside the layout steps
# five runs share the machine, so each takes a fifth of its cores
jobs=$(( $(nproc) / 5 > 0 ? $(nproc) / 5 : 1 ))
declare -A pids
function_check() {
  signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants -j $jobs --out $out/function_$1 \
    > "$out/function_$1.log" 2>&1 &
  pids[$1]=$!
}
for level in qcu_slice qcu_hub qcu_top; do
  function_check $level
done

# the late change's patched copy, its model and its two configurations
step eco_sources make eco-sources
step eco_model make eco-model-test
for level in qcu_slice_eco qcu_top_eco; do
  function_check $level
done

step lock signoff lock
step model python3 model/qcu.py --self-test
step slice_place make NUM_CORES=8 slice-report slice-check
step slice_early make NUM_CORES=8 slice-early
step hub_early make NUM_CORES=8 hub-report hub-check hub-early
step top_early make NUM_CORES=8 top-early
step four_state make sim-four-state
step scan_shift make sim-scan

for level in qcu_slice qcu_hub qcu_top qcu_slice_eco qcu_top_eco; do
  wait "${pids[$level]}"
  record function_$level $?
done

echo "ci: ${missed[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
