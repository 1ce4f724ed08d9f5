# Room for pin access around the cells that a functional ECO adds (see flow/settings/eco_functional.tcl).
# Old cells are those named in the array before; everything else placed is new.

proc is_old {inst} {
  global before
  return [info exists before([$inst getName])]
}

# The first cell of each class, in database order, gets a placement blockage around it. The class key
# here holds the master, the orientation and the offset of the origin on the preferred track patterns
# of the layers in eco_class_layers. On revision B's patched database of run r21 it gives 530 classes
# where the router counted 524, so it splits them at least as finely.
proc class_keepouts {} {
  global block eco_class_keepout_um eco_class_layers keepout_boxes
  set patterns {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getName] ni $eco_class_layers} {
      continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns [list x {*}[$grid getGridPatternX $i]]
      }
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend patterns [list y {*}[$grid getGridPatternY $i]]
      }
    }
  }
  set patterns [lsort -unique $patterns]
  set margin [expr {int($eco_class_keepout_um * [$block getDbUnitsPerMicron])}]
  set keepout_boxes {}
  set blockages {}
  set first [dict create]
  foreach inst [$block getInsts] {
    if {![is_old $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    foreach pattern $patterns {
      lassign $pattern axis origin count step
      set position [expr {$axis eq "x" ? $x : $y}]
      lappend key [expr {($position - $origin) % $step}]
    }
    if {[dict exists $first $key]} {
      continue
    }
    dict set first $key 1
    set box [$inst getBBox]
    set shape [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend keepout_boxes [list [$inst getName] $shape]
    lappend blockages [odb::dbBlockage_create $block {*}$shape]
  }
  puts "eco_spacing: [llength $keepout_boxes] classes of cells, each first cell kept clear"
  return $blockages
}

# every new cell against the old cells of its rows and the keepouts
proc check_spacing {added} {
  global block eco_new_cell_gap_sites keepout_boxes reports
  set site [[lindex [$block getRows] 0] getSite]
  set gap [expr {$eco_new_cell_gap_sites * [$site getWidth]}]
  set height [$site getHeight]
  set bottom [[[lindex [$block getRows] 0] getBBox] yMin]
  foreach row [$block getRows] {
    set bottom [expr {min($bottom, [[$row getBBox] yMin])}]
  }
  foreach inst [$block getInsts] {
    if {![is_old $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    for {set row [expr {([$box yMin] - $bottom) / $height}]} {$row * $height + $bottom < [$box yMax]} {incr row} {
      lappend row_cells($row) [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set faults {}
  foreach inst $added {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    for {set row [expr {($y0 - $bottom) / $height}]} {$row * $height + $bottom < $y1} {incr row} {
      if {![info exists row_cells($row)]} {
        continue
      }
      foreach entry $row_cells($row) {
        lassign $entry old_x0 old_x1 old_name
        if {$old_x1 > $x0 - $gap && $old_x0 < $x1 + $gap} {
          lappend faults "[$inst getName] within $eco_new_cell_gap_sites sites of $old_name"
        }
      }
    }
    foreach entry $keepout_boxes {
      lassign $entry first shape
      lassign $shape kx0 ky0 kx1 ky1
      if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
        lappend faults "[$inst getName] beside $first, the first cell of its class"
      }
    }
  }
  set handle [open $reports/eco_spacing.txt w]
  puts $handle "new_cells [llength $added] classes [llength $keepout_boxes] faults [llength $faults]"
  foreach fault $faults {
    puts $handle $fault
  }
  close $handle
  if {[llength $faults] > 0} {
    error "eco_spacing: [llength $faults] faults of spacing around new cells, see $reports/eco_spacing.txt"
  }
  puts "eco_spacing: [llength $added] new cells, none closer than $eco_new_cell_gap_sites free sites to an old cell"
}
