#!/bin/bash
# builds the top-level bench on the RTL with the bench's own macro and clock-gate models,
# then runs every plusargs entry of design.json and of the directed list in signoff/evm_slice.toml,
# or only those given as arguments; RTL_DIR points the build at another copy of the RTL,
# BENCH_OUT moves the build, and BENCH_CONFIG names a revision's configuration for the directed list
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
config=${BENCH_CONFIG:-signoff/evm_slice.toml}

out=${BENCH_OUT:-build/tb/bench}
mkdir -p "$out"

mapfile -t runs < <(python3 -c '
import json, sys, tomllib
entries = json.load(open("design.json"))["bench"]["plusargs"]
for extra in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []):
    if extra["top"] != "evm_slice_tb":
        sys.exit("extra bench %s is not the top-level bench" % extra["top"])
    entries += extra["plusargs"]
for entry in sys.argv[2:] or entries:
    print(entry)
' "$config" "$@")
[ "${#runs[@]}" -gt 0 ] || { echo "no bench runs read"; exit 1; }
mapfile -t bench_files < <(python3 -c '
import json
for path in json.load(open("design.json"))["bench"]["files"]:
    print(path)
')

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module evm_slice_tb --timescale 1ns/1ps -j 2 \
  -Mdir "$out/obj" -o bench \
  tb/models/*.sv "$rtl_dir"/*.sv "${bench_files[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "bench build failed"; exit 1; }

failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" $entry +verilator+rand+reset+2 +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the bench's own last line comes before Verilator's closing report
  verdict=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf "pass  %6.1f s  %s\n" "$seconds" "$name"
  else
    printf "FAIL  %6.1f s  %s\n" "$seconds" "$name"
    grep -m 12 "ERROR\|MISMATCH\|expected\|received\|BENCH FAIL\|%Error" "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /' || true
done
printf "%d runs, %d failed, %.1f s\n" "${#runs[@]}" "$failed" "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ "$failed" -eq 0 ]
