# ECO on the routed database: slew, capacitance and timing repair on the routed design's extracted
# parasitics (written by flow/extract.tcl in a session of its own, or by the pass before). It runs
# before fill, so no filler has to be taken out first. The stage runs in passes (ECO_PASS): pass 1 on
# the routed database, pass 2 on pass 1's result. Each pass writes its placement and its routing
# groups to eco_PASS/ in the build folder; flow/eco_timing.sh routes them.

source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco_functional.tcl
source flow/hold_endpoints.tcl
source flow/eco_port_clock.tcl

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {![info exists eco_source($pass)]} {
  error "eco: no pass $pass"
}
set work $build/eco_$pass
set reports $work/reports
file delete -force $work
file mkdir $reports

# Pass 2 repairs what a whole-design route of pass 1 moved. Where pass 1 routed its changes in a
# window, every unchanged net kept its wires and pass 1's margins stand, so pass 2 takes pass 1's
# result as it is. How pass 1 routed is read from the record that its routing writes beside
# 5_3_eco.odb (flow/eco_timing.sh), outside the work folder that a new pass 1 deletes
if {$pass == 2} {
  set record $build/eco_1_routing.txt
  if {![file exists $record]} {
    error "eco: pass 2 needs $record, which pass 1's routing writes with its database (flow/eco_timing.sh)"
  }
  set handle [open $record]
  set pass1_routing [string trim [read $handle]]
  close $handle
  if {$pass1_routing ni {whole windows}} {
    error "eco: $record reads '$pass1_routing', not whole or windows"
  }
}
if {$pass == 2 && $pass1_routing eq "windows"} {
  read_db $build/$eco_source($pass).odb
  write_db $work/eco_placed.odb
  set handle [open $work/eco_state.tcl w]
  puts $handle "set groups {}"
  close $handle
  set handle [open $work/eco_groups.txt w]
  puts $handle 0
  close $handle
  set handle [open $reports/eco_summary.txt w]
  puts $handle "pass 2 on $eco_source($pass): no repair, since pass 1 routed its changes in a window"
  close $handle
  exit 0
}
read_db $build/$eco_source($pass).odb
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "eco: the database is not routed"
}
set ::clock_tree_built 1

# parasitics for every corner by name: read_spef without one annotates the first corner alone, and in
# r19 the fast corner timed hold on other wire values (net16604 30.2 fF of wire where the SPEF has
# 33.9 fF). They are read ahead of the constraints too, since the port budgets take the clock's mean
# arrival as the constraints are read, and again after them, as the timer needs for the ports' loads
proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
read_parasitics $build/$eco_source($pass).spef
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

proc summary {stage} {
  global reports
  set handle [open $reports/eco_summary.txt a]
  puts $handle [format "%s setup_wns_ps %.1f setup_tns_ps %.1f setup_violations %d hold_wns_ps %.1f hold_violations %d slew_violations %d cap_violations %d" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $handle
}

file delete $reports/eco_summary.txt
read_parasitics $build/$eco_source($pass).spef
summary before

# each cell's master, place and pin connections before the repair, by name
# (by pin name: a threshold swap may list the same pins in another order)
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  return [lsort -index 0 $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
  $inst setPlacementStatus LOCKED
}

# a master's footprint: its name without the threshold flavour
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

global_route -start_incremental

# registers on port paths clocked too late are brought towards the clock's mean first, so that the
# repairs that follow time their paths on the new clock (flow/eco_port_clock.tcl)
set port_clock_removed [port_clock_trim $block clk_core $eco_port_clock_inputs $eco_port_clock_outputs \
                          $eco_port_clock_late $eco_port_clock_max_sinks clock_balance $reports/eco_port_clock.txt]
set handle [open $reports/eco_port_clock.txt]
set port_clock_lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $reports/eco_summary.txt a]
puts $handle "port clock: [lindex $port_clock_lines end]"
close $handle

# slew and capacitance first, with margins, since the routing that follows moves them
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt
repair_design -slew_margin $eco_slew_margin($pass) -cap_margin $eco_cap_margin($pass)
set slew_added 0
set slew_resized 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr slew_added
  } elseif {[lindex $before([$inst getName]) 0] ne [[$inst getMaster] getName]} {
    incr slew_resized
  }
}
set handle [open $reports/eco_summary.txt a]
puts $handle "pass $pass on $eco_source($pass)"
puts $handle "slew repair: cells added $slew_added resized $slew_resized"
close $handle
summary electrical

