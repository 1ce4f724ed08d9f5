#!/bin/bash
# whole sign-off of the built block and of its ECO revisions: the sign-off command in every mode and
# corner, then the project's own checks that it does not make; every step runs, and the summary
# counts them
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/evm_slice}
out=${SIGNOFF_OUT:-build/signoff}
own=$out-own
mkdir -p "$own"
rm -f "$own"/*.rc
passed=0
failed=0
failures=()

verdict() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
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

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "$own/$name.log" 2>&1
  verdict $name $?
}

# a step of the background chain: its status goes to a file, and the chain stops at a failure
chained() {
  local name=$1
  shift
  "$@" > "$own/$name.log" 2>&1
  local status=$?
  echo $status > "$own/$name.rc"
  return $status
}

joined() {
  local name=$1
  echo "=== $name"
  [ -f "$own/$name.log" ] || echo "not run: a step before it in the chain failed" > "$own/$name.log"
  verdict $name "$(cat "$own/$name.rc" 2>/dev/null || echo 1)"
}

# the whole run records its figures in runs/signoff.csv, which is committed with the run's record;
# SIGNOFF_ARGS replaces the option (set it empty to compare with the committed figures instead)
record=${SIGNOFF_ARGS---record}

# revision A's views, and the chain of revisions B and C (SIGNOFF_REVISIONS narrows the list; empty
# for revision A alone): each functional ECO runs on the routed database of the revision before, and
# its views are built and read back. Both run beside revision A's sign-off.
chained views make --no-print-directory views NUM_CORES=4 &
views=$!
revisions=${SIGNOFF_REVISIONS-rb rc}
(
  for revision in $revisions; do
    chained eco_$revision make --no-print-directory eco-$revision || exit 1
    chained views_$revision make --no-print-directory views-check NUM_CORES=4 BUILD_DIR=build/evm_slice_$revision \
      VIEW_DB_FROM_FLOW=0 || exit 1
  done
) &
chain=$!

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

# revision A: the flow's database
step signoff signoff run signoff/evm_slice.toml --out "$out" -j 8 $record
wait $views
joined views
own_checks "" "$build" "$build/reports/scan_chains.txt"
step reset_4state tb/reset_4state/run.sh
step layout python3 scripts/layout_report.py "$build/1_synth.v" "$build/3_place.odb" "$build/6_final.odb" "$own/layout.txt"
step views_check make --no-print-directory views-check BUILD_DIR="$build"

# revisions B and C once their chain has ended. B adds no flop, so its chains are revision A's; C
# reports its own.
wait $chain
chains=$build/reports/scan_chains.txt
for revision in $revisions; do
  rbuild=build/evm_slice_$revision
  joined eco_$revision
  joined views_$revision
  step signoff_$revision signoff run signoff/evm_slice_$revision.toml --out "${out}_$revision" -j 8 $record
  [ -f $rbuild/reports/scan_chains.txt ] && chains=$rbuild/reports/scan_chains.txt
  own_checks ${revision}_ $rbuild "$chains"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
