#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BENCH_OUT:-$root/build/front_b/bench}
mkdir -p "$out"

python3 "$here/gen.py" "$out/vectors"

models="$here/models/fakeram_256x128.sv $here/models/ICGx1_ASAP7_75t_R.sv"
common="$root/rtl/eq_add.sv $root/rtl/eq_mult.sv $root/rtl/clock_gate.sv $root/rtl/sram_256x128.sv"
chest="$root/rtl/chest.sv $root/rtl/chest_mult.sv $root/rtl/chest_wide_mult.sv"
cfo="$root/rtl/cfo.sv"
eq="$root/rtl/eq.sv"

lint() {
  local name=$1
  shift
  verilator --lint-only -Wall --top-module "$name" "$@" $common $models > "$out/$name.lint.log" 2>&1 \
    || { cat "$out/$name.lint.log"; echo "$name: lint failed"; return 1; }
  echo "$name: lint clean"
}

bench() {
  local name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" -Mdir "$out/$name" -o "${name}_tb" \
    "$here/${name}_tb.sv" "$@" $models $common > "$out/$name.build.log" 2>&1 \
    || { tail -n 20 "$out/$name.build.log"; echo "$name: build failed"; return 1; }
  (cd "$out/vectors" && "$out/$name/${name}_tb") | tee "$out/$name.log"
  grep -q "^$name: .* 0 errors" "$out/$name.log"
}

lint chest $chest
lint cfo $cfo
lint eq $eq

bench cfo $cfo
bench chest $chest
bench eq $eq
bench front_b $chest $cfo $eq

# four-state reset check in Icarus
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "$here/reset_x_tb.sv" $chest $cfo $eq $models $common \
  > "$out/reset_x.build.log" 2>&1 \
  || { grep -v sorry "$out/reset_x.build.log" | tail -n 20; echo "reset_x: build failed"; exit 1; }
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^reset_x: 0 errors" "$out/reset_x.log"