# The setup repair runs outside an incremental global route. Inside one, every net on a cell whose
# master changes is marked for the global router, which takes its detailed wires at the session's end,
# so that a threshold swap, which keeps the cell's pins, sent its nets to be routed again: on r32's
# pass 1, 838 swaps left 827 nets without wire. Cells that the setup repair resized to another
# footprint or whose pins it swapped are marked for the router in the session that follows, below
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  set setup_before([$inst getName]) [list [[$inst getMaster] getName] [connections $inst]]
}

# sizing, threshold swaps and pin swaps only: on the routed parasitics, buffer removal crashed the
# repair (signal 11 in UnbufferMove, r11) and rebuffering failed on every net it tried (RSZ-0075)
repair_timing -setup -setup_margin $eco_setup_margin($pass) -repair_tns $eco_repair_tns_percent \
  -max_iterations $eco_setup_iterations -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
set setup_marked {}
foreach inst [$block getInsts] {
  set id [$inst getName]
  lassign $setup_before($id) master pins
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $pins ne [connections $inst]} {
    lappend setup_marked $inst
  }
}
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin($pass) -max_passes $eco_hold_passes \
             -max_buffer_percent $eco_hold_buffer_percent -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

set endpoint_buffers [buffer_hold_endpoints eco_hold $eco_hold_margin($pass) $eco_endpoint_rounds \
                        $eco_endpoint_limit $eco_endpoint_buffer]
puts "eco: $endpoint_buffers buffers in front of endpoints that hold repair left"
summary repaired
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt

# new and resized cells are legalised; the rest stay where they are. A threshold swap keeps the
# cell's footprint and pin shapes (the flavours of one cell share its layout: the kit's three LEFs
# give all 212 cells the same size and pins), so such a cell keeps its place and its wires: r11's
# ECO rerouted 2,107 nets, most of them only for 573 such swaps. A cell whose pins were swapped
# keeps its place, but its nets are routed again, as are those of a cell whose net was merged into
# another when repair took a buffer out again (r11: 525 cells, whose old nets lost their wires)
set changed {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {![info exists before($id)]} {
    $inst setPlacementStatus PLACED
    dict set changed $id $inst
    incr added
  } elseif {[lindex $before($id) 0] ne [[$inst getMaster] getName]} {
    if {[footprint [lindex $before($id) 0]] eq [footprint [[$inst getMaster] getName]]} {
      incr swapped
    } else {
      $inst setPlacementStatus PLACED
      dict set changed $id $inst
      incr resized
    }
  }
}
# new and resized cells keep a site clear on each side, so that no cell beside them loses a pin's
# access point to them
dict for {id inst} $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
dict for {id inst} $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
set rewired 0
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {![info exists before($id)]} {
    continue
  }
  if {[lindex $before($id) 1] ne [$inst getLocation]} {
    incr moved
    dict set changed $id $inst
  } elseif {[lindex $before($id) 2] ne [connections $inst] && ![dict exists $changed $id]} {
    incr rewired
    dict set changed $id $inst
  }
}

