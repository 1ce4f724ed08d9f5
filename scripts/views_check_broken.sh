#!/bin/bash
# usage: scripts/views_check_broken.sh VIEWS_DIR
# the views check must fail on each of these copies of good views with one view broken
set -u
cd "$(dirname "$0")/.."
views=$(realpath "${1:?usage: scripts/views_check_broken.sh VIEWS_DIR}")
scratch=$(dirname "$views")/views_broken
missed=0

# a copy of the views in which FILE is replaced by what the command prints
broken() {
  local name=$1 file=$2
  shift 2
  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name"
  for view in "$views"/evm_slice*; do
    ln -s "$view" "$scratch/$name/$(basename "$view")"
  done
  rm "$scratch/$name/$file"
  "$@" > "$scratch/$name/$file"
  echo "=== $name"
  if scripts/views_check.sh "$scratch/$name" | grep "FAIL"; then
    echo "--- $name: the check fails, as it must"
  else
    echo "--- $name: the check passes a broken view"
    missed=$((missed + 1))
  fi
}

broken truncated_liberty evm_slice_TT.lib head -c 150000 "$views/evm_slice_TT.lib"
broken lef_without_rp_irq evm_slice.lef awk '/^  PIN rp_irq$/ {skip = 1} !skip {print} /^  END rp_irq$/ {skip = 0}' "$views/evm_slice.lef"
broken truncated_gds evm_slice.gds head -c 50000000 "$views/evm_slice.gds"
broken sdc_sourcing evm_slice_func_TT.sdc sed '1i source /opt/signoff/sdc.tcl' "$views/evm_slice_func_TT.sdc"

if [ $missed -ne 0 ]; then
  echo "views check: $missed broken views passed"
  exit 1
fi
echo "views check: every broken view failed"
