name,figure,value
quetzal_dts,bench_cycles,13942
quetzal_dts,bench_latency_cycles,28
quetzal_dts,bench_latency_spread_cycles,0
quetzal_dts,bench_samples_per_cycle,3.9961
quetzal_dts,bench_stall_cycles,0
quetzal_dts,cell_area_um2,8525
quetzal_dts,core_area_um2,65932.4
quetzal_dts,die_area_um2,68513.4
quetzal_dts,excepted_endpoints,1208
quetzal_dts,exceptions,15
quetzal_dts,hold_slack_ns,0.007491
quetzal_dts,max_delays_ns,1.6389
quetzal_dts,period_ns,0.8889
quetzal_dts,power_mw,81.1396
quetzal_dts,setup_slack_ns,0.045056
quetzal_dts,synth_cells,43903
quetzal_dts,timed_endpoints,49257
quetzal_dts,wire_length_um,367792
quetzal_dts_1200,bench_cycles,13942
quetzal_dts_1200,bench_latency_cycles,28
quetzal_dts_1200,bench_latency_spread_cycles,0
quetzal_dts_1200,bench_samples_per_cycle,3.9961
quetzal_dts_1200,bench_stall_cycles,0
quetzal_dts_1200,cell_area_um2,8537.07
quetzal_dts_1200,core_area_um2,65932.4
quetzal_dts_1200,die_area_um2,68513.4
quetzal_dts_1200,excepted_endpoints,1224
quetzal_dts_1200,exceptions,15
quetzal_dts_1200,hold_slack_ns,0.00537
quetzal_dts_1200,max_delays_ns,1.56333
quetzal_dts_1200,period_ns,0.83333
quetzal_dts_1200,power_mw,86.4846
quetzal_dts_1200,setup_slack_ns,0.010171
quetzal_dts_1200,synth_cells,43656
quetzal_dts_1200,timed_endpoints,49281
quetzal_dts_1200,wire_length_um,369016
quetzal_dts_13,bench_cycles,13942
quetzal_dts_13,bench_latency_cycles,28
quetzal_dts_13,bench_latency_spread_cycles,0
quetzal_dts_13,bench_samples_per_cycle,3.9961
quetzal_dts_13,bench_stall_cycles,0
quetzal_dts_13,cell_area_um2,8594.04
quetzal_dts_13,core_area_um2,65932.4
quetzal_dts_13,die_area_um2,68513.4
quetzal_dts_13,excepted_endpoints,1224
quetzal_dts_13,exceptions,15
quetzal_dts_13,hold_slack_ns,0.008991
quetzal_dts_13,max_delays_ns,1.6389
quetzal_dts_13,period_ns,0.8889
quetzal_dts_13,power_mw,81.0082
quetzal_dts_13,setup_slack_ns,0.084932
quetzal_dts_13,synth_cells,43958
quetzal_dts_13,timed_endpoints,49281
quetzal_dts_13,wire_length_um,401456
quetzal_dts_13_1200,bench_cycles,13942
quetzal_dts_13_1200,bench_latency_cycles,28
quetzal_dts_13_1200,bench_latency_spread_cycles,0
quetzal_dts_13_1200,bench_samples_per_cycle,3.9961
quetzal_dts_13_1200,bench_stall_cycles,0
quetzal_dts_13_1200,cell_area_um2,8594.04
quetzal_dts_13_1200,core_area_um2,65932.4
quetzal_dts_13_1200,die_area_um2,68513.4
quetzal_dts_13_1200,excepted_endpoints,1224
quetzal_dts_13_1200,exceptions,15
quetzal_dts_13_1200,hold_slack_ns,0.008991
quetzal_dts_13_1200,max_delays_ns,1.56333
quetzal_dts_13_1200,period_ns,0.83333
quetzal_dts_13_1200,power_mw,86.3365
quetzal_dts_13_1200,setup_slack_ns,0.031062
quetzal_dts_13_1200,synth_cells,43958
quetzal_dts_13_1200,timed_endpoints,49281
quetzal_dts_13_1200,wire_length_um,401456
quetzal_dts_14,bench_cycles,13942
quetzal_dts_14,bench_latency_cycles,28
quetzal_dts_14,bench_latency_spread_cycles,0
quetzal_dts_14,bench_samples_per_cycle,3.9961
quetzal_dts_14,bench_stall_cycles,0
quetzal_dts_14,cell_area_um2,8594.04
quetzal_dts_14,core_area_um2,65932.4
quetzal_dts_14,die_area_um2,68513.4
quetzal_dts_14,excepted_endpoints,1224
quetzal_dts_14,exceptions,15
quetzal_dts_14,hold_slack_ns,0.008991
quetzal_dts_14,max_delays_ns,1.6389
quetzal_dts_14,period_ns,0.8889
quetzal_dts_14,power_mw,81.014
quetzal_dts_14,setup_slack_ns,0.084932
quetzal_dts_14,synth_cells,43492
quetzal_dts_14,timed_endpoints,49289
quetzal_dts_14,wire_length_um,402652
quetzal_dts_14_1200,bench_cycles,13942
quetzal_dts_14_1200,bench_latency_cycles,28
quetzal_dts_14_1200,bench_latency_spread_cycles,0
quetzal_dts_14_1200,bench_samples_per_cycle,3.9961
quetzal_dts_14_1200,bench_stall_cycles,0
quetzal_dts_14_1200,cell_area_um2,8594.04
quetzal_dts_14_1200,core_area_um2,65932.4
quetzal_dts_14_1200,die_area_um2,68513.4
quetzal_dts_14_1200,excepted_endpoints,1224
quetzal_dts_14_1200,exceptions,15
quetzal_dts_14_1200,hold_slack_ns,0.008991
quetzal_dts_14_1200,max_delays_ns,1.56333
quetzal_dts_14_1200,period_ns,0.83333
quetzal_dts_14_1200,power_mw,86.3426
quetzal_dts_14_1200,setup_slack_ns,0.031062
quetzal_dts_14_1200,synth_cells,43492
quetzal_dts_14_1200,timed_endpoints,49289
quetzal_dts_14_1200,wire_length_um,402652
quetzal_dts_21,bench_cycles,13942
quetzal_dts_21,bench_latency_cycles,28
quetzal_dts_21,bench_latency_spread_cycles,0
quetzal_dts_21,bench_samples_per_cycle,3.9961
quetzal_dts_21,bench_stall_cycles,0
quetzal_dts_21,cell_area_um2,8357.78
quetzal_dts_21,core_area_um2,54246.9
quetzal_dts_21,die_area_um2,56601.7
quetzal_dts_21,excepted_endpoints,1256
quetzal_dts_21,exceptions,15
quetzal_dts_21,hold_slack_ns,0.005812
quetzal_dts_21,max_delays_ns,1.6389
quetzal_dts_21,period_ns,0.8889
quetzal_dts_21,power_mw,80.273
quetzal_dts_21,setup_slack_ns,0.005469
quetzal_dts_21,synth_cells,43016
quetzal_dts_21,timed_endpoints,50145
quetzal_dts_21,wire_length_um,391616
quetzal_dts_c,bench_cycles,13942
quetzal_dts_c,bench_latency_cycles,28
quetzal_dts_c,bench_latency_spread_cycles,0
quetzal_dts_c,bench_samples_per_cycle,3.9961
quetzal_dts_c,bench_stall_cycles,0
quetzal_dts_c,cell_area_um2,8612.06
quetzal_dts_c,core_area_um2,54246.9
quetzal_dts_c,die_area_um2,56601.7
quetzal_dts_c,excepted_endpoints,1224
quetzal_dts_c,exceptions,15
quetzal_dts_c,hold_slack_ns,0.007371
quetzal_dts_c,max_delays_ns,1.6389
quetzal_dts_c,period_ns,0.8889
quetzal_dts_c,power_mw,81.2565
quetzal_dts_c,setup_slack_ns,0.055707
quetzal_dts_c,synth_cells,43550
quetzal_dts_c,timed_endpoints,49297
quetzal_dts_c,wire_length_um,430401
quetzal_dts_eco,bench_cycles,13942
quetzal_dts_eco,bench_latency_cycles,28
quetzal_dts_eco,bench_latency_spread_cycles,0
quetzal_dts_eco,bench_samples_per_cycle,3.9961
quetzal_dts_eco,bench_stall_cycles,0
quetzal_dts_eco,cell_area_um2,8537.07
quetzal_dts_eco,core_area_um2,65932.4
quetzal_dts_eco,die_area_um2,68513.4
quetzal_dts_eco,excepted_endpoints,1224
quetzal_dts_eco,exceptions,15
quetzal_dts_eco,hold_slack_ns,0.00537
quetzal_dts_eco,max_delays_ns,1.6389
quetzal_dts_eco,period_ns,0.8889
quetzal_dts_eco,power_mw,81.1442
quetzal_dts_eco,setup_slack_ns,0.045058
quetzal_dts_eco,synth_cells,43656
quetzal_dts_eco,timed_endpoints,49281
quetzal_dts_eco,wire_length_um,369016