# the wires of every net on an added, resized or moved cell go, and those nets are routed again
set nets {}
dict for {id inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getId] $net
    }
  }
}
# Pass 1 also routes again the signal nets of the markers that the routing stage left after its
# iterations (its last report), which no later routing would otherwise touch
set marker_nets 0
if {$pass == 1} {
  set report $build/reports/route_drc.rpt
  if {![file exists $report]} {
    error "eco: the routing stage's marker report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getId]]} {
        dict set nets [$net getId] $net
        incr marker_nets
      }
    }
  }
  set handle [open $reports/eco_summary.txt a]
  puts $handle "routing stage markers [regexp -all -line {^violation type:} $text], signal nets $marker_nets routed again"
  close $handle
}
dict for {id net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $reports/eco_summary.txt a]
puts $handle "cells added $added resized $resized moved $moved reconnected $rewired threshold_swaps $swapped nets_rerouted [dict size $nets]"
close $handle
set handle [open $reports/eco_changes.txt w]
set placed_cells {}
dict for {name inst} $changed {
  if {![info exists before($name)]} {
    puts $handle "added [[$inst getMaster] getName] $name"
    lappend placed_cells $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    puts $handle "resized [lindex $before($name) 0] [[$inst getMaster] getName] $name"
    lappend placed_cells $inst
  } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
    puts $handle "moved [[$inst getMaster] getName] $name"
    lappend placed_cells $inst
  } else {
    puts $handle "reconnected [[$inst getMaster] getName] $name"
  }
}
foreach name $port_clock_removed {
  puts $handle "removed clock balance buffer $name"
}
close $handle
puts "eco: $added cells added, $resized resized, $moved moved, $rewired reconnected (pin swaps or merged nets), $swapped threshold swaps in place; [dict size $nets] nets to route again"
# The guides may overflow: r19's repair (1,687 cells) stopped here on GRT-0116. The detailed routing
# of the groups clears the overflow, or the whole-design route that stands behind them in pass 1
# cells that the setup repair resized to another footprint or pin-swapped, outside the session, are
# marked for the global router now (a master swap onto itself marks every net on the cell); the
# timing work is done, and their nets' wires went above
foreach inst $setup_marked {
  $inst swapMaster [$inst getMaster]
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Every other signal net that has no wire after the incremental global route is routed with them: on
# r29's pass 2 the routed result still had 163 such nets beside the 76 of the repair's list, and the
# result's check stopped the stage on them
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getId]] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set nets [$net getId] $net
    incr unwired
  }
}
set handle [open $reports/eco_summary.txt a]
puts $handle "other signal nets without wires $unwired"
close $handle

# Old wiring on M1 and M2 over a new, resized or moved cell, or over the free sites beside it, is
# routed again with the change (flow/eco_clear.tcl)
source flow/eco_clear.tcl
set cleared 0
foreach net [wires_over_cells $block $placed_cells $eco_new_cell_gap_sites $nets] {
  odb::dbWire_destroy [$net getWire]
  dict set nets [$net getId] $net
  incr cleared
}

# Where pass 1 has more nets to route than eco_window_max_nets, the whole design is routed at once:
# on r25's database a window of 3,024 nets over most of the die kept 1,474 markers against untouched
# wiring, while r23's window of 1,708 nets over the whole die ended clean in 55.6 minutes. Otherwise
# the nets are routed in windows, each at most eco_timing_window_max_um2, a session a group
# (flow/eco_route_group.tcl); the pin access of each session covers the whole design, so the bound
# is wide. The span of the nets' guides is reported
set span {}
dict for {id net} $nets {
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$span eq ""} {
      set span $shape
    } else {
      lassign $span x0 y0 x1 y1
      set span [list [expr {min($x0, [lindex $shape 0])}] [expr {min($y0, [lindex $shape 1])}] \
                  [expr {max($x1, [lindex $shape 2])}] [expr {max($y1, [lindex $shape 3])}]]
    }
  }
}
set die [$block getDieArea]
set span_percent 0.0
if {$span ne ""} {
  lassign $span x0 y0 x1 y1
  set span_percent [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / ([$die dx] * double([$die dy]))}]
}
set whole [expr {$pass == 1 && [dict size $nets] > $eco_window_max_nets}]
source flow/eco_groups.tcl
set groups [expr {$whole ? {} : [route_groups $block $nets $eco_window_margin_um $eco_timing_window_max_um2]}]
set handle [open $work/eco_state.tcl w]
puts $handle [list set groups $groups]
close $handle
set handle [open $work/eco_groups.txt w]
puts $handle [expr {$whole ? "whole" : [llength $groups]}]
close $handle
set handle [open $reports/eco_summary.txt a]
puts $handle [format "old nets over changed cells %d; nets to route %d, spanning %.0f%% of the die, %s" $cleared \
                [dict size $nets] $span_percent [expr {$whole ? "as a whole-design route" : "in [llength $groups] windows"}]]
close $handle
puts "eco: $cleared old nets over changed cells; [dict size $nets] nets to route"

write_db $work/eco_placed.odb
