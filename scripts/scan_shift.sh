#!/bin/bash
# scan shift simulation of a stitched netlist through all 16 chains (Icarus, ASAP7 cell models)
# usage: scan_shift.sh [--full] [--break CHAIN] NETLIST CHAIN_REPORT
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/scan

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

usage="usage: scan_shift.sh [--full] [--break CHAIN] NETLIST CHAIN_REPORT"
broken=""
options=""
while [ $# -gt 2 ]; do
  case $1 in
    --full) options="$options --full"; shift ;;
    --break) broken=$2; options="$options --break $2"; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
[ $# -eq 2 ] || fail "$usage"
netlist=$(realpath -e "$1") || fail "no netlist $1"
report=$(realpath -e "$2") || fail "no chain report $2"

for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for group in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  [ -s "$kit/asap7sc7p5t_$group.v" ] || fail "no cell models $kit/asap7sc7p5t_$group.v"
  models="$models $kit/asap7sc7p5t_$group.v"
done
[ -s "$kit/empty.v" ] || fail "no cell models $kit/empty.v"
sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$sequential" ] || fail "no cell models $sequential"

work=$root/build/scan/shift
[ -z "$broken" ] || work=$root/build/scan/break_$broken
[[ $options != *--full* ]] || work=${work}_full
rm -rf "$work"
mkdir -p "$work"

# kit sequential models less the scan flop, which has its own model with a clock-to-output delay
awk '/^module SDFHx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
  "$sequential" > "$work/seq_models.v"
grep -q "^module ICGx1_ASAP7_75t_R " "$work/seq_models.v" || fail "no clock gate model in $sequential"
grep -q "^module SDFHx1_ASAP7_75t_R " "$work/seq_models.v" && fail "scan flop model left in $work/seq_models.v"

models="$models $kit/empty.v $work/seq_models.v $(echo "$bench"/models/*.v)"

# netlist copy and the bench's chain list
python3 "$bench/prepare.py" "$netlist" "$report" "$work" $options --models $models \
  || fail "netlist or chain report rejected"

start=$(date +%s)
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb -I "$work" "$bench/scan_shift_tb.v" "$work/netlist.v" \
  $models > "$work/build.log" 2>&1 \
  || { grep -v sorry "$work/build.log" | tail -n 20; fail "bench build failed"; }
timeout 1800 vvp -n "$work/shift.vvp" > "$work/run.log" 2>&1
status=$?
echo "simulation of $netlist: $(( $(date +%s) - start )) s"
grep "^chain" "$work/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"

chains=$(grep -c "^chain .*  \(PASS\|FAIL\)" "$work/run.log")
passes=$(grep -c "^chain .*  PASS$" "$work/run.log")
[ "$chains" -eq 16 ] || fail "$chains chain results in $work/run.log, expected 16"
[ "$passes" -eq 16 ] || fail "chains failed: $(( 16 - passes )) of 16"
echo "SCAN SHIFT PASS"
