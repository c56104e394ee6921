#!/usr/bin/env bash
# CI steps. Each one counts as passed or failed, and the last line gives the
# totals; the exit code is 1 if any step failed.
set -uo pipefail

placed=build/flow/results/asap7/cdec/base/3_place.odb
logs=build/flow/ci
summary=build/flow/ci_summary.txt
passed=0
failed=0
mkdir -p "$logs"

tally () {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED in $seconds s"
  fi
}

step () {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  "$@"
  tally "$name" $? $(( $(date +%s) - start ))
}

# The testbench, coverage and mutants run beside the flow: the flow uses 8
# threads at most, these 4. Coverage joined at RTL freeze.
start=$(date +%s)
signoff run signoff/cdec.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
  > "$logs/function.log" 2>&1 &
function_job=$!

step withdrawn-macro make --no-print-directory tech-check
step flow make --no-print-directory place
step early signoff run signoff/cdec.toml -j 8 --early "$placed" --out build/signoff/ci_early
step floorplan make --no-print-directory check-floorplan
step floorplan-fault make --no-print-directory check-floorplan-fault

wait $function_job
status=$?
echo "=== function: signoff run signoff/cdec.toml --only lock,design,bench,coverage,mutants"
cat "$logs/function.log"
tally function $status $(( $(date +%s) - start ))

echo "$passed passed, $failed failed" | tee "$summary"
[ "$failed" -eq 0 ]
