# The router opens every tile of the gcell grid in its first iteration, each with the routing already
# in it, and holds a quarter of the tiles at once: on r19's database that passed 21 GB at four threads
# (run r20). The gcell grid is therefore cut down to the changed nets' guides and a margin while the
# router runs, and the other nets' guides are set aside so that none lies outside the grid. The die
# area is cut down with it, because the router stretches the first and last gcell of each axis to the
# die's edges, which made the window's edge tiles cover most of the die (25 GB within seconds in r20).
# All three are put back afterwards. A net that the router must open again (DRT-1231), or an untouched
# net in a marker that the iterations left, gets its guides back and widens the window on the next
# attempt.

proc grid_pattern {grid axis} {
  if {$axis eq "x"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}

proc set_grid {grid x_pattern y_pattern} {
  $grid resetGrid
  $grid addGridPatternX {*}$x_pattern
  $grid addGridPatternY {*}$y_pattern
}

proc guides_box {nets} {
  set box {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq ""} {
        set box $shape
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $shape 0])}] [expr {min($y0, [lindex $shape 1])}] \
                   [expr {max($x1, [lindex $shape 2])}] [expr {max($y1, [lindex $shape 3])}]]
      }
    }
  }
  return $box
}

# whole gcells from the original pattern {origin count step} that cover the box and the margin
proc window_pattern {pattern low high margin} {
  lassign $pattern origin count step
  set first [expr {max(0, ($low - $margin - $origin) / $step)}]
  set last [expr {min($count - 1, ($high + $margin - $origin + $step - 1) / $step)}]
  return [list [expr {$origin + $first * $step}] [expr {$last - $first + 1}] $step]
}

proc set_die {block box} {
  set rect [odb::Rect]
  $rect init {*}$box
  $block setDieArea $rect
}

source flow/eco_access.tcl
clear_access_points $block

set grid [$block getGCellGrid]
set die [$block getDieArea]
set full_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set full_x [grid_pattern $grid x]
set full_y [grid_pattern $grid y]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int($eco_window_margin_um * $dbu)}]

# guides of the nets that stay as they are, set aside
set routed_nets [dict values $touched]
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getId]]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$rect xMin] [$rect yMin] [$rect xMax] \
                     [$rect yMax] [$guide isCongested]]
  }
  if {[llength $saved] > 0} {
    dict set kept_guides [$net getId] $saved
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}

proc restore_guides {net} {
  global kept_guides
  if {![dict exists $kept_guides [$net getId]]} {
    return
  }
  foreach entry [dict get $kept_guides [$net getId]] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $rect $congested
  }
  dict unset kept_guides [$net getId]
}

# The router reads every path of a net with a non-default rule under that rule, including the pin
# stubs that the routing stage made at the default rule (TAPER in the DEF), so its check would find
# the clock nets' stubs too close to the rails under double spacing. Nets that stay as they are keep
# their rule in the database but lose it for this session.
set held_rules [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getId]]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set held_rules [$net getId] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco route: [dict size $held_rules] untouched nets routed under a non-default rule, read at the default rule"

proc restore_rule {net} {
  global held_rules
  if {[dict exists $held_rules [$net getId]]} {
    $net setNonDefaultRule [dict get $held_rules [$net getId]]
    dict unset held_rules [$net getId]
  }
}

proc restore_all {} {
  global kept_guides held_rules block
  dict for {id guides} $kept_guides {
    restore_guides [odb::dbNet_getNet $block $id]
  }
  dict for {id rule} $held_rules {
    restore_rule [odb::dbNet_getNet $block $id]
  }
}

set reopened {}
set marker_rounds 0
for {set route_attempts 1} {1} {incr route_attempts} {
  lassign [guides_box $routed_nets] x0 y0 x1 y1
  set window_x [window_pattern $full_x $x0 $x1 $margin]
  set window_y [window_pattern $full_y $y0 $y1 $margin]
  set window_um [list [expr {[lindex $window_x 0] / double($dbu)}] [expr {[lindex $window_y 0] / double($dbu)}] \
                   [expr {([lindex $window_x 0] + [lindex $window_x 1] * [lindex $window_x 2]) / double($dbu)}] \
                   [expr {([lindex $window_y 0] + [lindex $window_y 1] * [lindex $window_y 2]) / double($dbu)}]]
  puts "eco route: attempt $route_attempts, [llength $routed_nets] nets in the window $window_um um"
  set_grid $grid $window_x $window_y
  set_die $block [list [lindex $window_x 0] [lindex $window_y 0] \
                    [expr {[lindex $window_x 0] + [lindex $window_x 1] * [lindex $window_x 2]}] \
                    [expr {[lindex $window_y 0] + [lindex $window_y 1] * [lindex $window_y 2]}]]

  set command [list detailed_route -output_drc $reports/eco_drc$route_tag.rpt -droute_end_iter $eco_droute_iterations \
                 -drc_report_iter_step 1 -verbose 1]
  set failed [catch {tee -file $build/eco_route$route_tag.$route_attempts.log $command} message]
  set_grid $grid $full_x $full_y
  set_die $block $full_die
  if {!$failed} {
    # Markers that stay at the end are nearly all between the window's nets and untouched wiring,
    # which the router may not move (revision C on r23, 647 markers). The untouched signal nets of
    # those markers are taken into the window, and the window is routed again from its guides
    set blocking [dict create]
    if {[file exists $reports/eco_drc$route_tag.rpt]} {
      set handle [open $reports/eco_drc$route_tag.rpt]
      set report [read $handle]
      close $handle
      foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getId]]} {
            dict set blocking [$net getId] $net
          }
        }
      }
    }
    if {[dict size $blocking] == 0 || $marker_rounds >= $eco_marker_retries} {
      break
    }
    incr marker_rounds
    foreach net $routed_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    dict for {id net} $blocking {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      restore_guides $net
      restore_rule $net
      dict set touched $id $net
      lappend routed_nets $net
      lappend reopened [list $route_attempts markers [$net getName]]
    }
    puts "eco route: attempt $route_attempts left markers on [dict size $blocking] untouched nets, which are routed\
      again with the window's nets"
    continue
  }

  # a pin without access point: its net is routed again, on its own guides
  set handle [open $build/eco_route$route_tag.$route_attempts.log]
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $pins] == 0 || $route_attempts > $eco_access_retries} {
    restore_all
    error "eco route: detailed routing stopped in attempt $route_attempts: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no cell for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    restore_guides $net
    restore_rule $net
    dict set touched [$net getId] $net
    lappend routed_nets $net
    lappend reopened [list $route_attempts $pin [$net getName]]
    puts "eco route: attempt $route_attempts stopped at $pin, so its net [$net getName] is routed again"
  }
}

restore_all
