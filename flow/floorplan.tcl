source flow/libraries.tcl
source flow/settings/floorplan.tcl

read_lef $tech_lef
foreach lef [concat $stdcell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# areas as synthesized, by unit, with the growth of the scan swap
set flop_vt [lindex $vt_tags 0]
set flop_growth [expr {[master_area [$db findMaster $scan_flop_base$flop_vt]] \
  - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_$flop_vt]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $flop_pattern [$master getName]]} {
    incr flops
    set area [expr {$area + $flop_growth}]
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
set scan_growth [expr {$flops * $flop_growth}]

# core outline from the target utilization
set site [[$db findMaster DFFHQNx1_ASAP7_75t_$flop_vt] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.0f um2, scan swap of %d flops %.0f um2, macros %.0f um2" \
  $cell_area $flops $scan_growth $macro_area]
puts [format "core %.3f x %.3f um (%.0f um2) at %.1f%%, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * $placed_area / ($core_width * $core_height)}] \
  $die_width $die_height]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# macro roles by master and by the numbers in their hierarchical names
set narrow_master [lindex $macro_masters 0]
set wide_master [lindex $macro_masters 1]
set narrow [$db findMaster $narrow_master]
set wide [$db findMaster $wide_master]
set macro_width [um [$narrow getWidth]]
set bank_height [um [$narrow getHeight]]
set weight_height [um [$wide getHeight]]
if {$macro_width != [um [$wide getWidth]]} {
  error "the two SRAM masters differ in width, so the columns below do not hold"
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set numbers [regexp -all -inline {[0-9]+} [string map [list $master {} 256x64 {} 256x128 {}] $name]]
  if {$master eq $narrow_master} {
    if {[llength $numbers] == 2} {
      lassign $numbers buffer bank
    } elseif {[llength $numbers] == 1} {
      set buffer [expr {$numbers / 8}]
      set bank [expr {$numbers % 8}]
    } else {
      error "no buffer and bank number in $name"
    }
    set key buffer_${buffer}_$bank
  } elseif {[regexp -nocase {emis} $name]} {
    set key emission
  } elseif {[llength $numbers] == 1} {
    set key weight_$numbers
  } else {
    error "no weight bank number in $name"
  }
  if {[info exists role($key)]} {
    error "$name and [$role($key) getName] both read as $key"
  }
  set role($key) $inst
}
set expected {emission}
foreach bank {0 1 2 3} {
  lappend expected weight_$bank
}
foreach buffer {0 1} {
  foreach bank {0 1 2 3 4 5 6 7} {
    lappend expected buffer_${buffer}_$bank
  }
}
if {[lsort [array names role]] ne [lsort $expected]} {
  error "macros found: [lsort [array names role]], expected: [lsort $expected]"
}

# region widths from their units' area at the region density, never below the plan
proc region_width {planned units} {
  set area 0.0
  foreach unit $units {
    if {![info exists ::unit_area($unit)]} {
      error "no cells of unit $unit in the netlist"
    }
    set area [expr {$area + $::unit_area($unit)}]
    unset ::unit_area($unit)
  }
  set needed [expr {$area / ($::region_density * $::core_height)}]
  puts [format "%-40s %8.0f um2, %6.1f um needed" $units $area $needed]
  return [snap_up [expr {max($planned, $needed)}] $::macro_step_x]
}
set west_strip_width [region_width $west_strip_width $west_strip_units]
set front_end_width [region_width $front_end_width $front_end_units]
set east_region_width [region_width $east_region_width $east_region_units]
set lanes_area 0.0
foreach unit [array names unit_area] {
  set lanes_area [expr {$lanes_area + $unit_area($unit)}]
}

# region edges west to east, in core coordinates, all on the macro step
set column_width [snap_up $macro_width $macro_step_x]
set buffer_channel_width [snap_up $buffer_channel_width $macro_step_x]
set buffer_width [expr {2 * $column_width + $buffer_channel_width}]
set weight_a_x $west_strip_width
set front_end_x [expr {$weight_a_x + $column_width}]
set weight_b_x [expr {$front_end_x + $front_end_width}]
set buffer_0_x [expr {$weight_b_x + $column_width}]
set lanes_x [expr {$buffer_0_x + $buffer_width}]
set lanes_width [expr {floor(($core_width - $lanes_x - $buffer_width - $east_region_width) / $macro_step_x) * $macro_step_x}]
set buffer_1_x [expr {$lanes_x + $lanes_width}]
set east_x [expr {$buffer_1_x + $buffer_width}]
puts [format "regions: west strip %.2f, weight A %.2f, front end %.2f, weight B %.2f, buffer 0 %.2f, lanes %.2f, buffer 1 %.2f, east %.2f um" \
  $west_strip_width $column_width $front_end_width $column_width $buffer_width $lanes_width $buffer_width $east_region_width]
set channel_area [expr {2 * $buffer_channel_width * $core_height}]
set lanes_density [expr {$lanes_area / ($lanes_width * $core_height + $channel_area)}]
puts [format "lanes and buffer channels: %.0f um2 of cells, %.0f%% density" $lanes_area [expr {100 * $lanes_density}]]
if {$lanes_width <= 0 || $lanes_density > $region_density} {
  error [format "core is %.1f um wide, too narrow for the regions at %.0f%%" $core_width [expr {100 * $region_density}]]
}
set bank_pitch [expr {$bank_height + $macro_stack_gap}]
set weight_pitch [expr {$weight_height + $macro_stack_gap}]
set stack_height [expr {4 * $bank_height + 3 * $macro_stack_gap}]
set stack_y [expr {($core_height - $stack_height) / 2}]
if {$stack_y < 2 * $macro_halo_y} {
  error [format "core is %.1f um tall, too low for a stack of four banks" $core_height]
}

# stack bottoms on whole rows that are also whole M4 pitches, so that the pins sit on tracks;
# banks above them follow at their own height and the gap, each a whole number of M4 pitches
set y_step [expr {$row_height * 8}]
set stack_y [expr {[snap [expr {$core_margin + $stack_y}] $y_step] - $core_margin}]
proc place_bank {inst x y orientation} {
  set x [snap [expr {$::core_margin + $x}] $::macro_step_x]
  set y [expr {$::core_margin + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# weight banks 0 and 1 west of the front-end channel, 2 and 3 east of it
foreach bank {0 1} {
  place_bank $role(weight_$bank) $weight_a_x [expr {$stack_y + $bank * $weight_pitch}] MY
}
foreach bank {2 3} {
  place_bank $role(weight_$bank) $weight_b_x [expr {$stack_y + ($bank - 2) * $weight_pitch}] R0
}

# each buffer as two stacks of four banks facing its channel
foreach buffer {0 1} base [list $buffer_0_x $buffer_1_x] {
  foreach bank {0 1 2 3} {
    place_bank $role(buffer_${buffer}_$bank) $base [expr {$stack_y + $bank * $bank_pitch}] MY
  }
  foreach bank {4 5 6 7} {
    place_bank $role(buffer_${buffer}_$bank) [expr {$base + $column_width + $buffer_channel_width}] \
      [expr {$stack_y + ($bank - 4) * $bank_pitch}] R0
  }
}

# emission memory in the south-east corner
place_bank $role(emission) [expr {$east_x + $east_region_width - $column_width}] 0 R0

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# pins, evenly along their part of an edge and on the layer's tracks
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the $edge edge"
  }
  if {$edge in {west east}} {
    set layer $::pin_layer_west_east
    set size [list $::pin_length 0.024]
  } else {
    set layer $::pin_layer_north_south
    set size [list 0.024 $::pin_length]
  }
  set track_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$track_grid getGridY]
  } else {
    set tracks [$track_grid getGridX]
  }
  set offset [um [lindex $tracks 0]]
  set pitch [expr {[um [lindex $tracks 1]] - $offset}]
  set inset [expr {$::pin_length / 2}]
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr {$::die_width - $inset}] $along] }
      south { set location [list $along $inset] }
      north { set location [list $along [expr {$::die_height - $inset}]] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}
proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

set core_top [expr {$core_margin + $core_height}]
set lanes_west [expr {$core_margin + $lanes_x}]
set lanes_east [expr {$lanes_west + $lanes_width}]
place_edge_pins [ports cap_*] west $core_margin $core_top
place_edge_pins [ports res_*] east [expr {$core_margin + $core_height / 2}] $core_top
place_edge_pins [ports rp_*] north $lanes_west $lanes_east

# clocks in the middle of the south group, scan chains either side
set south [concat [ports scan_in*] scan_en rst_core_n clk_core clk_reg rst_reg_n test_mode [ports scan_out*]]
place_edge_pins $south south $lanes_west $lanes_east

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# rows end a halo short of every macro, and each row gets taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl

# floorplan figures for the placement stage and the check
set handle [open $reports/floorplan.txt w]
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "scan_growth_um2 [format %.1f $scan_growth]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "core_width_um $core_width"
puts $handle "core_height_um $core_height"
puts $handle "target_utilization $target_utilization"
foreach {name x width} [list \
    west_strip 0 $west_strip_width \
    weight_a $weight_a_x $column_width \
    front_end $front_end_x $front_end_width \
    weight_b $weight_b_x $column_width \
    buffer_0 $buffer_0_x $buffer_width \
    lanes $lanes_x $lanes_width \
    buffer_1 $buffer_1_x $buffer_width \
    east $east_x $east_region_width] {
  puts $handle "region $name [format %.3f [expr {$core_margin + $x}]] [format %.3f $width]"
}
close $handle

write_db $build/2_floorplan.odb
