#!/bin/bash
# Proof that command_owed never decides a table command issue in fse_axil
# (tests/formal/command_owed.sby, tests/formal/command_owed_props.sv), by k-induction with SymbiYosys.
# --selftest runs the same proof on a copy of the RTL with the fault table_command_before_abandoned
# applied, where a bounded search of 30 axil_clk cycles from the power-up reset must find a failing
# trace (the k-induction step alone fails on it without a trace from reset). Any result other than the expected one (an error, a time-out, an
# undecided proof, a missing tool) fails the script.
set -u
cd "$(dirname "$0")/.."
WORK=${PROVE_WORK:-build/prove_command_owed}
selftest=0
[ "${1:-}" = "--selftest" ] && selftest=1
give_up() { echo "prove_command_owed: FAIL: $*"; exit 1; }
command -v sby > /dev/null || give_up "sby not found"
rm -rf "$WORK"
mkdir -p "$WORK"
if [ $selftest -eq 1 ]; then
  mkdir -p "$WORK/copy/rtl" "$WORK/copy/tests"
  cp rtl/fse_axil.sv "$WORK/copy/rtl/"
  cp -r tests/formal "$WORK/copy/tests/"
  patch -s -d "$WORK/copy" -p1 < tests/faults/table_command_before_abandoned.patch \
    || give_up "the fault table_command_before_abandoned does not apply"
  sed -i 's/^mode prove$/mode bmc/; s/^depth 4$/depth 30/' "$WORK/copy/tests/formal/command_owed.sby"
  grep -q '^mode bmc$' "$WORK/copy/tests/formal/command_owed.sby" || give_up "no bounded mode in the selftest copy"
  root=$WORK/copy
  expect=FAIL
else
  root=.
  expect=PASS
fi
( cd "$root" && timeout 600 sby -f tests/formal/command_owed.sby -d "$PWD/$WORK/sby" ) > "$WORK/sby.log" 2>&1
result=$(grep -oE 'DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)' "$WORK/sby.log" | tail -1 | sed 's/DONE (//')
[ -n "$result" ] || give_up "no result in $WORK/sby.log"
if [ "$result" != "$expect" ]; then
  give_up "the proof ended in $result, expected $expect ($WORK/sby.log)"
fi
if [ $selftest -eq 1 ]; then
  grep -q 'counterexample trace' "$WORK/sby.log" || give_up "no failing trace in $WORK/sby.log"
  echo "prove_command_owed: selftest PASS: a trace from reset breaks the properties on the RTL with table_command_before_abandoned"
else
  grep -q 'successful proof by k-induction' "$WORK/sby.log" || give_up "no k-induction proof in $WORK/sby.log"
  echo "prove_command_owed: PASS: command_owed never decides an issue (k-induction, depth 4)"
fi
