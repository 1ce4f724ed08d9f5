name,figure,value
evm_slice,bench_lanes,4
evm_slice,bench_symbol_cycles,5767
evm_slice,cell_area_um2,19592.2
evm_slice,core_area_um2,76034.7
evm_slice,die_area_um2,78484.9
evm_slice,excepted_endpoints,3886
evm_slice,exceptions,12
evm_slice,hold_slack_ns,-0.000982
evm_slice,max_delays_ns,11
evm_slice,period_ns,1
evm_slice,power_mw,171.306
evm_slice,setup_slack_ns,-0.014729
evm_slice,symbol_cycles_at_4_lanes,5767
evm_slice,synth_cells,110839
evm_slice,timed_endpoints,70292
evm_slice,wire_length_um,843392
