#!/bin/bash
# Routing and result of one pass of the timing ECO (flow/eco.tcl), whose placement and routing groups
# are in BUILD_DIR/eco_PASS: one session a group (flow/eco_route_group.tcl), then the result
# (flow/eco_result.tcl). In pass 1, a group that stops or leaves markers sends the whole design to be
# routed again (flow/eco_route.tcl); in pass 2 it fails the stage.
# usage: flow/eco_timing.sh PASS   (BUILD_DIR and NUM_CORES from the environment)
set -euo pipefail
pass=$1
work=$BUILD_DIR/eco_$pass
logs=$BUILD_DIR/logs
mkdir -p $logs
run() {
  /usr/bin/time -v -o $logs/$1.time openroad -exit -no_init -threads $NUM_CORES $2 > $logs/$1.log 2>&1
}

# how the pass routed (whole or windows), kept beside its database for the pass after it
record=$BUILD_DIR/eco_${pass}_routing.txt
rm -f $work/eco_group_*.txt $work/eco_whole.txt $work/eco_routed.odb $record
groups=$(cat $work/eco_groups.txt)
windows=ok
if [ "$groups" = whole ]; then
  windows="more nets to route than a window takes (eco_window_max_nets)"
  groups=0
fi
for ((group = 0; group < groups; group++)); do
  if ! BUILD_DIR=$work ECO_GROUP=$group run eco_${pass}_route_$group flow/eco_route_group.tcl; then
    tail -20 $logs/eco_${pass}_route_$group.log
    windows="group $group stopped"
    break
  fi
  cat $work/eco_group_$group.txt
  if grep -q "markers [1-9]" $work/eco_group_$group.txt; then
    windows="group $group left markers"
    break
  fi
done

if [ "$windows" != ok ]; then
  echo "eco_timing: pass $pass: $windows"
  if [ "$pass" != 1 ]; then
    exit 1
  fi
  echo "eco_timing: pass 1: the whole design is routed again"
  ECO_PASS=$pass run eco_${pass}_route_whole flow/eco_route.tcl || { tail -20 $logs/eco_${pass}_route_whole.log; exit 1; }
  cat $work/eco_whole.txt
fi
ECO_PASS=$pass run eco_${pass}_result flow/eco_result.tcl || { tail -20 $logs/eco_${pass}_result.log; exit 1; }
if [ "$windows" = ok ]; then echo windows > $record; else echo whole > $record; fi
