# Which cell changes cost a routed net its wires at the end of an incremental global route: on a
# routed database, five cells of each kind are changed in one of four ways, and the nets on them
# that have no wire after the session's end are counted. The ways: a threshold swap inside the
# session, a threshold swap made between two sessions, a master swap onto itself inside the session,
# and untouched cells for comparison.
#   PROBE_DB    routed database (any design in the kit)
#   PROBE_LEF   LEF of the flavour to swap to (asap7sc7p5t_28_L_1x_220121a.lef where the design
#               holds R cells)
# usage: PROBE_DB=.../5_2_route.odb PROBE_LEF=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
#        openroad -exit -no_init scripts/probe_swap_wires.tcl
read_db $::env(PROBE_DB)
read_lef $::env(PROBE_LEF)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7

proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}
proc without_wire {names} {
  global block
  set count 0
  foreach name [lsort -unique $names] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
proc swap_flavour {inst} {
  global db
  regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
}

set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(INV|BUF|AND2|OR3|NAND2|NOR2)x\d+_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] < 20} {
  error "probe: the database has [llength $cells] cells of the kinds probed, 20 are needed"
}
set inside [lrange $cells 0 4]
set between [lrange $cells 5 9]
set onto_itself [lrange $cells 10 14]
set untouched [lrange $cells 15 19]
foreach group {inside between onto_itself untouched} {
  set nets($group) {}
  foreach inst [set $group] {
    lappend nets($group) {*}[signal_nets $inst]
  }
}

global_route -start_incremental
foreach inst $inside {
  swap_flavour $inst
}
global_route -end_incremental -allow_congestion
foreach inst $between {
  swap_flavour $inst
}
global_route -start_incremental
foreach inst $onto_itself {
  $inst swapMaster [$inst getMaster]
}
global_route -end_incremental -allow_congestion

foreach group {inside between onto_itself untouched} {
  puts [format "probe: %-12s nets %3d without wire %3d" $group [llength [lsort -unique $nets($group)]] \
          [without_wire $nets($group)]]
}
