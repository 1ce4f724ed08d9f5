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
unset_case_analysis [get_ports $mode_ports]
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

# each SRAM joins the buffer net of its own gated branch whose arrival, with the wire to the pin,
# comes nearest the wanted lead; the wire is counted high so that near buffers win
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

set target [expr {$mean_arrival - $sram_clock_lead}]
foreach inst $srams {
  set bias([$inst getName]) 0.0
  set candidates([$inst getName]) {}
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {[$pin_box xMin] / double($dbu)}]
  set pin_y [expr {[$pin_box yMin] / double($dbu)}]
  foreach net [branch_nets $sram_net([$inst getName])] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set box [$driver_inst getBBox]
    set distance [expr {abs([$box xMin] / double($dbu) - $pin_x) + abs([$box yMin] / double($dbu) - $pin_y)}]
    lappend candidates([$inst getName]) [list $net [expr {$arrival + $sram_wire_delay * $distance}]]
  }
  if {[llength $candidates([$inst getName])] == 0} {
    error "clock: no tree net found for [$inst getName]"
  }
}

# a few rounds, each correcting the estimate of every SRAM by what its pin measured
for {set round 0} {$round < $sram_join_rounds} {incr round} {
  foreach inst $srams {
    set name [$inst getName]
    set best ""
    foreach candidate $candidates($name) {
      lassign $candidate net estimate
      set error [expr {abs($estimate + $bias($name) - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_estimate $estimate
        set best_error $error
      }
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
    set chosen($name) $best_estimate
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach inst $srams {
    set name [$inst getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set bias($name) [expr {$arrival - $chosen($name)}]
    set worst [expr {max($worst, abs($arrival - $target))}]
    if {![info exists kept($name)] || abs($arrival - $target) < [lindex $kept($name) 1]} {
      set kept($name) [list [[$inst findITerm clk] getNet] [expr {abs($arrival - $target)}]]
    }
  }
  puts [format "clock: SRAM join round %d, worst distance from the aimed arrival %.1f ps" $round $worst]
}

# each keeps the net that came nearest in any round
foreach inst $srams {
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect [lindex $kept([$inst getName]) 0]
  puts "clock: [$inst getName] joins [[$iterm getNet] getName]"
}
estimate_parasitics -placement

# the tree is built: constraints again, with port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $mode_ports]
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

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout input_pin} -format full_clock_expanded \
  > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set handle [open $reports/cts_summary.txt w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $handle "hold_violations [sta::endpoint_violation_count min]"
puts $handle "setup_violations [sta::endpoint_violation_count max]"
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $handle "cells $cells"
puts $handle "clock_pins_without_arrival $unclocked"
puts $handle [format "cell_area_um2 %.1f" $area]
close $handle
puts [read [open $reports/cts_summary.txt]]

write_db $build/4_cts.odb
