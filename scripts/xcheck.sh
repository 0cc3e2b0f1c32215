#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
WORK=${XCHECK_WORK:-build/xcheck}
ORDERS=(core_first axil_first together)
passed=0
failed=0

finish() {
  echo "xcheck: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -eq "${#ORDERS[@]}" ]; then
    exit 0
  fi
  exit 1
}

give_up() {
  echo "xcheck: $1"
  failed=${#ORDERS[@]}
  finish
}

# --skip-reset runs the same simulations without any reset, which must fail
plusargs=()
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --skip-reset) plusargs+=(+skip_reset); shift ;;
    --netlist) [ $# -ge 2 ] || give_up "--netlist needs a file"; netlist=$2; shift 2 ;;
    *) give_up "unknown option $1" ;;
  esac
done

# TOOLS
command -v iverilog >/dev/null || give_up "iverilog is not installed"
command -v vvp >/dev/null || give_up "vvp is not installed"
# Icarus 12 leaves the delayed signals of the kit's clock-gate model undriven, so every gated clock
# would be unknown.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || give_up "Icarus Verilog 13 or later is needed, found '${version:-none}'"

# MACRO MODELS
# The kit's fakeram models hold an edge-sensitive timing path that Icarus cannot parse, so each
# run uses a copy without the specify block.
[ -z "$netlist" ] || WORK=$WORK/netlist
mkdir -p "$WORK" || give_up "cannot create $WORK"
for model in fakeram_256x64 fakeram_256x128; do
  [ -f "$KIT_VERILOG/$model.v" ] || give_up "$KIT_VERILOG/$model.v is missing"
  sed '/^ *specify/,/^ *endspecify/d' "$KIT_VERILOG/$model.v" > "$WORK/$model.v"
  grep -q specify "$WORK/$model.v" && give_up "the specify block of $model.v was not removed"
done
sources=(tests/xcheck_tb.sv tests/xcheck_icg.v model/fakeram7_64x256.sv "$WORK/fakeram_256x64.v"
  "$WORK/fakeram_256x128.v")
defines=()

# RTL
if [ -z "$netlist" ]; then
  cell_models=$KIT_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$cell_models" ] || give_up "$cell_models is missing"
  sources+=(rtl/*.sv "$cell_models")
fi

# NETLIST
# The kit models RVT cells only. The LVT models are a copy under the _L names, without the
# primitives that the RVT text already defines and without the clock gate that tests/xcheck_icg.v
# maps. Only the combinational models lose their specify blocks, because the timing checks of the
# sequential ones drive the delayed pins (delayed_CLK, delayed_D) that their function reads.
# Every flop output gets 10 ps of delay, because the clock tree has no delay here and a flop late
# on it could otherwise sample data launched by the same edge.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || give_up "$netlist is missing"
  grep -q '^module sopris_fse ' "$netlist" || give_up "$netlist holds no module sopris_fse"
  cells=$WORK/cells_rvt.v
  : > "$cells"
  for group in SIMPLE INVBUF AO OA SEQ; do
    file=$(ls "$KIT_VERILOG"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || give_up "no $group cell models in $KIT_VERILOG/stdcell"
    if [ "$group" = SEQ ]; then
      sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$file" >> "$cells"
    else
      sed '/^\s*specify/,/^\s*endspecify/d' "$file" >> "$cells"
    fi
  done
  [ -f "$KIT_VERILOG/stdcell/empty.v" ] || give_up "$KIT_VERILOG/stdcell/empty.v is missing"
  cat "$KIT_VERILOG/stdcell/empty.v" >> "$cells"
  grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$cells" || give_up "no flop output found to delay in the kit's sequential models"
  sed -e '/^primitive/,/^endprimitive/d' -e '/^module ICGx2_ASAP7_75t_R /,/^endmodule/d' \
    -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$WORK/cells_lvt.v"

  # Every cell of the netlist needs a model
  awk '/^[ \t]*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[LR][ \t]/ { print $1 }' "$netlist" | sort -u > "$WORK/cells_used.txt"
  [ -s "$WORK/cells_used.txt" ] || give_up "$netlist instantiates no cell of the kit"
  cat "$cells" "$WORK/cells_lvt.v" tests/xcheck_icg.v | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' \
    | sort -u > "$WORK/cells_modelled.txt"
  missing=$(comm -23 "$WORK/cells_used.txt" "$WORK/cells_modelled.txt")
  [ -z "$missing" ] || give_up "no model for $(echo $missing)"

  sources+=("$netlist" "$cells" "$WORK/cells_lvt.v")
  defines+=(-DXCHECK_NETLIST)
fi

# COMMAND STORES
# The valid pairs of the held and the abandoned table command (u_axil.held_mark_a and held_mark_b,
# u_axil.abandoned_mark_a and abandoned_mark_b) survive every reset by design, so no reset can make
# them known in four-state simulation, while in silicon they start from a binary power-up value. The
# bench holds them at one that is no code from time 0 until the resets are released; these statements
# force and release them in the RTL or in each of their 128 netlist flops.
force_file=$WORK/held_force.svh
release_file=$WORK/held_release.svh
if [ -z "$netlist" ]; then
  printf '      force dut.u_axil.%s = 32'"'"'h0;\n' held_mark_a held_mark_b abandoned_mark_a abandoned_mark_b > "$force_file"
  printf '      release dut.u_axil.%s;\n' held_mark_a held_mark_b abandoned_mark_a abandoned_mark_b > "$release_file"
else
  grep -oE '\\u_axil\.(held|abandoned)_mark_[ab]\[[0-9]+\][^ ]*' "$netlist" | sort -u > "$WORK/held_flops.txt"
  count=$(wc -l < "$WORK/held_flops.txt")
  [ "$count" -eq 128 ] || give_up "$netlist holds $count flops of the held and abandoned mark pairs of u_axil, not 128"
  sed 's/^\(.*\)$/      force dut.\1 .QN = 1'"'"'b1;/' "$WORK/held_flops.txt" > "$force_file"
  sed 's/^\(.*\)$/      release dut.\1 .QN;/' "$WORK/held_flops.txt" > "$release_file"
fi

# BUILD
iverilog -g2012 -s xcheck_tb "${defines[@]}" -I "$WORK" -o "$WORK/xcheck.vvp" "${sources[@]}" > "$WORK/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry" "$WORK/compile.log" | head -20
  give_up "the simulation does not compile, see $WORK/compile.log"
fi

# RUNS
for order in "${ORDERS[@]}"; do
  log=$WORK/$order.log
  timeout 600 vvp -n "$WORK/xcheck.vvp" +order="$order" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^XCHECK PASS $order\$" "$log" && ! grep -q "^ERROR\|^XCHECK FAIL" "$log"; then
    passed=$((passed + 1))
    echo "xcheck: $order passed"
  else
    failed=$((failed + 1))
    echo "xcheck: $order failed (exit status $status), see $log"
    grep "^ERROR\|^XCHECK" "$log" | head -5
  fi
done

finish
