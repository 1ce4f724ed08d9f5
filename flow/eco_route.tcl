# Detailed routing of the ECO's placement, in a session of its own and along the guides of the ECO's
# global route. Only the nets that the repair changed are routed, with every other wire kept, in one
# window over the changed nets (flow/eco_route_window.tcl, as the functional ECOs route). Where the
# window would cover most of the die, or the routing stops or leaves markers, the session ends without
# a database, and a second session
# (ECO_ROUTE_WHOLE=1) takes every signal wire out and routes the whole design as the routing stage
# does, as the runs up to r22 did.

source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco_functional.tcl

read_db $build/5_3_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
  error "eco_route: the database holds no global route"
}

set whole [expr {[info exists ::env(ECO_ROUTE_WHOLE)] && $::env(ECO_ROUTE_WHOLE)}]
if {!$whole} {
  file delete $build/5_3_eco_incremental.txt

  # nets that the repair changed: every signal net that lost its wires in it
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set touched [$net getId] $net
    }
  }
  set changed_nets [dict size $touched]

  # new, resized and moved cells, and old M1 and M2 wiring over them
  set cells {}
  set handle [open $reports/eco_changes.txt]
  foreach line [split [string trimright [read $handle] \n] \n] {
    if {[lindex $line 0] in {added resized moved}} {
      lappend cells [$block findInst [lindex $line end]]
    }
  }
  close $handle
  source flow/eco_clear.tcl
  set cleared 0
  foreach net [wires_over_cells $block $cells $eco_new_cell_gap_sites $touched] {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getId] $net
    incr cleared
  }
  puts "eco_route: $changed_nets changed nets, $cleared old nets over [llength $cells] changed cells"

  # A window that covers most of the die opens as many tiles as a whole route and keeps no memory or
  # time. On r25's database such a window (3,024 nets) kept 1,474 markers against untouched wiring, so
  # the whole design is routed at once instead
  set span {}
  foreach net [dict values $touched] {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {$span eq ""} {
        set span [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $span x0 y0 x1 y1
        set span [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                    [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  set die [$block getDieArea]
  lassign $span x0 y0 x1 y1
  set span_percent [expr {$span eq "" ? 0.0 : 100.0 * ($x1 - $x0) * ($y1 - $y0) / ([$die dx] * double([$die dy]))}]
  if {$span_percent > $eco_incremental_span_percent} {
    set handle [open $build/5_3_eco_incremental.txt w]
    puts $handle [format "incremental nets %d changed %d cleared %d skipped: the changed nets span %.0f%% of the die" \
                    [dict size $touched] $changed_nets $cleared $span_percent]
    close $handle
    puts [format "eco_route: the changed nets span %.0f%% of the die; the whole design is routed next" $span_percent]
    exit 0
  }

  set route_tag ""
  set failed [catch {source flow/eco_route_window.tcl} message]
  set markers 0
  if {!$failed && [file exists $reports/eco_drc.rpt]} {
    set handle [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  set verdict [expr {$failed ? "stopped: $message" : "markers $markers"}]
  set handle [open $build/5_3_eco_incremental.txt w]
  puts $handle "incremental nets [dict size $touched] changed $changed_nets cleared $cleared $verdict"
  close $handle
  if {$failed || $markers > 0 || ![design_is_routed]} {
    puts "eco_route: incremental routing $verdict; the whole design is routed next"
    exit 0
  }
  set summary "routing incremental nets_rerouted [dict size $touched] changed $changed_nets cleared $cleared"
} else {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco_route: wires of $rerouted nets taken out"
  detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $droute_iterations \
    -drc_report_iter_step 1 -verbose 1
  set summary "routing whole_design nets_rerouted $rerouted"
}
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}

# the database is written ahead of extraction, which drops the router's patches
write_db $build/5_3_eco.odb

# timing after the ECO on the new extraction, read back: extract_parasitics alone leaves the timer
# on the parasitics that it had, which read r15's hold as -0.6 ps where the routed result had -13.6
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef

# every corner by name, since read_spef without one annotates the first corner alone
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/5_3_eco.spef
}

set handle [open $reports/eco_summary.txt a]
puts $handle $summary
puts $handle [format "after setup_wns_ps %.1f setup_tns_ps %.1f setup_violations %d hold_wns_ps %.1f hold_violations %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]
close $handle
report_checks -path_delay max -format end -group_path_count 10 > $reports/eco_setup.txt
report_checks -path_delay min -format end -group_path_count 10 > $reports/eco_hold.txt
puts [read [open $reports/eco_summary.txt]]
