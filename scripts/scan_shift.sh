#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb] [--chains REPORT]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
WORK=build/scan_shift
CHAINS=16
design=build/sopris_fse/3_place.odb
chain_report=build/sopris_fse/scan_chains.txt
passed=0
failed=0

finish() {
  echo "scan_shift: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -eq "$CHAINS" ]; then
    exit 0
  fi
  exit 1
}

give_up() {
  echo "scan_shift: $1"
  passed=0
  failed=$CHAINS
  finish
}

while [ $# -gt 0 ]; do
  case $1 in
    --chains) [ $# -ge 2 ] || give_up "--chains needs a file"; chain_report=$2; shift 2 ;;
    -*) give_up "unknown option $1" ;;
    *) design=$1; shift ;;
  esac
done

# TOOLS
command -v iverilog >/dev/null || give_up "iverilog is not installed"
command -v vvp >/dev/null || give_up "vvp is not installed"
# Icarus 12 leaves the delayed signals of the kit's sequential models undriven.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || give_up "Icarus Verilog 13 or later is needed, found '${version:-none}'"
mkdir -p "$WORK" || give_up "cannot create $WORK"

# NETLIST
[ -f "$design" ] || give_up "$design is missing"
case $design in
  *.odb)
    command -v openroad >/dev/null || give_up "openroad is not installed"
    netlist=$WORK/$(basename "$design" .odb).v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$WORK/write_netlist.tcl"
    openroad -threads 4 -no_init -no_splash -exit "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 \
      || give_up "openroad could not write the netlist, see $WORK/write_netlist.log"
    [ -s "$netlist" ] || give_up "openroad wrote no netlist, see $WORK/write_netlist.log"
    ;;
  *.v) netlist=$design ;;
  *) give_up "$design is neither a netlist (.v) nor a database (.odb)" ;;
esac
grep -q '^module sopris_fse' "$netlist" || give_up "$netlist holds no module sopris_fse"

# EXPECTED LENGTHS
[ -f "$chain_report" ] || give_up "$chain_report is missing"
mapfile -t lengths < <(awk '/^# *[0-9]+ +[0-9]+ +(non-)?inverting *$/ { print $2 " " $3 }' "$chain_report")
[ "${#lengths[@]}" -eq "$CHAINS" ] || give_up "$chain_report lists ${#lengths[@]} chain lengths, not $CHAINS"
plusargs=()
total=0
for chain in $(seq 0 $((CHAINS - 1))); do
  read -r number length <<< "${lengths[$chain]}"
  [ "$number" -eq "$chain" ] || give_up "$chain_report lists chain $number in place of chain $chain"
  plusargs+=("+length$chain=$length")
  total=$((total + length))
done

# SPARE FLOPS
# Spare flops (spare_*) stay off the chains, so they are not counted, and one whose QN drives a
# net is on a chain or in the logic.
spare_flops=$(grep -cE '^\s*SDFH[xX0-9]+_ASAP7_75t_[LR]\s+spare_' "$netlist")
driven=$(awk '/^[[:space:]]*SDFH[xX0-9]+_ASAP7_75t_[LR][[:space:]]+spare_/ { name = $2; text = "" }
  name != "" { text = text $0 }
  name != "" && /\);/ { if (text ~ /\.QN\([^) ]/) print name; name = "" }' "$netlist")
[ -z "$driven" ] || give_up "spare flops drive a net from QN: $(echo $driven | head -c 200)"
scan_flops=$(( $(grep -cE '^\s*SDFH[xX0-9]+_ASAP7_75t_[LR]\s' "$netlist") - spare_flops ))
[ "$scan_flops" -eq "$total" ] \
  || give_up "$netlist holds $scan_flops scan flops besides $spare_flops spares, but the chains in $chain_report add up to $total"

# CELL MODELS
# The kit models RVT cells only. The LVT copy is the same text under the _L names, without the
# primitives that the RVT files already define. Every flop output gets 10 ps of delay, because with
# zero-delay cells a flop behind a clock gate or buffer samples its SI after the previous stage
# has already changed.
cell_files=()
for group in SIMPLE INVBUF AO OA SEQ; do
  file=$(ls "$KIT_VERILOG"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [ -n "$file" ] || give_up "no $group cell models in $KIT_VERILOG/stdcell"
  cell_files+=("$file")
done
[ -f "$KIT_VERILOG/stdcell/empty.v" ] || give_up "$KIT_VERILOG/stdcell/empty.v is missing"
cell_files+=("$KIT_VERILOG/stdcell/empty.v")
cat "${cell_files[@]}" \
  | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$WORK/cells_rvt.v"
sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$WORK/cells_rvt.v" > "$WORK/cells_lvt.v"
delayed=$(grep -c 'buf #0.01 (QN\?, int_fwire_IQ' "$WORK/cells_rvt.v")
[ "$delayed" -gt 0 ] || give_up "no flop output found to delay in the kit's sequential models"
grep -q '^module SDFHx1_ASAP7_75t_L ' "$WORK/cells_lvt.v" || give_up "the LVT copy of the cell models has no SDFHx1"

# Macro outputs do not matter in shift, so the SRAMs are empty shells with the kit's ports.
: > "$WORK/macros.v"
for macro in fakeram_256x64:64:8 fakeram_256x128:128:8 fakeram7_64x256:256:6; do
  IFS=: read -r name bits address <<< "$macro"
  cat >> "$WORK/macros.v" <<EOF
module $name (
  output [$((bits - 1)):0] rd_out,
  input  [$((address - 1)):0] addr_in,
  input  we_in,
  input  [$((bits - 1)):0] wd_in,
  input  clk,
  input  ce_in
);
endmodule

EOF
done

# BUILD
iverilog -g2012 -s scan_shift_tb -o "$WORK/scan_shift.vvp" \
  tests/scan_shift_tb.sv "$netlist" "$WORK/cells_rvt.v" "$WORK/cells_lvt.v" "$WORK/macros.v" \
  > "$WORK/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry" "$WORK/compile.log" | head -20
  give_up "the simulation does not compile, see $WORK/compile.log"
fi

# SHIFT
log=$WORK/shift.log
timeout 1800 vvp -n "$WORK/scan_shift.vvp" "${plusargs[@]}" > "$log" 2>&1
status=$?
[ $status -eq 0 ] || give_up "the simulation stopped with exit status $status, see $log"
grep '^ERROR' "$log" | head -5
grep -q '^ERROR' "$log" && give_up "the testbench reported an error, see $log"

# RESULTS
for chain in $(seq 0 $((CHAINS - 1))); do
  line=$(grep -E "^CHAIN $chain found " "$log")
  if [ "$(printf '%s\n' "$line" | grep -c .)" -ne 1 ]; then
    echo "scan_shift: chain $chain: no result in $log"
    failed=$((failed + 1))
    continue
  fi
  read -r _ _ _ found <<< "${line% expected *}"
  expected=$(sed -E 's/.* expected ([0-9]+ [a-z-]+) (PASS|FAIL)$/\1/' <<< "$line")
  case $line in
    *" PASS") verdict=pass; passed=$((passed + 1)) ;;
    *" FAIL") verdict=fail; failed=$((failed + 1)) ;;
    *) verdict="unparsed"; failed=$((failed + 1)) ;;
  esac
  printf 'chain %2d: length found %-24s expected %-20s %s\n' "$chain" "$found" "$expected" "$verdict"
done
grep -q '^SHIFT DONE' "$log" || { echo "scan_shift: the testbench did not finish, see $log"; passed=0; failed=$CHAINS; }

finish
