#!/usr/bin/env bash
# The CI checks, each counted, with one closing line of passes and failures.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
jobs=()
declare -A job_pids
logs=build/ci
mkdir -p "$logs"

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "ci: $name"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  count "$name" $status
  return $status
}

start() {
  local name=$1
  shift
  echo "ci: $name started"
  "$@" > "$logs/$name.log" 2>&1 &
  job_pids[$name]=$!
  jobs+=("$name")
}

finish() {
  local name
  for name in "${jobs[@]}"; do
    wait "${job_pids[$name]}"
    count "$name" $?
  done
  jobs=()
}

# A signoff verdict of PASS, OPEN or PARTIAL exits 0; FAIL and ERROR do not.
signoff_step() {
  signoff run signoff/sopris_fse.toml "$@"
}

# THREADS
# Ten at most. The flow keeps the Makefile's eight, because a stage's stamp holds its thread
# count and a later make in the same build/ should reuse the stages. The function checks run on
# two beside it. After placement each check of the placed design takes one and the early
# sign-off run four, for its six timing runs and two audits.
function_cores=2
early_cores=4

# SOURCES AND BENCH, BESIDE THE FLOW
start signoff-function signoff_step --only lock,design,bench,coverage,mutants -j $function_cores --out build/signoff/function

# CHECKS OF OUR OWN CHECKS
step check-slvt-selftest make --no-print-directory check-slvt-selftest
step xcheck bash scripts/xcheck.sh
step prove-command-owed bash scripts/prove_command_owed.sh
step prove-command-owed-selftest bash scripts/prove_command_owed.sh --selftest

# FLOW THROUGH PLACEMENT AND CHECKS OF THE PLACED DESIGN
# The place step builds the design once. Each check then runs with -o place, so that it neither
# walks the stages again nor copies the netlist while another check reads it. After a failed
# place step a stale database could pass, so the checks are counted as failed and not run.
placed_checks=(check-place check-place-selftest check-floorplan check-floorplan-selftest check-spares check-spares-selftest)
if step place make --no-print-directory place; then
  for name in "${placed_checks[@]}"; do
    start "$name" make --no-print-directory -o place THREADS=1 "$name"
  done
  start signoff-early signoff_step --early build/sopris_fse/3_place.odb -j $early_cores --out build/signoff/early
else
  for name in "${placed_checks[@]}" signoff-early; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, not run without a placed design"
  done
fi
finish
tail -30 "$logs/signoff-function.log"

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
