source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

read_db $build/4_1_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree is built, so the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $place_sdc
unset_case_analysis [get_ports $repair_free_ports]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# test_mode is held at its functional value for timing, and so is a constant that repair_design
# leaves alone; freed here, its net to every clock gate's SE pin is buffered (r11: 71 SE pins at up
# to 0.77 ns of slew, over the 0.32 ns limit)
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout input_pin} -format full_clock_expanded \
  > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set handle [open $reports/cts_summary.txt w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $handle "hold_violations [sta::endpoint_violation_count min]"
puts $handle "setup_violations [sta::endpoint_violation_count max]"
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $handle "cells $cells"
puts $handle [format "cell_area_um2 %.1f" $area]
close $handle
puts [read [open $reports/cts_summary.txt]]

write_db $build/4_cts.odb
