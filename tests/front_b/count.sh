#!/bin/bash
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/front_b/count
mkdir -p "$out/lib"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

liberty=""
for group in AO OA SIMPLE INVBUF; do
  source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
  target=$out/lib/$(basename "$source_lib" .gz)
  [ -f "$target" ] || zcat "$source_lib" > "$target"
  liberty="$liberty -liberty $target"
done
sequential=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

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

sources="$root/rtl/chest.sv $root/rtl/chest_mult.sv $root/rtl/chest_wide_mult.sv $root/rtl/cfo.sv"
sources="$sources $root/rtl/eq.sv $root/rtl/eq_mult.sv $root/rtl/eq_add.sv $root/rtl/clock_gate.sv $root/rtl/sram_256x128.sv"

synthesize() {
  local unit=$1
  yosys -q -l "$out/$unit.log" -p "
    read_slang --top $unit $sources $out/blackboxes.sv
    chformal -remove
    synth ${SYNTH_OPTIONS:-} -flatten -top $unit
    dfflibmap -liberty $sequential
    abc $liberty
    opt_clean
    stat
    write_verilog -noattr $out/$unit.v
  " > /dev/null
}

# two jobs at a time, the largest unit alone
synthesize chest &
chest_job=$!
synthesize cfo
synthesize eq
wait $chest_job

for unit in chest cfo eq; do
  cells=$(grep -E "^ +[0-9]+ +cells$" "$out/$unit.log" | tail -1 | awk '{print $1}')
  flops=$(grep -E "^ +[0-9]+ +DFF" "$out/$unit.log" | tail -1 | awk '{print $1}')
  [ -n "$cells" ] || { echo "$unit: no cell count in the log"; exit 1; }
  echo "$unit cells $cells flops ${flops:-0}"
done
