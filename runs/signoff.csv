name,figure,value
lewes_rpl,bench_link_gbps,281.63
lewes_rpl,bench_measure_end_ns,18715.9
lewes_rpl,bench_measure_start_ns,4171.86
lewes_rpl,bench_nak_to_replay_cycles,11
lewes_rpl,cell_area_um2,1343.91
lewes_rpl,core_area_um2,97608.4
lewes_rpl,die_area_um2,106296
lewes_rpl,excepted_endpoints,638
lewes_rpl,exceptions,21
lewes_rpl,hold_slack_ns,0.003413
lewes_rpl,max_delays_ns,18.218
lewes_rpl,period_ns,0.909
lewes_rpl,power_mw,172.329
lewes_rpl,setup_slack_ns,0.022188
lewes_rpl,synth_cells,4647
lewes_rpl,timed_endpoints,9998
lewes_rpl,wire_length_um,231555
rpl_link,bench_link_gbps,281.63
rpl_link,bench_measure_end_ns,18715.9
rpl_link,bench_measure_start_ns,4171.86
rpl_link,bench_nak_to_replay_cycles,11
rpl_link,cell_area_um2,4281.96
rpl_link,core_area_um2,17518.4
rpl_link,die_area_um2,18097.2
rpl_link,excepted_endpoints,4
rpl_link,exceptions,8
rpl_link,hold_slack_ns,0.002914
rpl_link,max_delays_ns,3.6
rpl_link,period_ns,0.909
rpl_link,power_mw,39.781
rpl_link,setup_slack_ns,0.020576
rpl_link,synth_cells,25676
rpl_link,timed_endpoints,18018
rpl_link,wire_length_um,377154
