name,figure,value
badlands,bench_accumulate_latency_max,20
badlands,bench_bank_latency_max,4
badlands,bench_block_cycles_max,2516
badlands,cell_area_um2,860842
badlands,core_area_um2,6.05588e+06
badlands,die_area_um2,1.04006e+07
badlands,excepted_endpoints,14256
badlands,exceptions,20
badlands,hold_slack_ns,0.087266
badlands,max_delays_ns,65.325
badlands,period_ns,9.7
badlands,power_mw,33.8715
badlands,setup_slack_ns,0.382291
badlands,synth_cells,39169
badlands,timed_endpoints,43988
badlands,wire_length_um,3.54793e+06
