#!/bin/bash
# usage: eco_units.sh COPY
# runs every unit bench of a revision's source copy (make eco-rX-src) inside that copy, where each
# bench builds from the copy's RTL and writes under COPY/build; exits non-zero if any bench fails
set -u
copy=${1:?usage: eco_units.sh COPY}
[ -f "$copy/design.json" ] || { echo "no source copy at $copy"; exit 1; }

benches="tests/front_a/run.sh tests/front_b/run.sh tests/back_end/run.sh tests/idft/run.sh tb/reset_4state/run.sh"
out=$copy/build/units
mkdir -p "$out"
failed=()

for bench in $benches; do
  name=$(basename "$(dirname "$bench")")
  log=$out/$name.log
  if [ ! -x "$copy/$bench" ]; then
    echo "FAIL $name: no $copy/$bench"
    failed+=("$name")
    continue
  fi
  start=$SECONDS

  # some benches take their output folder, RTL or lane count from the environment, and a caller's
  # values would point them back at the repository's own sources
  if (cd "$copy" && env -u BENCH_OUT -u RTL_DIR -u OUT_DIR -u LANES "$bench") > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s"
  else
    echo "FAIL $name $((SECONDS - start)) s, log in $log"
    tail -n 20 "$log"
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "$copy: failed ${failed[*]}"
  exit 1
fi
echo "$copy: every unit bench passed"
