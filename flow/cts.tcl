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

# wide clock gates split by location, then legalised
source flow/clone_gates.tcl
foreach inst $srams {
  set source $sram_net([$inst getName])
  if {![info exists clone_nets([$source getName])]} {
    continue
  }
  # the copy of the SRAM's gate nearest to its clock pin
  set pin_box [[$inst findITerm clk] getBBox]
  set best_distance -1
  foreach net $clone_nets([$source getName]) {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_box [[$iterm getInst] getBBox]
      }
    }
    set distance [expr {abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set sram_net([$inst getName]) $net
    }
  }
}
global_connect
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -delay_buffer_derate $clock_delay_buffer_derate

set_propagated_clock [all_clocks]

# the tree builder's delay buffers come out first: its latency balancing cannot be turned off, and
# in r08 it left the gated branches' mean arrivals spread over 130 to 180 ps
set stripped 0
foreach inst [$block getInsts] {
  if {![string match $balance_strip_pattern [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr stripped
}
puts "clock: $stripped delay buffers of the tree builder taken out"

# Leaf nets whose sinks spread wide, or lie far from their driver, get a buffer for each group of
# nearby sinks. r15's worst clock pins (65.4 ps at TT) were on a leaf net whose nine sinks lay within
# 5 um of each other and 60 um from the tree's buffer. The global router
# holds only nets that drive no register to the clock layers, so a leaf net is routed on M2 and M3:
# in r13, leaf nets of gated branches spanning up to 110 um gave 71 ps of clock-pin slew at TT.
# With a buffer at each group, the long span moves to a net of buffers, which is routed on the
# clock layers, and the balancing below counts the new buffers.
proc leaf_groups {items limit} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || $width + $height <= $limit} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [leaf_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
            [leaf_groups [lrange $items $half end] $limit]]
}
set leaf_split_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set items {}
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      set box [$inst getBBox]
      set driver_item [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      continue
    }
    if {[$inst isBlock]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr registers
    }
    set box [$inst getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || $registers == 0} {
    continue
  }
  set groups [leaf_groups [concat [list $driver_item] $items] [expr {round($leaf_span_limit * $dbu)}]]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group [leaf_groups $items [expr {round($leaf_group_span * $dbu)}]] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] clock_leaf_$leaf_buffers]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_buffers
  }
  incr leaf_split_nets
}
puts "clock: $leaf_split_nets leaf nets over $leaf_span_limit um split by $leaf_buffers buffers"

# the tree builder's buffers can sit on a macro until they are legalised
global_connect
detailed_placement

# SRAM walls: macros in one column or row whose gaps are too narrow to route through
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set wall_gap [expr {round($wall_gap_limit * $dbu)}]
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $walls] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $walls] && !$merged} {incr j} {
      lassign [lindex $walls $i] ax0 ay0 ax1 ay1
      lassign [lindex $walls $j] bx0 by0 bx1 by1
      set column [expr {$ax0 == $bx0 && $ax1 == $bx1 && max($ay0, $by0) - min($ay1, $by1) <= $wall_gap}]
      set row [expr {$ay0 == $by0 && $ay1 == $by1 && max($ax0, $bx0) - min($ax1, $bx1) <= $wall_gap}]
      if {$column || $row} {
        set walls [lreplace $walls $j $j]
        lset walls $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set merged 1
      }
    }
  }
}

# a wall lies across the box between two points when it spans the box one way and lies inside it
# the other way, so that every monotone route between them passes over it
proc wall_between {walls x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach wall $walls {
    lassign $wall wx0 wy0 wx1 wy1
    if {($wy0 <= $bottom && $wy1 >= $top && $wx0 >= $left && $wx1 <= $right)
        || ($wx0 <= $left && $wx1 >= $right && $wy0 >= $bottom && $wy1 <= $top)} {
      return 1
    }
  }
  return 0
}

