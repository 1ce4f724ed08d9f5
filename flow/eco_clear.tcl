# Old wiring on M1 and M2 that runs over a new or changed cell, or over the free sites beside it, is
# routed again with the change. Those sites were empty when it was made, and a pin of the new cell
# can have no access point clear of it (the shorts on M2 of run r21 sat on such wires).
# Returns the nets, other than those in the dict skip, whose wires run there.
proc wires_over_cells {block cells gap_sites skip} {
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr {$gap_sites * $site_width}]
  set new_boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set shape [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    for {set bx [expr {[lindex $shape 0] / $bin}]} {$bx <= [lindex $shape 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $shape 1] / $bin}]} {$by <= [lindex $shape 3] / $bin} {incr by} {
        dict lappend new_boxes $bx,$by $shape
      }
    }
  }
  set found {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getId]] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      for {set bx [expr {[$rect xMin] / $bin}]} {!$near && $bx <= [$rect xMax] / $bin} {incr bx} {
        for {set by [expr {[$rect yMin] / $bin}]} {$by <= [$rect yMax] / $bin} {incr by} {
          if {[dict exists $new_boxes $bx,$by]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    set over 0
    $itr begin [$net getWire]
    while {!$over && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [[$path_shape cget -layer] getName]
        if {[$shape isVia] ? $layer ni {M2 M3} : $layer ni {M1 M2}} {
          continue
        }
        set rect [$shape getBox]
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $new_boxes $bx,$by]} {
              continue
            }
            foreach box [dict get $new_boxes $bx,$by] {
              lassign $box nx0 ny0 nx1 ny1
              if {$x1 > $nx0 && $x0 < $nx1 && $y1 > $ny0 && $y0 < $ny1} {
                set over 1
              }
            }
          }
        }
        if {$over} {
          break
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}
