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
for level in qcu_slice qcu_hub qcu_top; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out $out/function_$level \
    > "$out/function_$level.log" 2>&1 &
  eval "pid_$level=$!"
done

step lock signoff lock
step model python3 model/qcu.py --self-test
step slice_place make NUM_CORES=8 slice-report slice-check
step slice_early make NUM_CORES=8 slice-early
step hub_early make NUM_CORES=8 hub-report hub-check hub-early
step top_early make NUM_CORES=8 top-early
step four_state make sim-four-state
step scan_shift make sim-scan

for level in qcu_slice qcu_hub qcu_top; do
  eval "wait \$pid_$level"
  record function_$level $?
done

echo "ci: ${missed[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
