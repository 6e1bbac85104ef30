name,figure,value
dsp_core_asap7,bench_mac_rf_latency_cycles,6
dsp_core_asap7,bench_macs_per_cycle,4
dsp_core_asap7,bench_xread_stall_cycles,1
dsp_core_asap7,cell_area_um2,5437.01
dsp_core_asap7,core_area_um2,9088.65
dsp_core_asap7,die_area_um2,9516.18
dsp_core_asap7,excepted_endpoints,204
dsp_core_asap7,exceptions,12
dsp_core_asap7,hold_slack_ns,0.012304
dsp_core_asap7,max_delays_ns,1.01725
dsp_core_asap7,period_ns,1.01725
dsp_core_asap7,power_mw,5.84492
dsp_core_asap7,setup_slack_ns,0.078078
dsp_core_asap7,synth_cells,28208
dsp_core_asap7,timed_endpoints,22766
dsp_core_asap7,wire_length_um,290169
dsp_core_asap7_eco1,bench_mac_rf_latency_cycles,6
dsp_core_asap7_eco1,bench_macs_per_cycle,4
dsp_core_asap7_eco1,bench_xread_stall_cycles,1
dsp_core_asap7_eco1,cell_area_um2,5499.62
dsp_core_asap7_eco1,core_area_um2,9088.65
dsp_core_asap7_eco1,die_area_um2,9516.18
dsp_core_asap7_eco1,excepted_endpoints,332
dsp_core_asap7_eco1,exceptions,14
dsp_core_asap7_eco1,hold_slack_ns,0.011234
dsp_core_asap7_eco1,max_delays_ns,1.01725
dsp_core_asap7_eco1,period_ns,1.01725
dsp_core_asap7_eco1,power_mw,5.84183
dsp_core_asap7_eco1,setup_slack_ns,0.064551
dsp_core_asap7_eco1,synth_cells,28230
dsp_core_asap7_eco1,timed_endpoints,22946
dsp_core_asap7_eco1,wire_length_um,298742
dsp_core_asap7_fast,bench_mac_rf_latency_cycles,6
dsp_core_asap7_fast,bench_macs_per_cycle,4
dsp_core_asap7_fast,bench_xread_stall_cycles,1
dsp_core_asap7_fast,cell_area_um2,5635.75
dsp_core_asap7_fast,core_area_um2,9088.65
dsp_core_asap7_fast,die_area_um2,9516.18
dsp_core_asap7_fast,excepted_endpoints,460
dsp_core_asap7_fast,exceptions,14
dsp_core_asap7_fast,hold_slack_ns,0.014996
dsp_core_asap7_fast,max_delays_ns,0.90422
dsp_core_asap7_fast,period_ns,0.90422
dsp_core_asap7_fast,power_mw,6.44278
dsp_core_asap7_fast,setup_slack_ns,0.053811
dsp_core_asap7_fast,synth_cells,28991
dsp_core_asap7_fast,timed_endpoints,22882
dsp_core_asap7_fast,wire_length_um,282280
dsp_core_asap7_lp,bench_mac_rf_latency_cycles,6
dsp_core_asap7_lp,bench_macs_per_cycle,4
dsp_core_asap7_lp,bench_xread_stall_cycles,1
dsp_core_asap7_lp,cell_area_um2,5623.29
dsp_core_asap7_lp,core_area_um2,9088.65
dsp_core_asap7_lp,die_area_um2,9516.18
dsp_core_asap7_lp,excepted_endpoints,464
dsp_core_asap7_lp,exceptions,16
dsp_core_asap7_lp,hold_slack_ns,0.012221
dsp_core_asap7_lp,max_delays_ns,1.01725
dsp_core_asap7_lp,period_ns,1.01725
dsp_core_asap7_lp,power_mw,5.34001
dsp_core_asap7_lp,setup_slack_ns,0.067445
dsp_core_asap7_lp,synth_cells,29146
dsp_core_asap7_lp,timed_endpoints,23054
dsp_core_asap7_lp,wire_length_um,287107
dsp_core_asap7_r13,bench_mac_rf_latency_cycles,6
dsp_core_asap7_r13,bench_macs_per_cycle,4
dsp_core_asap7_r13,bench_xread_stall_cycles,1
dsp_core_asap7_r13,cell_area_um2,5653.77
dsp_core_asap7_r13,core_area_um2,9088.65
dsp_core_asap7_r13,die_area_um2,9516.18
dsp_core_asap7_r13,excepted_endpoints,460
dsp_core_asap7_r13,exceptions,14
dsp_core_asap7_r13,hold_slack_ns,0.014586
dsp_core_asap7_r13,max_delays_ns,1.01725
dsp_core_asap7_r13,period_ns,1.01725
dsp_core_asap7_r13,power_mw,6.15395
dsp_core_asap7_r13,setup_slack_ns,0.080177
dsp_core_asap7_r13,synth_cells,28581
dsp_core_asap7_r13,timed_endpoints,22978
dsp_core_asap7_r13,wire_length_um,278264
dsp_core_asap7_r13m,bench_mac_rf_latency_cycles,6
dsp_core_asap7_r13m,bench_macs_per_cycle,4
dsp_core_asap7_r13m,bench_xread_stall_cycles,1
dsp_core_asap7_r13m,cell_area_um2,5653.77
dsp_core_asap7_r13m,core_area_um2,9088.65
dsp_core_asap7_r13m,die_area_um2,9516.18
dsp_core_asap7_r13m,excepted_endpoints,464
dsp_core_asap7_r13m,exceptions,16
dsp_core_asap7_r13m,hold_slack_ns,0.014586
dsp_core_asap7_r13m,max_delays_ns,1.01725
dsp_core_asap7_r13m,period_ns,1.01725
dsp_core_asap7_r13m,power_mw,6.15411
dsp_core_asap7_r13m,setup_slack_ns,0.080177
dsp_core_asap7_r13m,synth_cells,28479
dsp_core_asap7_r13m,timed_endpoints,22980
dsp_core_asap7_r13m,wire_length_um,278429
dsp_core_ihp,bench_mac_rf_latency_cycles,6
dsp_core_ihp,bench_macs_per_cycle,4
dsp_core_ihp,bench_xread_stall_cycles,1
dsp_core_ihp,cell_area_um2,864184
dsp_core_ihp,core_area_um2,1.40051e+06
dsp_core_ihp,die_area_um2,1.43772e+06
dsp_core_ihp,excepted_endpoints,204
dsp_core_ihp,exceptions,12
dsp_core_ihp,hold_slack_ns,0.060146
dsp_core_ihp,max_delays_ns,5.08626
dsp_core_ihp,period_ns,5.08626
dsp_core_ihp,power_mw,43.1624
dsp_core_ihp,setup_slack_ns,0.302304
dsp_core_ihp,synth_cells,44721
dsp_core_ihp,timed_endpoints,22766
dsp_core_ihp,wire_length_um,4.31403e+06
dsp_core_ihp_eco1,bench_mac_rf_latency_cycles,6
dsp_core_ihp_eco1,bench_macs_per_cycle,4
dsp_core_ihp_eco1,bench_xread_stall_cycles,1
dsp_core_ihp_eco1,cell_area_um2,871874
dsp_core_ihp_eco1,core_area_um2,1.40051e+06
dsp_core_ihp_eco1,die_area_um2,1.43772e+06
dsp_core_ihp_eco1,excepted_endpoints,332
dsp_core_ihp_eco1,exceptions,14
dsp_core_ihp_eco1,hold_slack_ns,0.058046
dsp_core_ihp_eco1,max_delays_ns,5.08626
dsp_core_ihp_eco1,period_ns,5.08626
dsp_core_ihp_eco1,power_mw,43.1363
dsp_core_ihp_eco1,setup_slack_ns,0.276899
dsp_core_ihp_eco1,synth_cells,44536
dsp_core_ihp_eco1,timed_endpoints,22946
dsp_core_ihp_eco1,wire_length_um,4.0138e+06
dsp_core_ihp_lp,bench_mac_rf_latency_cycles,6
dsp_core_ihp_lp,bench_macs_per_cycle,4
dsp_core_ihp_lp,bench_xread_stall_cycles,1
dsp_core_ihp_lp,cell_area_um2,886949
dsp_core_ihp_lp,core_area_um2,1.40051e+06
dsp_core_ihp_lp,die_area_um2,1.43772e+06
dsp_core_ihp_lp,excepted_endpoints,464
dsp_core_ihp_lp,exceptions,16
dsp_core_ihp_lp,hold_slack_ns,0.063316
dsp_core_ihp_lp,max_delays_ns,5.08626
dsp_core_ihp_lp,period_ns,5.08626
dsp_core_ihp_lp,power_mw,37.2947
dsp_core_ihp_lp,setup_slack_ns,0.311308
dsp_core_ihp_lp,synth_cells,45788
dsp_core_ihp_lp,timed_endpoints,23246
dsp_core_ihp_lp,wire_length_um,4.26659e+06
dsp_core_ihp_r13,bench_mac_rf_latency_cycles,6
dsp_core_ihp_r13,bench_macs_per_cycle,4
dsp_core_ihp_r13,bench_xread_stall_cycles,1
dsp_core_ihp_r13,cell_area_um2,886957
dsp_core_ihp_r13,core_area_um2,1.40051e+06
dsp_core_ihp_r13,die_area_um2,1.43772e+06
dsp_core_ihp_r13,excepted_endpoints,460
dsp_core_ihp_r13,exceptions,14
dsp_core_ihp_r13,hold_slack_ns,0.06048
dsp_core_ihp_r13,max_delays_ns,5.08626
dsp_core_ihp_r13,period_ns,5.08626
dsp_core_ihp_r13,power_mw,44.157
dsp_core_ihp_r13,setup_slack_ns,0.316783
dsp_core_ihp_r13,synth_cells,44817
dsp_core_ihp_r13,timed_endpoints,23106
dsp_core_ihp_r13,wire_length_um,3.92114e+06
dsp_core_ihp_r13m,bench_mac_rf_latency_cycles,6
dsp_core_ihp_r13m,bench_macs_per_cycle,4
dsp_core_ihp_r13m,bench_xread_stall_cycles,1
dsp_core_ihp_r13m,cell_area_um2,886957
dsp_core_ihp_r13m,core_area_um2,1.40051e+06
dsp_core_ihp_r13m,die_area_um2,1.43772e+06
dsp_core_ihp_r13m,excepted_endpoints,464
dsp_core_ihp_r13m,exceptions,16
dsp_core_ihp_r13m,hold_slack_ns,0.06048
dsp_core_ihp_r13m,max_delays_ns,5.08626
dsp_core_ihp_r13m,period_ns,5.08626
dsp_core_ihp_r13m,power_mw,44.1581
dsp_core_ihp_r13m,setup_slack_ns,0.316783
dsp_core_ihp_r13m,synth_cells,44046
dsp_core_ihp_r13m,timed_endpoints,23108
dsp_core_ihp_r13m,wire_length_um,3.92316e+06
