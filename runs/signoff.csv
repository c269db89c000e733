name,figure,value
evm,bench_block_cycles,257
evm,bench_carrier_loop_cycles,12
evm,cell_area_um2,997258
evm,core_area_um2,2.96923e+06
evm,die_area_um2,3.04594e+06
evm,excepted_endpoints,48
evm,exceptions,8
evm,hold_slack_ns,0.027073
evm,max_delays_ns,8.333
evm,period_ns,8.333
evm,power_mw,50.2787
evm,setup_slack_ns,0.004176
evm,synth_cells,103016
evm,timed_endpoints,31746
evm,wire_length_um,3.43678e+06
