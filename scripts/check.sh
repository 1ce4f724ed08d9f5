#!/bin/bash
# project test command: every step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

out=build/check
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "--- $name: FAIL"
  fi
}

step signoff_lock signoff run signoff/evm_slice.toml --only lock --out build/signoff-lock
step model_idft python3 model/check_idft.py
step model_chain python3 model/check_model.py
step units_front_a tests/front_a/run.sh
step units_front_b tests/front_b/run.sh
step units_back_end tests/back_end/run.sh
step units_idft tests/idft/run.sh
step reset_4state tb/reset_4state/run.sh
step signoff_function signoff run signoff/evm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j 8
step flow_place make place NUM_CORES=8
step floorplan_check make check-floorplan
step floorplan_check_fails_on_bad_input bash -c 'openroad -exit -no_init tests/cases/floorplan/misoriented_macro.tcl && ! CHECK_ODB=build/evm_slice/misoriented_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl'
step flow_tree make tree NUM_CORES=8
step scan_shift scripts/scan_shift.sh build/evm_slice/4_1_tree.v build/evm_slice/reports/scan_chains.txt
step scan_shift_fails_on_broken_chain bash -c 'scripts/scan_shift.sh --break 15 build/evm_slice/4_1_tree.v build/evm_slice/reports/scan_chains.txt | tee /dev/stderr | grep -q "^chain 15 .*FAIL"'
step signoff_early signoff run signoff/evm_slice.toml --early build/evm_slice/3_place.odb --out build/signoff-early -j 8

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
