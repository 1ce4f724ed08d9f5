#!/bin/bash
# project test command: every step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

out=build/check
mkdir -p "$out"

# each step's log goes to $out/NAME.log, and its verdict and time to the group's record
step() {
  local record=$1
  local name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$record"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$record"
  fi
}

# the function checks and the flow share no files, so they run side by side, each with
# eight threads
function_group() {
  local record=$out/function.record
  : > "$record"
  step "$record" signoff_lock signoff run signoff/evm_slice.toml --only lock --out build/signoff-lock
  step "$record" model_idft python3 model/check_idft.py
  step "$record" model_idft_rb python3 model/check_idft.py --revision B
  step "$record" model_chain python3 model/check_model.py
  step "$record" units_front_a tests/front_a/run.sh
  step "$record" units_front_b tests/front_b/run.sh
  step "$record" units_back_end tests/back_end/run.sh
  step "$record" units_idft tests/idft/run.sh
  step "$record" reset_4state tb/reset_4state/run.sh
  step "$record" units_rb make --no-print-directory eco-rb-units
  step "$record" units_rc make --no-print-directory eco-rc-units
  step "$record" signoff_function signoff run signoff/evm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j 8
}

flow_group() {
  local record=$out/flow.record
  : > "$record"
  step "$record" flow_place make place NUM_CORES=8
  step "$record" floorplan_check make check-floorplan
  step "$record" floorplan_check_fails_on_bad_input bash -c 'openroad -exit -no_init tests/cases/floorplan/misoriented_macro.tcl && ! CHECK_ODB=build/evm_slice/misoriented_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl'
  step "$record" flow_tree make tree NUM_CORES=8
  step "$record" skew_stops_on_bad_patterns openroad -exit -no_init tests/cases/skew/bad_patterns.tcl
  step "$record" scan_shift scripts/scan_shift.sh build/evm_slice/4_1_tree.v build/evm_slice/reports/scan_chains.txt
  step "$record" scan_shift_fails_on_broken_chain bash -c 'scripts/scan_shift.sh --break 15 build/evm_slice/4_1_tree.v build/evm_slice/reports/scan_chains.txt | tee /dev/stderr | grep -q "^chain 15 .*FAIL"'
  step "$record" signoff_early signoff run signoff/evm_slice.toml --early build/evm_slice/3_place.odb --out build/signoff-early -j 8
}

start=$SECONDS
function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

passed=0
failed=0
failures=()
for group in function flow; do
  if [ ! -s "$out/$group.record" ]; then
    failed=$((failed + 1))
    failures+=("$group (no record)")
    continue
  fi
  while read -r verdict name seconds; do
    echo "=== $name ($seconds s)"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      tail -n 3 "$out/$name.log"
      echo "--- $name: pass"
    else
      failed=$((failed + 1))
      failures+=("$name")
      tail -n 30 "$out/$name.log"
      echo "--- $name: FAIL"
    fi
  done < "$out/$group.record"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]
