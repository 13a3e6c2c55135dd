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
badlands_110,bench_accumulate_latency_max,20
badlands_110,bench_bank_latency_max,4
badlands_110,bench_block_cycles_max,2516
badlands_110,cell_area_um2,860878
badlands_110,core_area_um2,6.06415e+06
badlands_110,die_area_um2,1.04006e+07
badlands_110,excepted_endpoints,14268
badlands_110,exceptions,20
badlands_110,hold_slack_ns,0.048641
badlands_110,max_delays_ns,64.715
badlands_110,period_ns,9.09
badlands_110,power_mw,34.9524
badlands_110,setup_slack_ns,0.273397
badlands_110,synth_cells,39224
badlands_110,timed_endpoints,44014
badlands_110,wire_length_um,3.41922e+06
badlands_110_eco,bench_accumulate_latency_max,20
badlands_110_eco,bench_bank_latency_max,4
badlands_110_eco,bench_block_cycles_max,2516
badlands_110_eco,cell_area_um2,861024
badlands_110_eco,core_area_um2,6.06415e+06
badlands_110_eco,die_area_um2,1.04006e+07
badlands_110_eco,excepted_endpoints,14268
badlands_110_eco,exceptions,20
badlands_110_eco,hold_slack_ns,0.103354
badlands_110_eco,max_delays_ns,64.715
badlands_110_eco,period_ns,9.09
badlands_110_eco,power_mw,34.956
badlands_110_eco,setup_slack_ns,0.273397
badlands_110_eco,synth_cells,39224
badlands_110_eco,timed_endpoints,44014
badlands_110_eco,wire_length_um,3.41942e+06
badlands_eco1,bench_accumulate_latency_max,20
badlands_eco1,bench_bank_latency_max,4
badlands_eco1,bench_block_cycles_max,2516
badlands_eco1,cell_area_um2,861267
badlands_eco1,core_area_um2,6.05588e+06
badlands_eco1,die_area_um2,1.04006e+07
badlands_eco1,excepted_endpoints,14264
badlands_eco1,exceptions,20
badlands_eco1,hold_slack_ns,0.087272
badlands_eco1,max_delays_ns,65.325
badlands_eco1,period_ns,9.7
badlands_eco1,power_mw,33.8934
badlands_eco1,setup_slack_ns,0.382275
badlands_eco1,synth_cells,39224
badlands_eco1,timed_endpoints,44012
badlands_eco1,wire_length_um,3.5507e+06
badlands_lp,bench_accumulate_latency_max,20
badlands_lp,bench_bank_latency_max,4
badlands_lp,bench_block_cycles_max,2516
badlands_lp,cell_area_um2,867387
badlands_lp,core_area_um2,6.05588e+06
badlands_lp,die_area_um2,1.04006e+07
badlands_lp,excepted_endpoints,14268
badlands_lp,exceptions,20
badlands_lp,hold_slack_ns,0.087564
badlands_lp,max_delays_ns,65.325
badlands_lp,period_ns,9.7
badlands_lp,power_mw,29.4139
badlands_lp,setup_slack_ns,1.25748
badlands_lp,synth_cells,39226
badlands_lp,timed_endpoints,44071
badlands_lp,wire_length_um,3.49655e+06
badlands_metal_eco,bench_accumulate_latency_max,20
badlands_metal_eco,bench_bank_latency_max,4
badlands_metal_eco,bench_block_cycles_max,2516
badlands_metal_eco,cell_area_um2,876807
badlands_metal_eco,core_area_um2,6.05588e+06
badlands_metal_eco,die_area_um2,1.04006e+07
badlands_metal_eco,excepted_endpoints,14436
badlands_metal_eco,exceptions,20
badlands_metal_eco,hold_slack_ns,0.08932
badlands_metal_eco,max_delays_ns,65.325
badlands_metal_eco,period_ns,9.7
badlands_metal_eco,power_mw,29.418
badlands_metal_eco,setup_slack_ns,1.22863
badlands_metal_eco,synth_cells,39258
badlands_metal_eco,timed_endpoints,44407
badlands_metal_eco,wire_length_um,3.52135e+06
badlands_spare,bench_accumulate_latency_max,20
badlands_spare,bench_bank_latency_max,4
badlands_spare,bench_block_cycles_max,2516
badlands_spare,cell_area_um2,876807
badlands_spare,core_area_um2,6.05588e+06
badlands_spare,die_area_um2,1.04006e+07
badlands_spare,excepted_endpoints,14436
badlands_spare,exceptions,20
badlands_spare,hold_slack_ns,0.089316
badlands_spare,max_delays_ns,65.325
badlands_spare,period_ns,9.7
badlands_spare,power_mw,29.4146
badlands_spare,setup_slack_ns,1.22865
badlands_spare,synth_cells,39226
badlands_spare,timed_endpoints,44407
badlands_spare,wire_length_um,3.51738e+06
badlands_test,bench_accumulate_latency_max,20
badlands_test,bench_bank_latency_max,4
badlands_test,bench_block_cycles_max,2516
badlands_test,bench_memory_test_from_ns,12398
badlands_test,bench_memory_test_to_ns,211878
badlands_test,cell_area_um2,900111
badlands_test,core_area_um2,6.05588e+06
badlands_test,die_area_um2,1.04006e+07
badlands_test,excepted_endpoints,232
badlands_test,exceptions,18
badlands_test,hold_slack_ns,0.07693
badlands_test,max_delays_ns,25.325
badlands_test,period_ns,9.7
badlands_test,power_mw,29.724
badlands_test,setup_slack_ns,0.702328
badlands_test,synth_cells,40455
badlands_test,timed_endpoints,67236
badlands_test,wire_length_um,3.62327e+06
