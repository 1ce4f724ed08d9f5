#!/bin/bash
# whole sign-off of the built block: the sign-off command in every mode and corner, then the
# project's own checks that it does not make; every step runs, and the summary counts them
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/evm_slice}
out=${SIGNOFF_OUT:-build/signoff}
own=$out-own
mkdir -p "$own"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$own/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 4 "$own/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$own/$name.log"
    echo "--- $name: FAIL"
  fi
}

# the whole run records its figures in runs/signoff.csv, which is committed with the run's record;
# SIGNOFF_ARGS replaces the option (set it empty to compare with the committed figures instead)
step signoff signoff run signoff/evm_slice.toml --out "$out" -j 8 ${SIGNOFF_ARGS---record}
step scan_shift scripts/scan_shift.sh "$build/6_final.v" "$build/reports/scan_chains.txt"
step reset_4state tb/reset_4state/run.sh
for corner in SS TT FF; do
  step clock_$corner env CLOCK_DB="$build/6_final.odb" CLOCK_CORNER=$corner CLOCK_SPEF="$build/views/evm_slice.spef" \
    CLOCK_OUT="$own/clock_$corner.txt" openroad -exit -no_init scripts/clock_report.tcl
done
step layout python3 scripts/layout_report.py "$build/1_synth.v" "$build/3_place.odb" "$build/6_final.odb" "$own/layout.txt"

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
