#!/bin/bash
# usage: scripts/views_check.sh VIEWS_DIR
set -u
cd "$(dirname "$0")/.."
views=${1:?usage: scripts/views_check.sh VIEWS_DIR}
out=$views/check
mkdir -p "$out"
failed=0

# each step's log goes to $out/NAME.log, and its result lines to the terminal
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    grep -h "^\(FAIL\|insertion\|mean arrival\|slack\|macro\|pins\|pin labels\|outline\|layers\|top cells\)" "$out/$name.log"
    echo "pass $name"
  else
    grep -h "^FAIL\|Error\|ERROR" "$out/$name.log" | head -20
    echo "FAIL $name (log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# every view is there
files() {
  local missing=0
  for file in evm_slice.gds evm_slice.lef evm_slice.v evm_slice_{SS,TT,FF}.lib evm_slice_{SS,TT,FF}.spef \
      evm_slice_{func,shift}_{SS,TT,FF}.sdc; do
    if [ ! -s "$views/$file" ]; then
      echo "FAIL $file is missing or empty"
      missing=1
    fi
  done
  return $missing
}

# the constraints stand alone, and the parasitics are the block's
standalone() {
  local bad=0
  for file in "$views"/evm_slice_{func,shift}_{SS,TT,FF}.sdc; do
    if grep -n "^\s*source\s\|/opt/signoff\|at_mean_arrival\|mean_clock_arrival" "$file" | head -3 | grep .; then
      echo "FAIL $file does not stand alone"
      bad=1
    fi
    if ! head -3 "$file" | grep -q "^# mean clock arrival at the registers: clk_core [0-9.]* ps, clk_reg [0-9.]* ps"; then
      echo "FAIL $file states no mean clock arrival"
      bad=1
    fi
  done
  for file in "$views"/evm_slice_{SS,TT,FF}.spef; do
    if ! head -20 "$file" | grep -q '^\*DESIGN "evm_slice"'; then
      echo "FAIL $file is not the parasitics of evm_slice"
      bad=1
    fi
  done
  return $bad
}

step files files
step standalone standalone
step lef env VIEWS="$views" openroad -exit -no_init scripts/views_check_lef.tcl
for corner in SS TT FF; do
  step timing_$corner env VIEWS="$views" VIEW_CORNER=$corner sta -no_init -no_splash -exit scripts/views_check_timing.tcl
done
step gds "${PYTHON_EXE:-python3}" scripts/views_check_gds.py "$views"

if [ $failed -ne 0 ]; then
  echo "views check: $failed failed"
  exit 1
fi
echo "views check: pass"
