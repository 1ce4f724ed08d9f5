source flow/libraries.tcl
source flow/settings/place.tcl

read_db $build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# scan swap: every flop becomes a scan flop of its own flavour, with its enable on scan_en;
# the scan inputs stay open until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $flop_pattern $master]} {
    continue
  }
  set vt [lindex [split $master _] end]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_flop_base$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan swap: $swapped flops"

# clock gates inferred in synthesis have their scan enable tied low; in test mode it must let
# every clock through, as the gates in the RTL do
set test_mode_net [[$block findBTerm test_mode] getNet]
proc tie_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  return ""
}

# a gate whose enable synthesis found always high is taken out, since the timer passes no edge
# through it; one that is never enabled, or whose clock is tied, is an error of the RTL
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set bypassed 0
foreach inst $gates {
  if {[tie_of [$inst findITerm CLK]] ne ""} {
    error "clock gate [$inst getName] has its clock tied"
  }
  set enable_tie [tie_of [$inst findITerm ENA]]
  if {[string match TIELO* $enable_tie]} {
    error "clock gate [$inst getName] is never enabled, which leaves its registers never clocked"
  }
  if {[string match TIEHI* $enable_tie]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated_net
    incr bypassed
  }
}
puts "clock gates always enabled, taken out: $bypassed"

set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $test_mode_net} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
    error "clock gate [$inst getName] has its scan enable on [$net getName], neither test_mode nor a tie"
  }
  $enable disconnect
  $enable connect $test_mode_net
  incr regated
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "clock gates on test_mode: $regated"
global_connect

read_sdc $place_sdc
source $rc_script

# repair sees the mode inputs free, since case analysis would leave their nets, which reach
# every scan flop and clock gate, without a buffer tree
unset_case_analysis [get_ports $mode_ports]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ties near their loads
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# a buffer at every port
buffer_ports -inputs -outputs

# a fanout bound for the repairs inside timing-driven placement and after it
set_max_fanout $place_max_fanout [current_design]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner for setup and the fast corner for hold, with ideal clocks, in the mode
read_sdc $place_sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout input_pin} -format full_clock_expanded \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# failing endpoints by unit, and the worst path into each unit, for the RTL owners
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max 0 \
  > $reports/place_setup_endpoints.txt
set handle [open $reports/place_setup_endpoints.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
    continue
  }
  set unit [expr {[string first / $endpoint] < 0 ? "(ports)" : [lindex [split $endpoint .] 0]}]
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
    set unit_endpoint($unit) $endpoint
  }
  incr unit_failing($unit)
  set unit_tns($unit) [expr {[info exists unit_tns($unit)] ? $unit_tns($unit) + $slack : $slack}]
}
close $handle
set handle [open $reports/place_setup_units.txt w]
puts $handle [format "%-16s %9s %9s %11s  %s" unit failing worst_ps tns_ps worst_endpoint]
foreach unit [lsort [array names unit_worst]] {
  puts $handle [format "%-16s %9d %9.1f %11.1f  %s" $unit $unit_failing($unit) $unit_worst($unit) $unit_tns($unit) \
    $unit_endpoint($unit)]
}
close $handle
file delete $reports/place_setup_unit_paths.txt
foreach unit [lsort [array names unit_worst]] {
  set endpoint $unit_endpoint($unit)
  set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  report_checks -path_delay max -to $target -fields {fanout} -format full \
    >> $reports/place_setup_unit_paths.txt
}

# utilization over the core and by region, from the cells whose centre lies in each region
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match $tap_cell [$master getName]] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
  set box [$inst getBBox]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend centres $centre $area
}

set handle [open $reports/floorplan.txt]
set regions {}
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "region"} {
    lappend regions [lrange $line 1 3]
  }
}
close $handle

set handle [open $reports/place_summary.txt w]
set stdcells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $handle "hold_violations [sta::endpoint_violation_count min]"
puts $handle "scan_flops $swapped"
puts $handle "cells_without_taps $stdcells"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "slvt_pct %.1f" [expr {100.0 * $flavour(SL) / $stdcells}]]
foreach region $regions {
  lassign $region name x width
  set inside 0.0
  foreach {centre area} $centres {
    if {$centre >= $x && $centre < $x + $width} {
      set inside [expr {$inside + $area}]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([um [$box xMin]], $x)}]
    set right [expr {min([um [$box xMax]], $x + $width)}]
    if {$right > $left} {
      set free [expr {$free + ($right - $left) * [um [$box dy]]}]
    }
  }
  if {$free > 0} {
    puts $handle [format "density_%s_pct %.1f" $name [expr {100 * $inside / $free}]]
  } else {
    puts $handle "density_${name}_pct none"
  }
}
close $handle
puts [read [open $reports/place_summary.txt]]

write_db $build/3_place.odb
