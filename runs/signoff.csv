name,figure,value
ldpc_engine,bench_codeword_interval_cycles,870.5
ldpc_engine,bench_codeword_latency_cycles,5097
ldpc_engine,bench_pass_cycles,580
ldpc_engine,bench_workload_end_ns,23342
ldpc_engine,bench_workload_start_ns,7028.9
ldpc_engine,cell_area_um2,2227.82
ldpc_engine,core_area_um2,13164.2
ldpc_engine,die_area_um2,13397.8
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,1
ldpc_engine,hold_slack_ns,0.014233
ldpc_engine,period_ns,0.937
ldpc_engine,power_mw,61.1235
ldpc_engine,setup_slack_ns,0.044829
ldpc_engine,synth_cells,10646
ldpc_engine,timed_endpoints,15761
ldpc_engine,wire_length_um,189757
ldpc_engine_1200,bench_codeword_interval_cycles,870.5
ldpc_engine_1200,bench_codeword_latency_cycles,5097
ldpc_engine_1200,bench_pass_cycles,580
ldpc_engine_1200,bench_workload_end_ns,20753.7
ldpc_engine_1200,bench_workload_start_ns,6251.2
ldpc_engine_1200,cell_area_um2,2237.69
ldpc_engine_1200,core_area_um2,13164.2
ldpc_engine_1200,die_area_um2,13397.8
ldpc_engine_1200,excepted_endpoints,0
ldpc_engine_1200,exceptions,1
ldpc_engine_1200,hold_slack_ns,0.01616
ldpc_engine_1200,period_ns,0.833
ldpc_engine_1200,power_mw,68.6487
ldpc_engine_1200,setup_slack_ns,0.046123
ldpc_engine_1200,synth_cells,10644
ldpc_engine_1200,timed_endpoints,15761
ldpc_engine_1200,wire_length_um,187950
ldpc_engine_1200_lp,bench_codeword_interval_cycles,870.5
ldpc_engine_1200_lp,bench_codeword_latency_cycles,5097
ldpc_engine_1200_lp,bench_pass_cycles,580
ldpc_engine_1200_lp,bench_workload_end_ns,20753.7
ldpc_engine_1200_lp,bench_workload_start_ns,6251.2
ldpc_engine_1200_lp,cell_area_um2,2225.86
ldpc_engine_1200_lp,core_area_um2,13164.2
ldpc_engine_1200_lp,die_area_um2,13397.8
ldpc_engine_1200_lp,excepted_endpoints,0
ldpc_engine_1200_lp,exceptions,1
ldpc_engine_1200_lp,hold_slack_ns,0.012312
ldpc_engine_1200_lp,period_ns,0.833
ldpc_engine_1200_lp,power_mw,52.0241
ldpc_engine_1200_lp,setup_slack_ns,0.04087
ldpc_engine_1200_lp,synth_cells,10676
ldpc_engine_1200_lp,timed_endpoints,16130
ldpc_engine_1200_lp,wire_length_um,190318
ldpc_engine_lp,bench_codeword_interval_cycles,870.5
ldpc_engine_lp,bench_codeword_latency_cycles,5097
ldpc_engine_lp,bench_pass_cycles,580
ldpc_engine_lp,bench_workload_end_ns,23342
ldpc_engine_lp,bench_workload_start_ns,7028.9
ldpc_engine_lp,cell_area_um2,2201.13
ldpc_engine_lp,core_area_um2,13164.2
ldpc_engine_lp,die_area_um2,13397.8
ldpc_engine_lp,excepted_endpoints,0
ldpc_engine_lp,exceptions,1
ldpc_engine_lp,hold_slack_ns,0.009843
ldpc_engine_lp,period_ns,0.937
ldpc_engine_lp,power_mw,49.5211
ldpc_engine_lp,setup_slack_ns,0.056115
ldpc_engine_lp,synth_cells,10707
ldpc_engine_lp,timed_endpoints,16130
ldpc_engine_lp,wire_length_um,189691
ldpc_top,bench_codeword_interval_cycles,870.5
ldpc_top,bench_codeword_latency_cycles,5097
ldpc_top,bench_pass_cycles,580
ldpc_top,bench_workload_end_ns,23342
ldpc_top,bench_workload_start_ns,7028.9
ldpc_top,cell_area_um2,1329.27
ldpc_top,core_area_um2,88249.8
ldpc_top,die_area_um2,89616.8
ldpc_top,excepted_endpoints,172
ldpc_top,exceptions,23
ldpc_top,hold_slack_ns,0.014995
ldpc_top,max_delays_ns,0.937
ldpc_top,period_ns,0.937
ldpc_top,power_mw,276.422
ldpc_top,setup_slack_ns,0.065605
ldpc_top,synth_cells,4913
ldpc_top,timed_endpoints,11647
ldpc_top,wire_length_um,166616
ldpc_top_1200,bench_codeword_interval_cycles,870.5
ldpc_top_1200,bench_codeword_latency_cycles,5097
ldpc_top_1200,bench_pass_cycles,580
ldpc_top_1200,bench_workload_end_ns,20753.7
ldpc_top_1200,bench_workload_start_ns,6251.2
ldpc_top_1200,cell_area_um2,1362.36
ldpc_top_1200,core_area_um2,88249.8
ldpc_top_1200,die_area_um2,89616.8
ldpc_top_1200,excepted_endpoints,172
ldpc_top_1200,exceptions,23
ldpc_top_1200,hold_slack_ns,0.004458
ldpc_top_1200,max_delays_ns,0.833
ldpc_top_1200,period_ns,0.833
ldpc_top_1200,power_mw,310.469
ldpc_top_1200,setup_slack_ns,0.034834
ldpc_top_1200,synth_cells,4938
ldpc_top_1200,timed_endpoints,11652
ldpc_top_1200,wire_length_um,171971
ldpc_top_1200_lp,bench_codeword_interval_cycles,870.5
ldpc_top_1200_lp,bench_codeword_latency_cycles,5097
ldpc_top_1200_lp,bench_pass_cycles,580
ldpc_top_1200_lp,bench_workload_end_ns,20753.7
ldpc_top_1200_lp,bench_workload_start_ns,6251.2
ldpc_top_1200_lp,cell_area_um2,1298.48
ldpc_top_1200_lp,core_area_um2,88249.8
ldpc_top_1200_lp,die_area_um2,89616.8
ldpc_top_1200_lp,excepted_endpoints,172
ldpc_top_1200_lp,exceptions,23
ldpc_top_1200_lp,hold_slack_ns,0.012946
ldpc_top_1200_lp,max_delays_ns,0.833
ldpc_top_1200_lp,period_ns,0.833
ldpc_top_1200_lp,power_mw,240.568
ldpc_top_1200_lp,setup_slack_ns,0.031609
ldpc_top_1200_lp,synth_cells,4908
ldpc_top_1200_lp,timed_endpoints,11670
ldpc_top_1200_lp,wire_length_um,159441
ldpc_top_eco,bench_codeword_interval_cycles,870.5
ldpc_top_eco,bench_codeword_latency_cycles,5097
ldpc_top_eco,bench_pass_cycles,580
ldpc_top_eco,bench_workload_end_ns,23342
ldpc_top_eco,bench_workload_start_ns,7028.9
ldpc_top_eco,cell_area_um2,1329.27
ldpc_top_eco,core_area_um2,88249.8
ldpc_top_eco,die_area_um2,89616.8
ldpc_top_eco,excepted_endpoints,172
ldpc_top_eco,exceptions,23
ldpc_top_eco,hold_slack_ns,0.014995
ldpc_top_eco,max_delays_ns,0.937
ldpc_top_eco,period_ns,0.937
ldpc_top_eco,power_mw,276.422
ldpc_top_eco,setup_slack_ns,0.065605
ldpc_top_eco,synth_cells,4948
ldpc_top_eco,timed_endpoints,11652
ldpc_top_eco,wire_length_um,166757
ldpc_top_lp,bench_codeword_interval_cycles,870.5
ldpc_top_lp,bench_codeword_latency_cycles,5097
ldpc_top_lp,bench_pass_cycles,580
ldpc_top_lp,bench_workload_end_ns,23342
ldpc_top_lp,bench_workload_start_ns,7028.9
ldpc_top_lp,cell_area_um2,1296.5
ldpc_top_lp,core_area_um2,88249.8
ldpc_top_lp,die_area_um2,89616.8
ldpc_top_lp,excepted_endpoints,172
ldpc_top_lp,exceptions,23
ldpc_top_lp,hold_slack_ns,0.009607
ldpc_top_lp,max_delays_ns,0.937
ldpc_top_lp,period_ns,0.937
ldpc_top_lp,power_mw,229.944
ldpc_top_lp,setup_slack_ns,0.078178
ldpc_top_lp,synth_cells,4920
ldpc_top_lp,timed_endpoints,11670
ldpc_top_lp,wire_length_um,160214
ldpc_top_x2,bench_codeword_interval_cycles,1740.9
ldpc_top_x2,bench_codeword_latency_cycles,5097
ldpc_top_x2,bench_pass_cycles,580
ldpc_top_x2,bench_workload_end_ns,37195.5
ldpc_top_x2,bench_workload_start_ns,8192.1
ldpc_top_x2,cell_area_um2,1317.8
ldpc_top_x2,core_area_um2,50752.4
ldpc_top_x2,die_area_um2,51790.5
ldpc_top_x2,excepted_endpoints,164
ldpc_top_x2,exceptions,23
ldpc_top_x2,hold_slack_ns,0.014081
ldpc_top_x2,max_delays_ns,0.833
ldpc_top_x2,period_ns,0.833
ldpc_top_x2,power_mw,134.677
ldpc_top_x2,setup_slack_ns,0.030466
ldpc_top_x2,synth_cells,4529
ldpc_top_x2,timed_endpoints,10375
ldpc_top_x2,wire_length_um,109437