# Registers that an SRAM wall separates from their leaf buffer get a buffer of their own on their
# side. In r19 the tree builder left three leaf buffers on the west side of an IDFT bank column with
# ten registers each on the east side; the leaf net then crossed the column on M5 and M6 with a
# detour of twice the direct length, and gave the 30 clock pins over 60 ps at TT (74.4 ps worst)
set wall_nets 0
set wall_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[$iterm getInst] isBlock] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[wall_between $walls $x0 $y0 $x $y]} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  foreach group [leaf_groups $far [expr {round($leaf_group_span * $dbu)}]] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] clock_leaf_$leaf_buffers]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_buffers
    incr wall_buffers
  }
  incr wall_nets
}
puts "clock: $wall_nets leaf nets crossing an SRAM wall given $wall_buffers buffers on the far side"
global_connect
detailed_placement

# each SRAM gets a copy of its clock gate of its own (same clock, enable and test enable), placed
# beside it and clocked through a tap buffer from a net of the free tree nearby; the balancing
# then puts a chain in front of the tap that brings the pin its lead ahead of the registers.
# Earlier trials tapped the finished tree under the unit's gate, and missed the lead by up to
# 60 ps once the tree was balanced; hung from the top of the gated net, or with one gate copy for
# a column of four SRAMs (82 ps of wire after the gate), they set the whole tree's target.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set free_nets {}
set queue [list [$block findNet clk_core]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
}

# The tap is taken from the earliest net of the free tree within reach rather than the nearest,
# which in r19 lay under a leaf buffer and its split buffer; the SRAM pins then arrived late enough
# that their lead set the whole tree's target (630 ps at SS, against 618 ps for the latest register).
# A buffer beside that net's driver takes the long wire onwards, which would otherwise load the
# net and slow its registers (by up to 140 ps on a trunk net in a trial).
proc sram_tap {x y index} {
  global block db free_nets tap_reach sram_tap_buffer
  set best ""
  set nearest ""
  foreach net $free_nets {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance > $tap_reach} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  set tap [odb::dbInst_create $block [$db findMaster $sram_tap_buffer] sram_clock_tap_$index]
  set tap_box [[[tree_driver $best] getInst] getBBox]
  $tap setLocation [$tap_box xMin] [$tap_box yMin]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $best
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  return $tap_net
}

# the SRAM's own copy of the gate that clocked it, or a buffer where the free tree did
proc sram_root {source clock index x y} {
  global block db free_nets sram_root_buffer
  set driver [tree_driver $source]
  set gate ""
  if {$driver ne ""} {
    set gate [$driver getInst]
  }
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    set root [odb::dbInst_create $block [$gate getMaster] sram_clock_gate_$index]
    [$root findITerm CLK] connect $clock
    [$root findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$root findITerm SE] connect [[$gate findITerm SE] getNet]
    set output [$root findITerm GCLK]
  } elseif {[$source getName] eq "clk_core" || [lsearch -exact $free_nets $source] >= 0} {
    set root [odb::dbInst_create $block [$db findMaster $sram_root_buffer] sram_clock_root_$index]
    [$root findITerm A] connect $clock
    set output [$root findITerm Y]
  } else {
    error "cts: the SRAMs' clock net [$source getName] is driven neither by a gate nor by the free tree"
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $output connect $net
  return $net
}

proc clock_pin_point {inst} {
  set box [[$inst findITerm clk] getBBox]
  return [list $inst [$box xMin] [$box yMin]]
}

