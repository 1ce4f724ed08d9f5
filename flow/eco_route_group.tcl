# One routing group of an ECO, functional (flow/eco_functional.tcl) or a timing ECO pass
# (flow/eco.tcl, BUILD_DIR then being the pass's eco_PASS folder): its nets are routed in a window
# around them, and the nets of the groups still to come wait as special nets, which the router leaves
# alone.

source flow/settings/platform.tcl
source flow/settings/route.tcl
source flow/settings/eco_functional.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_CORES)
source $build/eco_state.tcl
set group $::env(ECO_GROUP)
set route_tag _$group

read_db [expr {$group == 0 ? "$build/eco_placed.odb" : "$build/eco_routed.odb"}]
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

set touched [dict create]
foreach name [lindex $groups $group] {
  set net [$block findNet $name]
  dict set touched [$net getId] $net
}
set waiting {}
foreach later [lrange $groups [expr {$group + 1}] end] {
  foreach name $later {
    set net [$block findNet $name]
    if {![$net isSpecial]} {
      $net setSpecial
      lappend waiting $net
    }
  }
}

source flow/eco_route_window.tcl
foreach net $waiting {
  $net clearSpecial
}

# markers left in the window, and those on the group's own nets
set routed_names [dict create]
dict for {id net} $touched {
  dict set routed_names [$net getName] 1
}
set markers 0
set own_markers 0
set report ""
if {[file exists $reports/eco_drc$route_tag.rpt]} {
  set handle [open $reports/eco_drc$route_tag.rpt]
  set report [read $handle]
  close $handle
}
foreach line [split $report \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $routed_names $name]} {
        incr own_markers
        break
      }
    }
  }
}

set handle [open $build/eco_group_$group.txt w]
puts $handle "routing_group $group nets [dict size $touched] window_um $window_um attempts $route_attempts\
  markers $markers on_its_nets $own_markers"
foreach entry $reopened {
  puts $handle "access_retry [join $entry { }]"
}
close $handle
write_db $build/eco_routed.odb
