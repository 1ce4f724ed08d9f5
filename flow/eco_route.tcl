# Whole-design detailed routing of an ECO pass's placement (eco_PASS/eco_placed.odb), which
# flow/eco_timing.sh runs only where a routing window of pass 1 stopped or left markers: every signal
# wire is taken out and the design is routed as the routing stage routes it, along the guides of the
# pass's global route. Markers left after eco_whole_route_iterations fail the stage, with the database
# written for a look.

source flow/settings/platform.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set work $build/eco_$pass
set reports $work/reports

read_db $work/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
  error "eco_route: the database holds no global route"
}

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_route: wires of $rerouted nets taken out"
detailed_route -output_drc $reports/eco_drc_whole.rpt \
  -droute_end_iter $eco_whole_route_iterations \
  -drc_report_iter_step 1 -verbose 1

set markers 0
if {[file exists $reports/eco_drc_whole.rpt]} {
  set handle [open $reports/eco_drc_whole.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set handle [open $work/eco_whole.txt w]
puts $handle "routing whole_design nets_rerouted $rerouted markers $markers"
close $handle
write_db $work/eco_routed.odb
if {$markers > 0} {
  error "eco_route: the whole-design route left $markers markers ($reports/eco_drc_whole.rpt)"
}
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}
