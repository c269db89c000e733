name,figure,value
evm,bench_block_cycles,257
evm,bench_carrier_loop_cycles,12
evm,cell_area_um2,937597
evm,core_area_um2,2.96923e+06
evm,die_area_um2,3.04594e+06
evm,excepted_endpoints,48
evm,exceptions,8
evm,hold_slack_ns,0.014627
evm,max_delays_ns,8.333
evm,period_ns,8.333
evm,power_mw,49.7868
evm,setup_slack_ns,0.15338
evm,synth_cells,103016
evm,timed_endpoints,31746
evm,wire_length_um,3.3769e+06
