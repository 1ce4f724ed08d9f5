name,figure,value
evm_slice,bench_lanes,4
evm_slice,bench_symbol_cycles,5767
evm_slice,cell_area_um2,18785.1
evm_slice,core_area_um2,76046.9
evm_slice,die_area_um2,78497.3
evm_slice,excepted_endpoints,3882
evm_slice,exceptions,12
evm_slice,hold_slack_ns,0.008333
evm_slice,max_delays_ns,11
evm_slice,period_ns,1
evm_slice,power_mw,170.77
evm_slice,setup_slack_ns,0.012358
evm_slice,symbol_cycles_at_4_lanes,5767
evm_slice,synth_cells,111031
evm_slice,timed_endpoints,70296
evm_slice,wire_length_um,830407
