# Detailed routing of the ECO's placement, in a session of its own and along the guides of the ECO's
# global route. Every signal wire is taken out first and the whole design is routed as in the routing
# stage. r13's and r15's incremental routing, and the test on r15's database with this stage's
# repair, stopped on DRT-1231 at a scan input whose cell, net and neighbours the ECO had not touched
# (u_regs.slot_table[451], in its third iteration each time); r15's whole-design pass in the same
# session as the repair stalled at 1,570 markers.

source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_db $build/5_3_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
  error "eco_route: the database holds no global route"
}

set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: wires of $cleared nets taken out"

detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 1 -verbose 1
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
puts $handle "routed again: $cleared nets"
puts $handle [format "after setup_wns_ps %.1f setup_tns_ps %.1f setup_violations %d hold_wns_ps %.1f hold_violations %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]
close $handle
report_checks -path_delay max -format end -group_path_count 10 > $reports/eco_setup.txt
report_checks -path_delay min -format end -group_path_count 10 > $reports/eco_hold.txt
puts [read [open $reports/eco_summary.txt]]
