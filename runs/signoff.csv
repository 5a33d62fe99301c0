name,figure,value
dsmac_group,bench_decrypt_cycles_per_block,42.88
dsmac_group,bench_power_end_ns,629546
dsmac_group,bench_power_start_ns,115672
dsmac_group,bench_stream_words_per_cycle,1
dsmac_group,cell_area_um2,998619
dsmac_group,core_area_um2,1.92072e+06
dsmac_group,die_area_um2,1.94442e+06
dsmac_group,excepted_endpoints,238
dsmac_group,exceptions,12
dsmac_group,hold_slack_ns,-0.677774
dsmac_group,max_delays_ns,9
dsmac_group,period_ns,8.333
dsmac_group,power_mw,24.9842
dsmac_group,setup_slack_ns,-0.22959
dsmac_group,synth_cells,36845
dsmac_group,timed_endpoints,38663
dsmac_group,wire_length_um,2.58277e+06
