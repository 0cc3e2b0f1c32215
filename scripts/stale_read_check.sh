#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

RTL=${STALE_RTL:-rtl}
BUILD=${STALE_BUILD:-build/stale_read/$(basename "$RTL")_bench}
HARNESS=tests/power/stale_read.sv
WRAPPERS=11

give_up() {
  echo "stale_read_check: $1"
  echo "STALE READ FAIL"
  exit 1
}

command -v verilator >/dev/null || give_up "verilator is not installed"
[ -f "$HARNESS" ] || give_up "$HARNESS is missing"
ls "$RTL"/*.sv >/dev/null 2>&1 || give_up "no RTL in $RTL"
mkdir -p "$BUILD/logs" || give_up "cannot create $BUILD"

# MACRO MODELS
# The models come from the sign-off bench, the full run if there is one. Their include of the
# 64x256 model names a path in the checkout that generated them, so that line is dropped and
# this checkout's model is compiled instead.
MODELS=${STALE_MODELS:-}
if [ -z "$MODELS" ]; then
  for candidate in build/signoff/full/bench/models.sv build/signoff/function/bench/models.sv; do
    if [ -f "$candidate" ]; then
      MODELS=$candidate
      break
    fi
  done
fi
[ -n "$MODELS" ] && [ -f "$MODELS" ] || give_up "no macro models from a sign-off bench run"
sed '/^`include/d' "$MODELS" > "$BUILD/models.sv"
grep -q '^module fakeram_256x64' "$BUILD/models.sv" || give_up "$MODELS holds no fakeram_256x64"
grep -q '^module ICGx2_ASAP7_75t_L' "$BUILD/models.sv" || give_up "$MODELS holds no clock gate model"

# BUILD
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$BUILD/obj" --cc --main --exe \
  --prefix Vbench --top-module sopris_fse_tb -o bench --x-initial unique --x-assign unique \
  -Itb -Imodel -I"$RTL" "$BUILD/models.sv" model/fakeram7_64x256.sv "$RTL"/*.sv model/fse_model_pkg.sv \
  tb/sopris_fse_tb.sv "$HARNESS" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' "$BUILD/build.log" | head -10
  give_up "the bench does not build with $HARNESS, see $BUILD/build.log"
fi

make -C "$BUILD/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 > "$BUILD/compile.log" 2>&1 \
  || give_up "the bench does not compile, see $BUILD/compile.log"

# RUNS
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || give_up "design.json lists no bench runs"

failures=0
start=$SECONDS
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
  log=$BUILD/logs/$name.log
  read -ra plusargs <<< "$arguments"
  timeout 600 "$BUILD/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=1.176 > "$log" 2>&1
  status=$?

  # Verilator's own lines start with a dash and follow the bench's verdict.
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  bound=$(grep -c '^STALE READ bound ' "$log")
  distinct=$(grep '^STALE READ bound ' "$log" | sort -u | wc -l)

  problem=""
  if grep -q '^BENCH FAIL' "$log"; then
    problem="BENCH FAIL, $(grep -c '^ERROR \[' "$log") errors"
  elif [ "$last" != "BENCH PASS" ]; then
    problem="the last line is not BENCH PASS"
  elif [ $status -ne 0 ]; then
    problem="exit status $status"
  elif [ "$bound" -ne $WRAPPERS ] || [ "$distinct" -ne $WRAPPERS ]; then
    problem="$bound harness instances bound, $WRAPPERS expected"
  fi

  if [ -z "$problem" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name ($problem, see $log)"
    failures=$((failures + 1))
  fi
done

echo "stale_read_check: ${#runs[@]} runs, $failures failed, $((SECONDS - start)) s, RTL in $RTL"
if [ $failures -ne 0 ]; then
  echo "STALE READ FAIL"
  exit 1
fi
echo "STALE READ PASS"
