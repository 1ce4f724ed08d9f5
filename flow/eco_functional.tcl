# Functional ECO on the routed database of the revision before. The new cones come from the
# revision's synthesized netlist (flow/eco_cones.py); every cell that was there stays where it is,
# and only the nets that the patch touches are routed again.

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco_functional.tcl

set top evm_slice
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)
set prefix $::env(ECO_PREFIX)

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
  error "eco_functional: the database holds no global route"
}

proc fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# state before the patch
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [fingerprint $net]
  }
}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# fill comes out: new cells need its sites, and the router must not see decap shapes beside pins
set fill_before 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    incr fill_before
  }
}
remove_fillers

# the database's netlist, as flow/eco_cones.py reads it
proc dump_netlist {path} {
  global block
  set handle [open $path w]
  foreach inst [$block getInsts] {
    set fields [list I [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $handle [join $fields \t]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      puts $handle [join [list P [$bterm getName] [$net getName] [$bterm getIoType]] \t]
    }
  }
  close $handle
}
dump_netlist $build/eco_layout.txt

# scan outputs are the flow's, so no synthesis drives them
set plan $build/eco_plan.txt
if {[catch {exec python3 flow/eco_cones.py --new $::env(ECO_SYNTH) --layout $build/eco_layout.txt \
               --prefix $prefix --plan $plan --report $reports/eco_cones.txt --skip-ports scan_out} message]} {
  error "eco_functional: no patch: $message"
}
puts [read [open $reports/eco_cones.txt]]

global_route -start_incremental

# every cell that was there stays put
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the patch
set touched [dict create]
set added {}
set flops {}
set freed {}
set endpoints {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getId] $net
  }
}
proc tie_net {value near} {
  # nearest tie cell of the value; a constant input is rare enough to share one
  global block tie_high tie_low
  set master [lindex [expr {$value ? $tie_high : $tie_low}] 0]
  lassign $near x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_functional: no $master in the database"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

set handle [open $plan]
set operations [split [string trimright [read $handle] \n] \n]
close $handle
foreach line $operations {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "eco_functional: no master [lindex $fields 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    flop {
      set master [$db findMaster ${scan_flop_base}[lindex $vt_tags 0]]
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      lappend added $inst
      lappend flops $inst
      set flop_siblings([$inst getName]) [split [lindex $fields 3] " "]
    }
    net {
      touch [odb::dbNet_create $block [lindex $fields 1]]
    }
    connect -
    endpoint {
      lassign [lrange $fields 1 3] name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_functional: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_functional: $name has no pin $pin"
      }
      if {[string match const? $net_name]} {
        set net [tie_net [string index $net_name end] [centre $inst]]
      } else {
        set net [$block findNet $net_name]
      }
      if {$net eq "NULL"} {
        error "eco_functional: no net $net_name"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend freed $old
      }
      $iterm connect $net
      touch $net
      if {[lindex $fields 0] eq "endpoint"} {
        lappend endpoints $inst
      }
    }
    default {
      error "eco_functional: unread plan line: $line"
    }
  }
}
global_connect

# dead logic: a cell none of whose outputs has a load goes, and so may its drivers in turn. Dead
# cells are cut loose now but taken out only after routing: the router computes the access points of
# all cells of one master, orientation and track offset on the first of them, so removing a cell can
# move the access points of many others away from the vias that reach their pins (DRT-1231 in r13's,
# r15's and r17's ECOs, on scan inputs that those ECOs had not touched)
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
while {[llength $freed] > 0} {
  set next {}
  foreach net $freed {
    if {[has_load $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [is_sequential $driver]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      touch $pin_net
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        lappend next $pin_net
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  }
  set freed $next
}
set dropped 0
dict for {id net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $id
    odb::dbNet_destroy $net
    incr dropped
  }
}

# new cells start at the mean of the cells they connect to, then take the nearest free sites
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [centre $cell]
      }
    }
  }
  return $points
}
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / [llength $points] - $width / 2}] [expr {$sum_y / [llength $points] - $height / 2}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco_functional: [llength $unplaced] new cells have no placed neighbour"
}

# room for pin access around new cells
source flow/eco_spacing.tcl
foreach inst $added {
  dpl::set_padding_inst $inst $eco_new_cell_gap_sites $eco_new_cell_gap_sites
}
set keepouts [class_keepouts]
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
check_spacing $added
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# new flops: the clock leaf and scan chain of the nearest register beside them
source flow/eco_flops.tcl

# the patched netlist against the revision's, on patterns of another seed
dump_netlist $build/eco_patched.txt
if {[catch {exec python3 flow/eco_cones.py --new $::env(ECO_SYNTH) --layout $build/eco_patched.txt \
               --report $reports/eco_check.txt --check --skip-ports scan_out} message]} {
  error "eco_functional: the patched netlist differs from the revision's: $message\n[read [open $reports/eco_check.txt]]"
}
puts [read [open $reports/eco_check.txt]]

# every net on a new cell or a changed pin is routed again, and nothing else
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    continue
  }
  lassign $before($name) master location
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# old M1 and M2 wiring over the new cells goes too
source flow/eco_clear.tcl
set cleared {}
foreach net [wires_over_cells $block $added $eco_new_cell_gap_sites $touched] {
  touch $net
  lappend cleared [$net getName]
}
puts "eco_functional: [llength $cleared] old nets run over new cells on M1 or M2 and are routed again"

dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# the changed nets in groups whose windows stay under eco_window_max_um2 (flow/eco_groups.tcl)
source flow/eco_groups.tcl
set dbu [$block getDbUnitsPerMicron]
set items {}
dict for {id net} $touched {
  lappend items [list [$net getName] [net_box $net]]
}
set groups [split_groups $items [expr {int($eco_window_margin_um * $dbu)}] \
              [expr {$eco_window_max_um2 * $dbu * $dbu}]]
puts "eco_functional: [dict size $touched] nets to route in [llength $groups] groups"

# state for the routing and finishing sessions
set handle [open $build/eco_state.tcl w]
puts $handle [list set added_names [lmap inst $added {$inst getName}]]
puts $handle [list set flop_names [lmap inst $flops {$inst getName}]]
puts $handle [list set removed $removed]
puts $handle [list set moved $moved]
puts $handle [list set resized $resized]
puts $handle [list set cleared $cleared]
puts $handle [list set fill_before $fill_before]
puts $handle [list set groups [lmap group $groups {lmap item $group {lindex $item 0}}]]
close $handle
set handle [open $build/eco_groups.txt w]
puts $handle [llength $groups]
close $handle
set handle [open $build/eco_wires_before.txt w]
dict for {name print} $wires_before {
  puts $handle "$name\t$print"
}
close $handle
write_db $build/eco_placed.odb
