name,figure,value
lewes_rpl,bench_link_gbps,281.63
lewes_rpl,bench_measure_end_ns,19495.8
lewes_rpl,bench_measure_start_ns,4951.78
lewes_rpl,bench_nak_to_replay_cycles,11
lewes_rpl,cell_area_um2,1390.92
lewes_rpl,core_area_um2,97608.4
lewes_rpl,die_area_um2,106296
lewes_rpl,excepted_endpoints,624
lewes_rpl,exceptions,21
lewes_rpl,hold_slack_ns,0.003776
lewes_rpl,max_delays_ns,18.218
lewes_rpl,period_ns,0.909
lewes_rpl,power_mw,172.438
lewes_rpl,setup_slack_ns,0.01658
lewes_rpl,synth_cells,4789
lewes_rpl,timed_endpoints,9976
lewes_rpl,wire_length_um,239063
rpl_link,bench_link_gbps,281.63
rpl_link,bench_measure_end_ns,19495.8
rpl_link,bench_measure_start_ns,4951.78
rpl_link,bench_nak_to_replay_cycles,11
rpl_link,cell_area_um2,4206.29
rpl_link,core_area_um2,17518.4
rpl_link,die_area_um2,18097.2
rpl_link,excepted_endpoints,4
rpl_link,exceptions,8
rpl_link,hold_slack_ns,0.000891
rpl_link,max_delays_ns,3.6
rpl_link,period_ns,0.909
rpl_link,power_mw,39.8226
rpl_link,setup_slack_ns,0.015852
rpl_link,synth_cells,23665
rpl_link,timed_endpoints,17910
rpl_link,wire_length_um,354401
