#!/bin/bash
# worst register-to-register stages of chest, cfo and eq together, unplaced, RVT at SS (1.0 GHz)
# usage: timing.sh [limit_ps]   (exits non-zero when a stage arrives later than the limit)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/front_b/timing
mkdir -p "$out/lib"
limit=${1:-850}
: "${FLOW_HOME:?FLOW_HOME is not set}"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lef_dir=$FLOW_HOME/platforms/asap7/lef

libs=()
for group in AO OA SIMPLE INVBUF; do
  source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
  copy=$out/lib/$(basename "$source_lib" .gz)
  [ -s "$copy" ] || zcat "$source_lib" > "$copy"
  libs+=("$copy")
done
sequential=$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

cat > "$out/blackboxes.sv" <<'STUBS'
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
STUBS

# mapped as the flow maps: booth, Kogge-Stone carry trees, delay target of the period, flow's don't-use list
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
dont_use="$dont_use -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use DHL*"
dont_use="$dont_use -dont_use DLL*"
liberty=""
for lib in "${libs[@]}"; do
  liberty="$liberty -liberty $lib"
done
sources="$root/rtl/chest.sv $root/rtl/chest_mult.sv $root/rtl/chest_wide_mult.sv $root/rtl/cfo.sv $root/rtl/eq.sv $root/rtl/eq_mult.sv $root/rtl/eq_add.sv"
sources="$sources $root/rtl/clock_gate.sv $root/rtl/sram_256x128.sv $here/timing_top.sv $out/blackboxes.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top timing_top
  synth -flatten -booth -top timing_top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  chformal -remove
  splitnets
  rename -wire t:*DFF*
  dfflibmap -liberty $sequential $dont_use
  abc -D ${ABC_TARGET:-1000} $liberty $dont_use
  opt_clean -purge
  write_verilog -noattr $out/timing_top.v
" > /dev/null

# flops of the other units drive the inputs, so they arrive a clock-to-output after the edge
{
  echo "read_lef $lef_dir/asap7_tech_1x_201209.lef"
  echo "read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
  echo "read_lef $lef_dir/fakeram_256x128.lef"
  for lib in "${libs[@]}" "$sequential" "$lib_dir/fakeram_256x128.lib"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $out/timing_top.v"
  echo "link_design timing_top"
  echo "create_clock -name clk -period 1000 [get_ports clk]"
  echo "set_input_delay 80 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
  echo "set_output_delay 0 -clock clk [all_outputs]"
  echo "source $FLOW_HOME/platforms/asap7/setRC.tcl"
  echo "set_max_fanout 16 [current_design]"
  echo "repair_design -buffer_gain 4"
  echo "repair_timing -setup"
  echo "report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $out/endpoints.rpt"
  echo "report_checks -path_delay max -format full -digits 0"
} > "$out/sta.tcl"
openroad -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

arrival=$(awk '/data arrival time/ {print $1; exit}' "$out/sta.log")
[ -n "$arrival" ] || { echo "timing: no path in $out/sta.log"; exit 1; }
grep -E "^Startpoint|^Endpoint" "$out/sta.log" | head -2

# worst arrival of each register group, bit indices and flop suffixes dropped
awk '$2 ~ /^\(/ && $4 ~ /^[-0-9.]+$/ {
  name = $1
  sub(/\/[A-Z]+$/, "", name)
  sub(/\$_.*$/, "", name)
  gsub(/\[[0-9]+\]/, "", name)
  if (!(name in worst) || $4 > worst[name]) worst[name] = $4
} END {
  for (name in worst) printf "%6.0f %s\n", worst[name], name
}' "$out/endpoints.rpt" | sort -rn > "$out/groups.txt"
[ -s "$out/groups.txt" ] || { echo "timing: no endpoints in $out/endpoints.rpt"; exit 1; }
head -n 12 "$out/groups.txt"
echo "timing: worst stage $arrival ps, limit $limit ps"
[ "$arrival" -le "$limit" ] || { echo "timing: stage over the limit"; exit 1; }
