name,figure,value
evm,bench_block_cycles,257
evm,bench_carrier_loop_cycles,12
evm,cell_area_um2,941512
evm,core_area_um2,2.96923e+06
evm,die_area_um2,3.04594e+06
evm,excepted_endpoints,52
evm,exceptions,8
evm,hold_slack_ns,0.024434
evm,max_delays_ns,8.333
evm,period_ns,8.333
evm,power_mw,50.278
evm,setup_slack_ns,0.066601
evm,synth_cells,103016
evm,timed_endpoints,31748
evm,wire_length_um,3.49045e+06
evm_rev02,bench_block_cycles,257
evm_rev02,bench_carrier_loop_cycles,12
evm_rev02,cell_area_um2,943156
evm_rev02,core_area_um2,2.96923e+06
evm_rev02,die_area_um2,3.04594e+06
evm_rev02,excepted_endpoints,52
evm_rev02,exceptions,8
evm_rev02,hold_slack_ns,0.026044
evm_rev02,max_delays_ns,8.333
evm_rev02,period_ns,8.333
evm_rev02,power_mw,50.2872
evm_rev02,setup_slack_ns,0.061995
evm_rev02,synth_cells,103616
evm_rev02,timed_endpoints,31748
evm_rev02,wire_length_um,3.52298e+06
