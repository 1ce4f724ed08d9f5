# failing setup endpoints of a global-routed database, by group, on the route's own parasitics
#   GROUPS_DB          5_1_grt.odb
#   GROUPS_OUT         report file; the worst path of each group goes to GROUPS_OUT.paths
#   GROUPS_PIN_ACCESS  1 to run pin access first, as the flow does (about 20 min at four threads)
# The database keeps no routes, and the guides read back give no parasitics (GRT-0008), so the
# design is routed again with the flow's layers and adjustments. Compare the worst slack with the
# stage's own summary before reading the groups.

source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
foreach name {GROUPS_DB GROUPS_OUT} {
  if {![info exists ::env($name)]} {
    puts "setup groups: $name is not set"
    exit 2
  }
}

read_db $::env(GROUPS_DB)
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(GROUPS_PIN_ACCESS)] && $::env(GROUPS_PIN_ACCESS)} {
  pin_access
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_parasitic_annotation

proc group_of {pin} {
  set name [get_full_name $pin]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} kind
    regsub {\.u_macro/.*$} $name {} macro
    return [list "sram $kind" $macro]
  }
  if {[string match ICG* $master]} {
    # gate copies of the SRAMs are named by the tree stage, unit gates by the netlist
    set drives_sram 0
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
          set drives_sram 1
        }
      }
    }
    regexp {^[^.]+} $name unit
    return [list [expr {$drives_sram ? "sram gate enable" : "gate enable"}] $unit]
  }
  if {[regexp {^u_idft\.g_lane\[\d+\]\.u_lane\.([^\[$]+)} $name -> register]} {
    return [list "idft lane register" $register]
  }
  regexp {^[^.]+} $name unit
  return [list "other register" $unit]
}

set handle [open $::env(GROUPS_OUT) w]
puts $handle [format "worst setup %.1f ps, total %.3f ns, %d endpoints failing" \
  [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] \
  [sta::endpoint_violation_count max]]
puts $handle [format "worst hold %.1f ps, %d endpoints failing" [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]

array set worst {}
array set count {}
array set owners {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  set pin [$end pin]
  set slack [expr {[$end slack] * 1e12}]
  lassign [group_of $pin] group owner
  incr count($group)
  dict incr owners($group) $owner
  if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
    set worst($group) [list $slack [get_full_name $pin] [get_full_name [get_property $end startpoint]]]
  }
  puts $handle [format "endpoint %8.1f  %-22s %s  from %s" $slack $group [get_full_name $pin] \
    [get_full_name [get_property $end startpoint]]]
}

puts $handle ""
puts $handle [format "%-22s %9s %6s  %s" group worst_ps count "by owner"]
foreach group [lsort [array names count]] {
  set by_owner [lmap {owner number} [lsort -stride 2 -index 0 $owners($group)] {string cat $owner ": " $number}]
  puts $handle [format "%-22s %9.1f %6d  %s" $group [lindex $worst($group) 0] $count($group) [join $by_owner ", "]]
}
close $handle

foreach group [lsort [array names worst]] {
  report_checks -path_delay max -to [get_pins [lindex $worst($group) 1]] -format full_clock_expanded \
    -fields {fanout input_pin} >> $::env(GROUPS_OUT).paths
}
puts "setup groups: done"
