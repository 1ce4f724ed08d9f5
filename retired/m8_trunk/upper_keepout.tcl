# Signals keep off the clock's top layer in the ECO's routing sessions. The detailed router reads one
# layer range for every net (flow/detail_layers.tcl), so with the trunk nets on M8 it may also take a
# signal net there off its guides: in r27 the routing stage put signal nets on M8 at the lanes' congested
# east edge, where 11 of its 148 markers were their spacing to the grid's M8 straps. Before routing, M8
# is covered with obstructions except for corridors around the guides that reach it (the tree's trunk
# nets alone), and signal nets already wired on M8 are routed again; the obstructions are taken out
# before the database is written.

# corridors left free around the trunk nets' guides, on each side (um): one gcell, so that a trunk wire
# stands well clear of the obstructions
set upper_keepout_margin_um 0.57

# nets other than those with guides on the layer that have wiring on it
proc upper_layer_strays {block layer_name} {
  set guided [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq $layer_name} {
        dict set guided [$net getId] 1
        break
      }
    }
  }
  set strays {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $guided [$net getId]]} {
      continue
    }
    set found 0
    $itr begin [$net getWire]
    while {!$found && [$itr getNextPath $path]} {
      # a wire's layer, or a via's upper layer
      while {[$itr getNextShape $path_shape]} {
        if {[[$path_shape cget -layer] getName] eq $layer_name} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend strays $net
    }
  }
  return $strays
}

# obstructions over the layer outside corridors around its guides, which are widened by margin_um on
# each side; returns them
proc upper_layer_keepout {block layer_name margin_um} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set margin [expr {int($margin_um * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set corridors {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq $layer_name} {
        set box [$guide getBox]
        lappend corridors [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
                             [expr {max([$die yMin], [$box yMin] - $margin)}] \
                             [expr {min([$die xMax], [$box xMax] + $margin)}] \
                             [expr {min([$die yMax], [$box yMax] + $margin)}]]
      }
    }
  }
  # bands between the corridors' edges; in each, the die's width less the corridors that cross it
  set edges [list [$die yMin] [$die yMax]]
  foreach corridor $corridors {
    lappend edges [lindex $corridor 1] [lindex $corridor 3]
  }
  set edges [lsort -integer -unique $edges]
  set obstructions {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y0 [lindex $edges $i]
    set y1 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach corridor $corridors {
      lassign $corridor cx0 cy0 cx1 cy1
      if {$cy0 <= $y0 && $cy1 >= $y1} {
        lappend spans [list $cx0 $cx1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x $y0 [$die xMax] $y1]
    }
  }
  puts "upper keepout: [llength $corridors] corridors on $layer_name, [llength $obstructions] obstructions"
  return $obstructions
}

proc remove_keepout {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
