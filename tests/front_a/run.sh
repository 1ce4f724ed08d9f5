#!/bin/bash
# lint and unit testbenches of front end A; exits non-zero on any failure
# usage: run.sh [unit ...]   (SEED=n to change the vectors)
set -u
cd "$(dirname "$0")/../.."
out=build/front_a
mkdir -p "$out"

models=tests/front_a/models
sincos=rtl/sincos.sv
leaf_models="$models/ICGx1_ASAP7_75t_R.sv $models/fakeram_256x128.sv"
wrappers="rtl/clock_gate.sv rtl/sram_256x128.sv"

declare -A sources
sources[cap_if]="rtl/cap_if.sv"
sources[cap_reset]="rtl/cap_if.sv"
sources[seq]="rtl/seq.sv"
sources[dmrs_gen]="rtl/dmrs_gen.sv $sincos"
sources[despread]="rtl/despread.sv"
sources[emis_acc]="rtl/emis_acc.sv rtl/emis_acc_sum.sv rtl/emis_acc_store.sv"
sources[front_a]="rtl/cap_if.sv rtl/seq.sv rtl/dmrs_gen.sv $sincos rtl/despread.sv"
sources[front_a]="${sources[front_a]} rtl/emis_acc.sv rtl/emis_acc_sum.sv rtl/emis_acc_store.sv"

# the capture benches take the core reset from its pin through the slice's reset synchronizer
declare -A bench_sources
bench_sources[cap_if]="rtl/reset_sync.sv rtl/sync_2ff.sv"
bench_sources[cap_reset]="rtl/reset_sync.sv rtl/sync_2ff.sv"

units=${*:-cap_if cap_reset seq dmrs_gen despread emis_acc front_a reset_x}
passed=0
failed=0

for unit in $units; do
  # four-state check in Icarus that no control output is unknown after reset
  if [ "$unit" = reset_x ]; then
    work=$out/$unit
    mkdir -p "$work"
    log=$work/run.log
    {
      iverilog -g2012 -o "$work/reset_x.vvp" tests/front_a/reset_x/tb_reset_x.sv \
        tests/front_a/reset_x/sincos_valid.sv ${sources[front_a]/$sincos/} $wrappers $leaf_models &&
      timeout 60 vvp -n "$work/reset_x.vvp"
    } > "$log" 2>&1
    if grep -q "^PASS reset_x" "$log"; then
      passed=$((passed + 1))
      grep "^reset_x" "$log" | sed "s/^/  /"
      echo "--- $unit: pass"
    else
      failed=$((failed + 1))
      tail -n 20 "$log"
      echo "--- $unit: FAIL (log in $log)"
    fi
    continue
  fi
  if [ -z "${sources[$unit]+set}" ]; then
    echo "unknown unit $unit"
    failed=$((failed + 1))
    continue
  fi
  work=$out/$unit
  rm -rf "$work"
  mkdir -p "$work"
  log=$work/run.log
  result=FAIL
  {
    if [ "$unit" != front_a ] && [ "$unit" != cap_reset ]; then
      verilator --lint-only -Wall --top-module "$unit" tests/front_a/lint.vlt ${sources[$unit]} $wrappers \
        $leaf_models
    fi &&
    python3 tests/front_a/$unit/gen.py "$work" &&
    verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_$unit \
      -Mdir "$work/obj" tests/front_a/$unit/tb_$unit.sv ${sources[$unit]} ${bench_sources[$unit]:-} \
      $wrappers $leaf_models &&
    timeout 120 "$work/obj/Vtb_$unit" +vectors="$work/vectors.txt"
  } > "$log" 2>&1 && grep -q "^PASS $unit" "$log" && result=PASS
  grep -E "^(PASS|FAIL|FIGURE|$unit)|vectors:" "$log" | sed "s/^/  /"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
    echo "--- $unit: pass"
  else
    failed=$((failed + 1))
    tail -n 20 "$log"
    echo "--- $unit: FAIL (log in $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
