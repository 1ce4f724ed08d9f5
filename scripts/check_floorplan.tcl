source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/synth.tcl

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/evm_slice"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
set failures 0
proc result {ok name detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {![file exists $odb]} {
  result 0 database "$odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result 0 database "$odb holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# regions as the floorplan stage wrote them
set regions_file $build/reports/floorplan.txt
if {![file exists $regions_file]} {
  result 0 regions "$regions_file is missing"
  exit 1
}
set handle [open $regions_file]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "region"} {
    lassign [lrange $line 1 3] name x width
    set region($name) [list $x [expr {$x + $width}]]
  }
}
close $handle
if {![info exists region(lanes)]} {
  result 0 regions "no lanes region in $regions_file"
  exit 1
}

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set area 0.0
set flops 0
set plain_flops {}
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {$name eq $tap_cell} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# every flop a scan flop
result [expr {$flops > 0 && [llength $plain_flops] == 0}] scan_flops \
  "$flops scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"

result [expr {$cells > 0 && double($slvt) / $cells <= $slvt_limit}] slvt_share \
  [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] \
  [expr {100 * $slvt_limit}]]

# macros: count, orientation, and no row or cell within the halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
result [expr {[llength $macros] == 21}] macro_count "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    result 0 macro_orientation "$name is $orientation"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      result 0 macro_halo "row [$row getName] runs within the halo of $name"
      break
    }
  }
  set core_box [$block getCoreArea]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] \
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    result 0 macro_inside "$name lies outside the core"
  }
}
foreach macro $macros {
  set intruders($macro) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x && [$box xMin] < [$macro_box xMax] + $halo_x \
        && [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
      lappend intruders($macro) [$inst getName]
    }
  }
}
foreach macro $macros {
  if {[llength $intruders($macro)]} {
    result 0 macro_halo "[llength $intruders($macro)] cells within the halo of [$macro getName], first [lindex $intruders($macro) 0]"
  }
}
if {$failures == 0} {
  result 1 macros "[llength $macros] macros in R0 or MY, inside the core, no row or cell within the halo"
}

# pins by edge
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set lanes_x0 [expr {round([lindex $region(lanes) 0] * $dbu)}]
set lanes_x1 [expr {round([lindex $region(lanes) 1] * $dbu)}]
set pin_failures 0
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$term getName]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match cap_* $name]} {
    set ok [expr {[$box xMin] == $die_x0}]
    set rule "west edge"
  } elseif {[string match res_* $name]} {
    set ok [expr {[$box xMax] == $die_x1 && $y > $middle_y}]
    set rule "north half of the east edge"
  } elseif {[string match rp_* $name]} {
    set ok [expr {[$box yMax] == $die_y1 && $x >= $lanes_x0 && $x <= $lanes_x1}]
    set rule "north edge above the lanes"
  } elseif {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} {
    set ok [expr {[$box yMin] == $die_y0 && $x >= $lanes_x0 && $x <= $lanes_x1}]
    set rule "south edge within the lanes region"
  } else {
    set ok 0
    set rule "edge of any port group"
  }
  if {!$ok} {
    result 0 pin_side "$name at [um $x] [um $y] is not on the $rule"
    incr pin_failures
  }
}
if {$pin_failures == 0} {
  result 1 pin_sides "$signal_ports ports on their edges"
}

# routing layers: the requirements give signals M1 to M7 and M8 and M9 to power alone, so every
# layer that the flow's settings name for routing, signal or clock, lies within M1 to M7, and the
# database holds the platform's signal and clock ranges
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/eco_functional.tcl
set tech [ord::get_db_tech]
set lowest [[$tech findLayer M1] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set named 0
set outside {}
foreach variable [lsort [info globals *_layer*]] {
  if {![regexp {_layers?$} $variable]} {
    continue
  }
  foreach name [split [set ::$variable] " -"] {
    if {$name eq ""} {
      continue
    }
    incr named
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
      lappend outside "$variable=$name"
    }
  }
}
result [expr {$named > 0 && [llength $outside] == 0}] routing_layers \
  [expr {[llength $outside] ? "outside M1 to M7: [join $outside {, }]" : "$named layers named by the settings, all within M1 to M7"}]
proc level_range {range} {
  set tech [ord::get_db_tech]
  lassign [split $range -] bottom top
  return [list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]]
}
set stored_signal [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set stored_clock [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
result [expr {$stored_signal eq [level_range $signal_layers] && $stored_clock eq [level_range $clock_layers]}] \
  database_layers "signal levels [join $stored_signal { to }] (settings $signal_layers),\
  clock levels [join $stored_clock { to }] (settings $clock_layers)"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
