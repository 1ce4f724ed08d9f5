source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/hold_endpoints.tcl

read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 100 -verbose

# the tree's parasitics as first routed, one file a corner, for the clock report; the repairs
# below lock every old cell and route only the nets that they change
estimate_parasitics -global_routing -spef_file $build/5_1_grt_tree.spef
report_worst_slack -max
report_worst_slack -min

# Only the repairs' new and resized cells are legalised; every other cell is locked. With the whole
# design free, legalisation moved 20 cells and the incremental route then took up 39,185 nets, 2,345
# of them tree nets, and r19's last route took hold from +3.7 to +0.1 ps. Locked, on r19's tree, the
# first route took up 5 nets and the stage ended at +9.6 ps of hold and -2.86 ns of setup TNS (-5.62)
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  return $base
}
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [footprint [$inst getMaster]]
  }
  return $cells
}
proc legalise {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# repair with global-route parasitics, then route the changed nets again
set before [snapshot]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
legalise $before
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
set before [snapshot]
if {$grt_setup_iterations > 0} {
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns_percent \
    -max_iterations $grt_setup_iterations -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
}
if {$grt_hold_repair} {
  # stopping at the buffer bound (RSZ-0060) ends the repair; the figures below then show what is left
  if {[catch {repair_timing -hold -hold_margin $grt_hold_margin -max_passes $grt_hold_passes \
               -max_buffer_percent $grt_hold_buffer_percent -verbose} message]} {
    puts "grt: hold repair stopped: $message"
  }
}
set endpoint_buffers [buffer_hold_endpoints grt_hold $grt_hold_margin $grt_endpoint_rounds \
                        $grt_endpoint_limit $grt_endpoint_buffer]
puts "grt: $endpoint_buffers buffers in front of endpoints that hold repair left"
# slew again, since timing repair works on the drivers and hold buffers drive nets of their own
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
legalise $before
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout input_pin} -format full_clock_expanded \
  > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

set handle [open $reports/grt_summary.txt w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $handle "hold_violations [sta::endpoint_violation_count min]"
puts $handle "setup_violations [sta::endpoint_violation_count max]"
close $handle
puts [read [open $reports/grt_summary.txt]]

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
