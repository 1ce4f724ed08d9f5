# Clock-gate cloning by location, sourced by the tree stage before the tree is built.
#
# A unit's clock gate drives every register of the unit, and the unit's registers spread over much
# of the core (the IDFT's over the whole lanes region). The tree builder then hangs a tree as wide
# as the root's under each gate, and the gated registers come a whole tree's delay after the free
# ones. Here a gate with more than $gate_clone_sinks sinks is split into copies, each driving the
# sinks of one cluster (k-means on the sink locations), and placed at that cluster's centre; every
# copy takes the same CLK, ENA and SE nets, so the logic is unchanged and each register keeps its
# enable. The root tree then reaches each copy near its registers, and the trees under the copies
# stay small.
#
# Needs: $block, $db, $gate_clone_sinks. Sets clone_nets(ORIGINAL_GCLK_NET) to the list of the
# gated nets that now share that enable, the original first, for the SRAM taps that follow.

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# k-means on the points, started from k slices along the longer side of their bounding box
proc cluster_points {points k} {
  set count [llength $points]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap p $points {lindex $p $axis}]]
  set assign [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    lset assign [lindex $order $i] [expr {$i * $k / $count}]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sx [lrepeat $k 0.0]
    set sy [lrepeat $k 0.0]
    set sn [lrepeat $k 0]
    foreach p $points c $assign {
      lset sx $c [expr {[lindex $sx $c] + [lindex $p 0]}]
      lset sy $c [expr {[lindex $sy $c] + [lindex $p 1]}]
      lset sn $c [expr {[lindex $sn $c] + 1}]
    }
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      set n [lindex $sn $c]
      if {$n == 0} {
        lappend centres ""
      } else {
        lappend centres [list [expr {[lindex $sx $c] / $n}] [expr {[lindex $sy $c] / $n}]]
      }
    }
    set changed 0
    set index 0
    foreach p $points {
      set best -1
      set best_distance 0
      for {set c 0} {$c < $k} {incr c} {
        set centre [lindex $centres $c]
        if {$centre eq ""} {
          continue
        }
        set distance [expr {abs([lindex $p 0] - [lindex $centre 0]) + abs([lindex $p 1] - [lindex $centre 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $c
          set best_distance $distance
        }
      }
      if {$best != [lindex $assign $index]} {
        lset assign $index $best
        incr changed
      }
      incr index
    }
    if {$changed == 0} {
      break
    }
  }
  return [list $assign $centres]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned_gates 0
set clone_count 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    error "clone_gates: [$gate getName] drives no net"
  }
  set clone_nets([$gclk getName]) [list $gclk]
  set sinks [gate_sinks $gclk]
  set count [llength $sinks]
  if {$count <= $gate_clone_sinks} {
    continue
  }
  set k [expr {($count + $gate_clone_sinks - 1) / $gate_clone_sinks}]
  set points [lmap iterm $sinks {iterm_point $iterm}]
  lassign [cluster_points $points $k] assign centres
  set master [$gate getMaster]
  set clk_net [[$gate findITerm CLK] getNet]
  set ena_net [[$gate findITerm ENA] getNet]
  set se_net [[$gate findITerm SE] getNet]
  set made 0
  for {set c 0} {$c < $k} {incr c} {
    set centre [lindex $centres $c]
    if {$centre eq ""} {
      continue
    }
    lassign $centre cx cy
    if {$made == 0} {
      # the original gate serves the first cluster
      set driver $gate
      set net $gclk
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_clone_$c"]
      [$driver findITerm CLK] connect $clk_net
      [$driver findITerm ENA] connect $ena_net
      [$driver findITerm SE] connect $se_net
      set net [odb::dbNet_create $block "[$gclk getName]_clone_$c"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      lappend clone_nets([$gclk getName]) $net
      incr clone_count
    }
    $driver setLocation [expr {int($cx)}] [expr {int($cy)}]
    $driver setPlacementStatus PLACED
    set moved 0
    foreach iterm $sinks c2 $assign {
      if {$c2 == $c} {
        if {$net ne $gclk} {
          $iterm disconnect
          $iterm connect $net
        }
        incr moved
      }
    }
    puts [format "clock: gate %s copy %d drives %d sinks around (%.1f, %.1f) um" [$gate getName] $made $moved \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr made
  }
  incr cloned_gates
}
puts "clock: $cloned_gates clock gates with more than $gate_clone_sinks sinks split into $clone_count more copies"

# every gate, copies included, is swapped to a stronger cell of the same function: an ICGx1 driving
# a tree's top buffer took about 85 ps at SS in r08, on top of the tree above it
set sized 0
set gate_master_db [$db findMaster $gate_master]
if {$gate_master_db eq "NULL"} {
  error "clone_gates: no cell $gate_master"
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_master} {
    if {![$inst swapMaster $gate_master_db]} {
      error "clone_gates: [$inst getName] could not take $gate_master"
    }
    incr sized
  }
}
puts "clock: $sized clock gates swapped to $gate_master"
