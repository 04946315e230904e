name,figure,value
chubut_dm,bench_cycles,29780
chubut_dm,bench_dematch_gamps,12.8
chubut_dm,bench_match_gamps,12.8
chubut_dm,bench_window_from_ns,36680
chubut_dm,bench_window_to_ns,37080
chubut_dm,cell_area_um2,2073.83
chubut_dm,core_area_um2,197982
chubut_dm,die_area_um2,199909
chubut_dm,excepted_endpoints,36
chubut_dm,exceptions,9
chubut_dm,hold_slack_ns,0.004609
chubut_dm,max_delays_ns,11.25
chubut_dm,period_ns,1.25
chubut_dm,power_mw,106.986
chubut_dm,setup_slack_ns,0.047121
chubut_dm,synth_cells,10407
chubut_dm,timed_endpoints,12106
chubut_dm,wire_length_um,314034
dm_partition,bench_cycles,29780
dm_partition,bench_dematch_gamps,12.8
dm_partition,bench_match_gamps,12.8
dm_partition,bench_window_from_ns,36680
dm_partition,bench_window_to_ns,37080
dm_partition,cell_area_um2,2216.71
dm_partition,core_area_um2,17287.5
dm_partition,die_area_um2,17901
dm_partition,excepted_endpoints,0
dm_partition,exceptions,4
dm_partition,hold_slack_ns,0.007343
dm_partition,period_ns,1.25
dm_partition,power_mw,12.7349
dm_partition,setup_slack_ns,0.127983
dm_partition,synth_cells,15195
dm_partition,timed_endpoints,12096
dm_partition,wire_length_um,133017
