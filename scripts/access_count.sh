#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${ACCESS_BUILD:-build/access}
MODELS=${ACCESS_MODELS:-build/signoff/full/bench/models.sv}
HARNESS=${ACCESS_HARNESS:-tests/power/access_count.sv}

give_up() {
  echo "access_count: $1"
  exit 1
}

command -v verilator >/dev/null || give_up "verilator is not installed"
[ -f "$MODELS" ] || give_up "the macro models $MODELS are missing"
[ -f "$HARNESS" ] || give_up "$HARNESS is missing"
mkdir -p "$BUILD" || give_up "cannot create $BUILD"

# MACRO MODELS
# The generated model file includes the 64x256 model by an absolute path into another checkout,
# so that line is dropped and this checkout's model is compiled instead.
sed '/^`include/d' "$MODELS" > "$BUILD/models.sv"
grep -q '^module fakeram_256x64' "$BUILD/models.sv" || give_up "$MODELS holds no fakeram_256x64"

# BUILD
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$BUILD/obj" --cc --main --exe \
  --prefix Vbench --top-module sopris_fse_tb -o bench --x-initial unique --x-assign unique \
  -Itb -Imodel -Irtl "$BUILD/models.sv" model/fakeram7_64x256.sv rtl/*.sv model/fse_model_pkg.sv \
  tb/sopris_fse_tb.sv "$HARNESS" > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' "$BUILD/build.log" | head -10
  give_up "the bench does not build with $HARNESS, see $BUILD/build.log"
fi

make -C "$BUILD/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 > "$BUILD/compile.log" 2>&1 \
  || give_up "the bench does not compile, see $BUILD/compile.log"

# RUN
log=$BUILD/workload.log
"$BUILD/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.176 > "$log" 2>&1
status=$?
grep '^ACCESS' "$log" | sed 's/^ACCESS *//'

grep -q '^BENCH PASS$' "$log" || give_up "the bench does not end with BENCH PASS (exit status $status), see $log"
[ $status -eq 0 ] || give_up "the bench exits with status $status, see $log"
grep -q '^ACCESS FAIL' "$log" && give_up "the access count fails, see $log"
grep -q '^ACCESS PASS$' "$log" || give_up "the access table is missing from $log"
echo "access_count: pass, log in $log"
