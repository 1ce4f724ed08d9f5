source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 1 -verbose 1

if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
write_db $build/5_2_route.odb
