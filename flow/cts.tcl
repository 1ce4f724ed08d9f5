source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

read_db $build/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan.tcl
global_connect

read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
detailed_placement

# SRAM clock pins stay off the tree, which would otherwise give them a macro tree of their own
# far ahead of the registers; they join the register tree afterwards at a chosen depth
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set sram_net([$inst getName]) [$iterm getNet]
    $iterm disconnect
    lappend srams $inst
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean late arrival at the clk_core registers
set sum 0.0
set count 0
set unclocked 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set sum [expr {$sum + $arrival}]
    incr count
  } else {
    incr unclocked
  }
}
set mean_arrival [expr {$sum / $count}]
puts [format "clock: mean clk_core register arrival %.1f ps over %d pins, %d pins without a clock arrival" \
  $mean_arrival $count $unclocked]

# the SRAMs of each gated branch and macro column share a root buffer of their own, which then taps
# the branch where its delay brings the pins to the aimed lead; the tree builder, given these nets,
# made them about 500 ps deep in a trial
proc branch_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc mean_pin_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# groups by the branch that clocked them in the netlist and by macro column
set groups {}
foreach inst $srams {
  set source $sram_net([$inst getName])
  set key "[$source getName] [[$inst getBBox] xMin]"
  if {![info exists group_members($key)]} {
    lappend groups $key
    set group_net($key) $source
  }
  lappend group_members($key) $inst
}

set target [expr {$mean_arrival - $sram_clock_lead}]
set tree_nets {}
set tree_net_names {}
set index 0
foreach key $groups {
  set source $group_net($key)
  set members $group_members($key)
  set x 0
  set y 0
  foreach inst $members {
    set box [[$inst findITerm clk] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set root [odb::dbInst_create $block [$db findMaster $sram_root_buffer] sram_clock_root_$index]
  $root setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $source
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm clk] connect $net
  }
  set group_root($index) $root
  set group_source($index) $source
  set group_insts($index) $members
  lappend tree_nets $net
  lappend tree_net_names [$net getName]
  incr index
}
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the root's input moves to the branch net that gives the aimed arrival, found in a few rounds,
# all trees at once since each round needs the parasitics again
for {set group 0} {$group < $index} {incr group} {
  set root $group_root($group)
  set candidates($group) {}
  set root_box [$root getBBox]
  foreach net [branch_nets $group_source($group)] {
    if {[lsearch -exact $tree_nets $net] >= 0} {
      continue
    }
    # a clock gate drives its own output too weakly for a long wire to a root buffer
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [driver_arrival $net]
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {(abs([$driver_box xMin] - [$root_box xMin]) + abs([$driver_box yMin] - [$root_box yMin])) / double($dbu)}]
    lappend candidates($group) [list $net [expr {$arrival + $sram_wire_delay * $distance}]]
  }
  set bias($group) 0.0
  set kept($group) ""
  set tree_delay($group) [expr {[mean_pin_arrival $group_insts($group)] - [get_property [get_pins [$root getName]/A] arrival_max_rise]}]
}
for {set round 0} {$round < $sram_join_rounds} {incr round} {
  for {set group 0} {$group < $index} {incr group} {
    set root $group_root($group)
    set best ""
    foreach candidate $candidates($group) {
      lassign $candidate net estimate
      set error [expr {abs($estimate + $bias($group) + $tree_delay($group) - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_estimate $estimate
        set best_error $error
      }
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
    set chosen($group) [list $best $best_estimate]
  }
  estimate_parasitics -placement
  for {set group 0} {$group < $index} {incr group} {
    set root $group_root($group)
    lassign $chosen($group) best best_estimate
    set input_arrival [get_property [get_pins [$root getName]/A] arrival_max_rise]
    set bias($group) [expr {$input_arrival - $best_estimate}]
    set tree_delay($group) [expr {[mean_pin_arrival $group_insts($group)] - $input_arrival}]
    set miss [expr {abs([mean_pin_arrival $group_insts($group)] - $target)}]
    puts [format "clock: SRAM tree %d round %d taps %s, %.1f ps from the aimed arrival" $group $round [$best getName] $miss]
    if {$kept($group) eq "" || $miss < [lindex $kept($group) 1]} {
      set kept($group) [list $best $miss]
    }
  }
}
for {set group 0} {$group < $index} {incr group} {
  set root $group_root($group)
  [$root findITerm A] disconnect
  [$root findITerm A] connect [lindex $kept($group) 0]
}
estimate_parasitics -placement

# the tree is built: constraints again, with port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set handle [open $reports/cts_sram_clock.txt w]
puts $handle [format "mean clk_core register arrival %.1f ps" $mean_arrival]
foreach inst $srams {
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts $handle [format "%-36s %7.1f  lead %6.1f" [$inst getName] $arrival [expr {$mean_arrival - $arrival}]]
}
close $handle
puts [read [open $reports/cts_sram_clock.txt]]

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout} -format full_clock_expanded \
  > $reports/cts_tree_setup.txt
report_check_types -max_slew -violators > $reports/cts_tree_slew.txt
write_db $build/4_1_tree.odb
write_verilog $build/4_1_tree.v