# IDFT banks share one tap, and so one balance chain, and reach their own gate copies through a
# tree of buffers that halves the banks along the longer side at each level. With a tap for each
# bank, the taps sat at tree depths from 68 to 428 ps behind chains of 0 to 16 buffers balanced at
# SS. Buffer delay shrinks at FF and wire delay does not, so the banks spread over 23.3 ps at FF on
# the estimate (r23) and over 37.9 ps at SS once routed (r22).
proc bank_tree {clock items} {
  global block db sram_net sram_bank_group sram_bank_buffer bank_buffers sram_index
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_bank_buffer] sram_bank_buffer_$bank_buffers]
  $buffer setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock
  set net [odb::dbNet_create $block sram_bank_buffer_net_$bank_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr bank_buffers

  if {[llength $items] <= $sram_bank_group} {
    foreach item $items {
      lassign $item inst x y
      [$inst findITerm clk] connect [sram_root $sram_net([$inst getName]) $net $sram_index $x $y]
      incr sram_index
    }
    return
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  bank_tree $net [lrange $items 0 [expr {$half - 1}]]
  bank_tree $net [lrange $items $half end]
}

set tap_reach [expr {round($sram_tap_reach * $dbu)}]
estimate_parasitics -placement
set sram_index 0
set banks {}
foreach inst $srams {
  if {[string match $sram_bank_pattern [$inst getName]]} {
    lappend banks [clock_pin_point $inst]
    continue
  }
  lassign [clock_pin_point $inst] - x y
  set tap_net [sram_tap $x $y $sram_index]
  [$inst findITerm clk] connect [sram_root $sram_net([$inst getName]) $tap_net $sram_index $x $y]
  puts "clock: [$inst getName] clocked through sram_clock_tap_$sram_index"
  incr sram_index
}

# the banks' tap is taken within reach of the centre of their clock pins
set bank_buffers 0
if {[llength $banks] > 0} {
  set xs [lsort -integer [lmap item $banks {lindex $item 1}]]
  set ys [lsort -integer [lmap item $banks {lindex $item 2}]]
  set tap_net [sram_tap [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
    bank]
  bank_tree $tap_net $banks
  puts "clock: [llength $banks] banks clocked through one tap and $bank_buffers buffers, each by its own gate copy"
}

# a gate whose net clocked only SRAMs now drives nothing, and goes
set sources {}
foreach inst $srams {
  if {[lsearch -exact $sources $sram_net([$inst getName])] < 0} {
    lappend sources $sram_net([$inst getName])
  }
}
foreach source $sources {
  set driver [tree_driver $source]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$source getITerms]] == 1} {
    puts "clock: [[$driver getInst] getName] clocked only SRAMs, and is taken out"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $source
  }
}

# Repeaters on clock nets that reach far from their driver: each group of sinks more than the
# repeat distance away gets a buffer that far along the way to it, and the group's new net is
# treated alike. r16's tree had 13 clock nets reaching over 100 um; one (144 um, 12 loads) put
# 129 ps into a branch at global route against 58 ps at placement, and left hold misses of 70 ps
# that repair could not mend. Buffers go in before the balancing, which counts them.
proc repeat_far_sinks {net} {
  global block db dbu clock_repeat_distance clock_repeat_group clock_repeater clock_repeaters
  set driver ""
  set items {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set item [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $item
    } else {
      lappend items $item
    }
  }
  if {$driver eq ""} {
    return
  }
  lassign $driver - x0 y0
  set reach [expr {round($clock_repeat_distance * $dbu)}]
  set far {}
  foreach item $items {
    if {abs([lindex $item 1] - $x0) + abs([lindex $item 2] - $y0) > $reach} {
      lappend far $item
    }
  }
  if {[llength $far] == 0} {
    return
  }
  foreach group [leaf_groups $far [expr {round($clock_repeat_group * $dbu)}]] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance <= $reach} {
      continue
    }
    set fraction [expr {double($reach) / $distance}]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_repeater] clock_repeater_$clock_repeaters]
    $buffer setLocation [expr {round($x0 + ($x - $x0) * $fraction)}] [expr {round($y0 + ($y - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block clock_repeater_net_$clock_repeaters]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr clock_repeaters
    repeat_far_sinks $branch
  }
}
set clock_repeaters 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  repeat_far_sinks $net
}
puts "clock: $clock_repeaters repeaters on clock nets reaching over $clock_repeat_distance um"

global_connect
detailed_placement
estimate_parasitics -placement
source flow/balance.tcl
source flow/skew.tcl
global_connect
detailed_placement
estimate_parasitics -placement

# mean late arrival at the clk_core registers
set sum 0.0
set count 0
set unclocked 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    continue
  }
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
