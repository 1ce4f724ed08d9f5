#!/bin/bash
# Functional ECO of a revision: patch and placement, one session a routing group, then finishing.
# usage: flow/eco_functional.sh REVISION   (rb or rc; ECO_BASE_DB, ECO_SYNTH, BUILD_DIR and
# NUM_CORES may be set, eco/REVISION/eco.tcl gives the defaults)
set -euo pipefail
revision=$1
case $revision in
  rb) base=build/evm_slice/6_final.odb ;;
  rc) base=build/evm_slice_rb/6_final.odb ;;
  *) echo "eco_functional: no revision $revision"; exit 1 ;;
esac
export ECO_BASE_DB=${ECO_BASE_DB:-$base}
export ECO_SYNTH=${ECO_SYNTH:-build/evm_slice_$revision/1_synth.v}
export BUILD_DIR=${BUILD_DIR:-build/evm_slice_$revision}
export NUM_CORES=${NUM_CORES:-4}
mkdir -p $BUILD_DIR/logs
run() {
  /usr/bin/time -v -o $BUILD_DIR/logs/$1.time openroad -exit -no_init -threads $NUM_CORES $2 \
    > $BUILD_DIR/logs/$1.log 2>&1 || { tail -20 $BUILD_DIR/logs/$1.log; exit 1; }
}

# the summary collects every group file, so none may be left from an earlier split
rm -f $BUILD_DIR/eco_group_*.txt $BUILD_DIR/eco_route_*.log
run eco_patch eco/$revision/eco.tcl
groups=$(cat $BUILD_DIR/eco_groups.txt)
for ((group = 0; group < groups; group++)); do
  ECO_GROUP=$group run eco_route_$group flow/eco_route_group.tcl
done
run eco_finish flow/eco_finish_functional.tcl
cat $BUILD_DIR/reports/eco_summary.txt

# markers left in a routing window fail the ECO, with its database kept for a look
if grep -q "^routing_group .* markers [1-9]" $BUILD_DIR/reports/eco_summary.txt; then
  echo "eco_functional: routing left markers"
  exit 1
fi
