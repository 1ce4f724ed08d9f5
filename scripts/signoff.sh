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
record=${SIGNOFF_ARGS---record}

# the project's own checks of one revision's routed database: scan shift through every chain, and the
# clock report at each corner on the parasitics of its views
own_checks() {
  local tag=$1 build=$2 chains=$3
  step ${tag}scan_shift scripts/scan_shift.sh "$build/6_final.v" "$chains"
  for corner in SS TT FF; do
    step ${tag}clock_$corner env CLOCK_DB="$build/6_final.odb" CLOCK_CORNER=$corner CLOCK_SPEF="$build/views/evm_slice.spef" \
      CLOCK_OUT="$own/${tag}clock_$corner.txt" openroad -exit -no_init scripts/clock_report.tcl
  done
}

# revision A: the flow's database (make views has built it)
step signoff signoff run signoff/evm_slice.toml --out "$out" -j 8 $record
own_checks "" "$build" "$build/reports/scan_chains.txt"
step reset_4state tb/reset_4state/run.sh
step layout python3 scripts/layout_report.py "$build/1_synth.v" "$build/3_place.odb" "$build/6_final.odb" "$own/layout.txt"
step views_check make --no-print-directory views-check BUILD_DIR="$build"

# revisions B and C: each functional ECO on the routed database of the revision before, its views and
# its sign-off. Revision B adds no flop, so its chains are revision A's; C reports its own.
# SIGNOFF_REVISIONS narrows the list (empty: revision A alone).
chains=$build/reports/scan_chains.txt
for revision in ${SIGNOFF_REVISIONS-rb rc}; do
  rbuild=build/evm_slice_$revision
  step eco_$revision make --no-print-directory eco-$revision
  step views_$revision make --no-print-directory views-check BUILD_DIR=$rbuild VIEW_DB_FROM_FLOW=0
  step signoff_$revision signoff run signoff/evm_slice_$revision.toml --out "${out}_$revision" -j 8 $record
  [ -f $rbuild/reports/scan_chains.txt ] && chains=$rbuild/reports/scan_chains.txt
  own_checks ${revision}_ $rbuild "$chains"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
