name,figure,value
evm_slice,bench_lanes,4
evm_slice,bench_symbol_cycles,5768
evm_slice,cell_area_um2,20688.1
evm_slice,core_area_um2,79943.8
evm_slice,die_area_um2,82455.8
evm_slice,excepted_endpoints,3902
evm_slice,exceptions,12
evm_slice,hold_slack_ns,0.004284
evm_slice,max_delays_ns,11
evm_slice,period_ns,1
evm_slice,power_mw,173.467
evm_slice,setup_slack_ns,0.012032
evm_slice,symbol_cycles_at_4_lanes,5768
evm_slice,synth_cells,122080
evm_slice,timed_endpoints,78812
evm_slice,wire_length_um,891270
evm_slice-rb,bench_lanes,4
evm_slice-rb,bench_symbol_cycles,5767
evm_slice-rb,cell_area_um2,18799.2
evm_slice-rb,core_area_um2,76046.9
evm_slice-rb,die_area_um2,78497.3
evm_slice-rb,eco_cells,125
evm_slice-rb,excepted_endpoints,3882
evm_slice-rb,exceptions,12
evm_slice-rb,hold_slack_ns,0.008333
evm_slice-rb,max_delays_ns,11
evm_slice-rb,period_ns,1
evm_slice-rb,power_mw,170.788
evm_slice-rb,setup_slack_ns,0.012584
evm_slice-rb,symbol_cycles_at_4_lanes,5767
evm_slice-rb,synth_cells,111739
evm_slice-rb,timed_endpoints,70296
evm_slice-rb,wire_length_um,832043
