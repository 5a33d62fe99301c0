name,figure,value
dsmac,bench_decrypt_cycles_per_block,42.88
dsmac,bench_power_end_ns,629546
dsmac,bench_power_start_ns,115672
dsmac,bench_stream_words_per_cycle,1
dsmac,cell_area_um2,575170
dsmac,core_area_um2,1.10433e+07
dsmac,die_area_um2,1.11075e+07
dsmac,excepted_endpoints,68
dsmac,exceptions,9
dsmac,hold_slack_ns,0.036666
dsmac,max_delays_ns,6
dsmac,period_ns,8.333
dsmac,power_mw,86.1134
dsmac,setup_slack_ns,0.125246
dsmac,synth_cells,16306
dsmac,timed_endpoints,22904
dsmac,wire_length_um,3.42741e+06
dsmac_group,bench_decrypt_cycles_per_block,42.88
dsmac_group,bench_power_end_ns,629546
dsmac_group,bench_power_start_ns,115672
dsmac_group,bench_stream_words_per_cycle,1
dsmac_group,cell_area_um2,950094
dsmac_group,core_area_um2,1.92072e+06
dsmac_group,die_area_um2,1.94442e+06
dsmac_group,excepted_endpoints,216
dsmac_group,exceptions,12
dsmac_group,hold_slack_ns,0.083496
dsmac_group,max_delays_ns,9
dsmac_group,period_ns,8.333
dsmac_group,power_mw,17.8514
dsmac_group,setup_slack_ns,0.105061
dsmac_group,synth_cells,36845
dsmac_group,timed_endpoints,38652
dsmac_group,wire_length_um,2.53792e+06
